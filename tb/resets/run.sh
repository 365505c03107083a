#!/usr/bin/env bash
# ============================================================================
# run.sh   build and run the domain reset testbench
# ============================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
    echo "usage: tb/resets/run.sh [--rtl DIR] [+plusarg ...]" >&2
    exit 2
}

rtl_dir=rtl
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_dir=${2%/}; shift ;;
        +*)    plusargs+=("$1") ;;
        *)     usage ;;
    esac
    shift
done

[ "$rtl_dir" = rtl ] || rtl_dir=$(realpath -m "$rtl_dir")
cd "$root"
for tool in verilator sha256sum; do
    command -v "$tool" >/dev/null || { echo "run.sh: $tool is missing" >&2; exit 1; }
done
[ -f "$rtl_dir/top/javelina_top.sv" ] || { echo "run.sh: $rtl_dir/top/javelina_top.sv is missing" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Both comb clocks run unless COMB_MHZ names one. The builds take turns,
# because each uses JOBS compile jobs, and the runs go side by side.
mapfile -t rtl < <(find "$rtl_dir" -name '*.sv' | sort)
sources=(tb/models/*.sv tb/unit/sram/sram_model.sv tb/resets/tb_resets.sv "${rtl[@]}")
lanes=${L:-26}
period=${P:-8}
clocks=${COMB_MHZ:-90 80}
for clock in $clocks; do
    case $clock in 90|80) ;; *) echo "run.sh: COMB_MHZ must be 90 or 80, not $clock" >&2; exit 2 ;; esac
done

rtl_tag=rtl
[ "$rtl_dir" = rtl ] || rtl_tag=$(printf '%s' "$rtl_dir" | sha256sum | cut -c1-8)

build() {
    local clock=$1 tag=$2
    local obj=build/resets/obj/$tag
    local flags=(--binary --timing -O2 --build-jobs "${JOBS:-0}" --top-module tb_resets -GL="$lanes" -GP="$period"
                 -GCOMB_MHZ="$clock" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-TIMESCALEMOD)
    local digest
    digest=$( { verilator --version; printf '%s\n' "${flags[@]}" "${sources[@]}"; cat "${sources[@]}" "$rtl_dir"/gen/*.mem; } | sha256sum | cut -d' ' -f1)
    if [ -x "$obj/tb_resets" ] && [ "$(cat "$obj/inputs.sha256" 2>/dev/null)" = "$digest" ]; then
        echo "run.sh: model in $obj is up to date"
        return 0
    fi
    echo "run.sh: building $obj"
    rm -rf "$obj"
    mkdir -p "$obj"
    if ! verilator "${flags[@]}" -Mdir "$obj" -o tb_resets "${sources[@]}" > "$obj/build.log" 2>&1; then
        grep -E '^%Error' "$obj/build.log" | head -40 >&2
        echo "run.sh: Verilator build failed, see $obj/build.log" >&2
        return 3
    fi
    echo "$digest" > "$obj/inputs.sha256"
}

tag_of() {
    local tag=L$lanes-$rtl_tag
    [ "$period" = 8 ] || tag=$tag-P$period
    [ "$1" = 90 ] || tag=$tag-C$1
    echo "$tag"
}

for clock in $clocks; do
    build "$clock" "$(tag_of "$clock")" || exit 3
done

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
pids=()
for clock in $clocks; do
    tag=$(tag_of "$clock")
    mkdir -p "build/resets/run/$tag"
    ( set +e
      "build/resets/obj/$tag/tb_resets" "${plusargs[@]}" > "build/resets/run/$tag/sim.log" 2>&1
      echo $? > "build/resets/run/$tag/exit" ) &
    pids+=($!)
done
wait "${pids[@]}" || true

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A test listed in tests/known_misses.txt under "resets" may fail, and must.
known=$(awk '$1 == "resets" && $2 != "sweeps_same_at_both_clocks" { print $2 }' tests/known_misses.txt)
known_compare=$(awk '$1 == "resets" && $2 == "sweeps_same_at_both_clocks" { $1 = $2 = ""; print }' tests/known_misses.txt)
bad=0
for clock in $clocks; do
    out=build/resets/run/$(tag_of "$clock")
    status=$(cat "$out/exit" 2>/dev/null || echo none)
    echo "== comb clock $clock MHz"
    grep -E '^(ERROR|FATAL|INFO|PASS|FAIL)' "$out/sim.log" | head -160 || true
    if ! grep -qE '^(PASS|FAIL)    tb_resets' "$out/sim.log" || ! grep -q '^RESULTS$' "$out/sim.log"; then
        echo "run.sh: tb_resets ended without its results (exit $status), log in $out/sim.log"
        bad=1
        continue
    fi
    results=$(awk '/^RESULTS$/ { listed = 1; next } listed && ($1 == "PASS" || $1 == "FAIL") && $2 != "tb_resets" { print $1, $2 }' "$out/sim.log")
    misses=0
    while read -r verdict name; do
        if [ "$verdict" = FAIL ]; then
            if grep -qx "$name" <<< "$known"; then
                misses=$((misses + 1))
                echo "KNOWN MISS  $name  $(awk -v n="$name" '$1 == "resets" && $2 == n { $1 = $2 = ""; print }' tests/known_misses.txt)"
            else
                echo "run.sh: test $name FAILED at $clock MHz"
                bad=1
            fi
        fi
    done <<< "$results"
    for name in $known; do
        if grep -qx "PASS $name" <<< "$results"; then
            echo "run.sh: test $name passes at $clock MHz but is listed as a known miss: update tests/known_misses.txt"
            bad=1
        elif ! grep -qx "FAIL $name" <<< "$results"; then
            echo "run.sh: known miss $name was not run at $clock MHz"
            bad=1
        fi
    done
    echo "run.sh: $clock MHz, $(grep -c '^PASS' <<< "$results") tests passed, $misses known misses, log in $out/sim.log"
done

# The sweeps give the same outcome on both comb clocks, except where a line
# is marked as inside its order-free window (third field 1). The comparison
# is the result sweeps_same_at_both_clocks, which may be a listed miss.
if [ "$(wc -w <<< "$clocks")" = 2 ]; then
    if bash tb/resets/same_outcomes.sh "build/resets/run/$(tag_of 90)/sim.log" "build/resets/run/$(tag_of 80)/sim.log"; then
        if [ -n "$known_compare" ]; then
            echo "run.sh: sweeps_same_at_both_clocks passes but is listed as a known miss: update tests/known_misses.txt"
            bad=1
        fi
    elif [ -n "$known_compare" ]; then
        echo "KNOWN MISS  sweeps_same_at_both_clocks $known_compare"
    else
        echo "run.sh: test sweeps_same_at_both_clocks FAILED"
        bad=1
    fi
else
    echo "run.sh: one comb clock run, the sweeps are not compared between clocks"
fi

if [ $bad -ne 0 ]; then
    echo "run.sh: tb_resets FAILED"
    exit 1
fi
echo "run.sh: tb_resets passed at L = $lanes and P = $period, comb clock $clocks MHz"
