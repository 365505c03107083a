#!/usr/bin/env bash
# ============================================================================
# release.sh   full-size runs: every seed and grade, simulations, coverage
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build
build=build
out=$build/release
seeds=${SEEDS-"1 2 3 4"}
grades=${GRADES-"8 7"}
committed_seed=1
mkdir -p "$out"
rm -f "$out"/*.log "$out/steps"
began=$SECONDS

# Every step writes its own log and one line of the step table, and the
# release fails at the end if any step failed or could not run.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        printf '%-24s %-8s %6d s\n' "$name" passed $((SECONDS - start)) | tee -a "$out/steps"
    else
        printf '%-24s %-8s %6d s\n' "$name" FAILED $((SECONDS - start)) | tee -a "$out/steps"
        tail -n 20 "$out/$name.log"
    fi
}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
for tool in make yosys yosys-config nextpnr-ecp5 ecppack verilator verilator_coverage iverilog vvp python3 flock; do
    command -v "$tool" >/dev/null || { echo "release: required tool $tool is missing"; exit 1; }
done
python3 -c 'import numpy' || { echo "release: python3 has no numpy"; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis, then place and route of every seed and grade in the background
# ----------------------------------------------------------------------------
# The release is the 26-lane image, the lane count of every case but smoke24.
# Grade 8 is routed on the 90 MHz comb clock netlist and grade 7 on the
# 80 MHz one (L26_c80).
lanes=26
step synth make synth L=$lanes BUILD=$build
step synth_c80 make synth L=$lanes BUILD=$build COMB_MHZ=80
netlist=$build/synth/L$lanes/javelina_top.json
netlist_c80=$build/synth/L${lanes}_c80/javelina_top.json

# Full-size runs take several GB each, so at most PNR_JOBS run at once.
rm -f "$out/pnr_status"
pnr_pid=""
runs=$(for grade in $grades; do for seed in $seeds; do echo "$grade $seed"; done; done)
if [ -s "$netlist" ] && [ -s "$netlist_c80" ] && [ -n "$runs" ]; then
    echo "$runs" | xargs -P "${PNR_JOBS:-4}" -L 1 bash -c '
        rm -rf "$0/pnr/L$2_g$3_s$4"
        image=L$2
        [ "$3" = 7 ] && image=L$2_c80
        bash flow/pnr.sh "$0/synth/$image/javelina_top.json" "$0/pnr/L$2_g$3_s$4" "$3" "$4" > "$1/pnr_g$3_s$4.log" 2>&1
        echo "$3 $4 $?" >> "$1/pnr_status"' "$build" "$out" "$lanes" &
    pnr_pid=$!
fi

# ----------------------------------------------------------------------------
# Simulations meanwhile
# ----------------------------------------------------------------------------
step cases make cases BUILD=$build
for file in tests/cases/release/*.json; do
    name=$(basename "$file" .json)
    step "model_$name" python3 -m model.cases "$file" "$build/cases/$name"
done
# A stale RTL dump must never stand in for a failed RTL run
rm -f "$build"/tb/run/*/received.hex "$build"/tb_c80/run/*/received.hex
step testbench bash tools/run_cases.sh
step train_full bash tb/top/run.sh "$build/cases/train_full" --timeout-us 30000

# The grade-7 image, every case and train_full at the 80 MHz comb clock,
# frame for frame against the 90 MHz runs
step testbench_c80 env COMB_MHZ=80 bash tools/run_cases.sh
step train_full_c80 env COMB_MHZ=80 bash tb/top/run.sh "$build/cases/train_full" --timeout-us 30000
compared=$(for file in tests/cases/*.json; do echo "$build/cases/$(basename "$file" .json)"; done)
step compare_images bash tools/compare_images.sh --dumps "$build/tb/run" "$build/tb_c80/run" \
    $compared "$build/cases/train_full"
step snapshot_full bash tb/top/run.sh "$build/cases/snapshot_full" --timeout-us 60000
step compare_release make compare-release BUILD=$build
step compare_release_train_full make compare-release BUILD=$build COMPARE="$build/cases/train_full" \
    COMPARE_OPTIONS="--timeout-us 30000"
step coverage bash tools/coverage.sh
step equiv bash tb/equiv/run.sh release
step gate make gate BUILD=$build

# Every case on the netlist, frame for frame against the RTL run of the
# testbench step
step gate_cases bash tb/gate/run_cases.sh "$build/cases" "$build/tb/run"
step four_state make icarus BUILD=$build

# Rates, depths and realignment times from the simulation logs
step figures python3 tools/release_figures.py --lanes "$lanes" "$build/tb/run" "$out/figures.txt"

# ----------------------------------------------------------------------------
# Place and route results
# ----------------------------------------------------------------------------
[ -n "$pnr_pid" ] && wait "$pnr_pid"
[ -n "$runs" ] || printf '%-24s %-8s not run\n' pnr FAILED | tee -a "$out/steps"
while read -r grade seed; do
    [ -n "$grade" ] || continue
    run=$build/pnr/L${lanes}_g${grade}_s${seed}
    code=$(awk -v g="$grade" -v s="$seed" '$1 == g && $2 == s { print $3 }' "$out/pnr_status" 2>/dev/null)
    case $code in
        0)  result=met ;;
        "") result=FAILED ;;
        *)  result=missed ;;
    esac
    printf '%-24s %-8s\n' "pnr_g${grade}_s${seed}" "$result" | tee -a "$out/steps"
    echo "--- grade $grade seed $seed"
    cat "$run/summary.txt" "$run/hold.txt" 2>/dev/null || echo "release: no timing summary for grade $grade seed $seed"
done <<< "$runs"

# A seed that misses timing is reported and does not fail the release by
# itself. The committed seed and at least one other must meet timing on each
# grade, and the runs that meet it leave a packed bitstream.
for grade in $grades; do
    others=0
    for seed in $seeds; do
        if grep -q "^pnr_g${grade}_s${seed} *met" "$out/steps" && [ "$seed" != "$committed_seed" ]; then
            others=$((others + 1))
        fi
    done
    if grep -q "^pnr_g${grade}_s${committed_seed} *met" "$out/steps" && [ $others -ge 1 ]; then
        result=passed
    else
        result=FAILED
    fi
    printf '%-24s %-8s\n' "timing_grade$grade" "$result" | tee -a "$out/steps"

    bits=0
    for seed in $seeds; do
        [ -s "$build/pnr/L${lanes}_g${grade}_s${seed}/javelina.bit" ] && bits=$((bits + 1))
    done
    [ $bits -gt 0 ] && result=passed || result=FAILED
    printf '%-24s %-8s %d bitstreams\n' "ecppack_grade$grade" "$result" $bits | tee -a "$out/steps"
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo
echo "release: steps in $out/steps, logs in $out, $((SECONDS - began)) s"
cat "$out/steps"
failed=$(grep -c 'FAILED' "$out/steps")
echo "release: $failed steps failed"
[ "$failed" -eq 0 ]
