#!/usr/bin/env bash
# ============================================================================
# run.sh   build and run the comb engine unit tests
# ============================================================================
set -uo pipefail

# "fifo" runs the held loop FIFO test alone, the check of the FIFO flag
# fault, "held" the held FIFO tests, the check of the status order, and
# "realign" the sweeps around a resolve and an APPLY take (SWEEP_P sets their
# P). P=12 runs every loop, tap and correlator test at that comb period in
# place of 8 and 10, in build/unit/engine_p12.
design_only=0
group=all
case "${1:-}" in
    "")            ;;
    --design-only) design_only=1 ;;
    fifo)          group=fifo ;;
    held)          group=held ;;
    realign)       group=realign ;;
    *)             echo "usage: $0 [--design-only | fifo | held | realign]" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/engine
period=${P:-}
case $period in
    "")              out=${BUILD_DIR:-$root/build/unit/engine} ;;
    8|9|10|11|12|13) out=${BUILD_DIR:-$root/build/unit/engine_p$period} ;;
    *)               echo "run.sh: P must be 8 to 13" >&2; exit 2 ;;
esac
loop_period=${period:-8}
held_period=${period:-10}
mkdir -p "$out"
cd "$root"

for tool in verilator python3; do
    command -v "$tool" >/dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done

# ----------------------------------------------------------------------------
# Builds and checks
# ----------------------------------------------------------------------------
build() {
    local name=$1 top=$2
    shift 2
    verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-0}" -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" "$@" -Mdir "$out/$name" -o tb \
        rtl/lib/*.sv "${engine[@]}" rtl/lanes/*.sv "$here/$top.sv" > "$out/$name.build.log" 2>&1 \
        || { tail -20 "$out/$name.build.log" >&2; echo "BUILD FAILED  $name"; exit 3; }
}

# A test listed under "engine" in tests/known_misses.txt must fail.
status=0
misses=0

check() {
    local name=$1 binary=$2
    shift 2
    local known began=$SECONDS
    known=$(awk -v n="$name" '$1 == "engine" && $2 == n' tests/known_misses.txt)
    if "$binary" "$@" > "$out/$name.log" 2>&1 && grep -q "^PASS  " "$out/$name.log" \
        && ! grep -q "^FAIL" "$out/$name.log"; then
        if [ -n "$known" ]; then
            echo "FAIL  $name passes but is listed as a known miss: update tests/known_misses.txt"
            status=1
        else
            echo "PASS  $name   $(grep -v '^PASS\|^-' "$out/$name.log" | tail -1)   ($((SECONDS - began)) s)"
        fi
    elif [ -n "$known" ]; then
        echo "KNOWN MISS  $name   $(grep -m1 '^FAIL' "$out/$name.log")   ($((SECONDS - began)) s)"
        misses=$((misses + 1))
    else
        echo "FAIL  $name   ($((SECONDS - began)) s)"
        grep -E "FAIL|Error|error" "$out/$name.log" | head -5
        status=1
    fi
}

engine=(rtl/engine/*.sv)

# Loop FIFOs held full, at P = 10 with 26 lanes, and the status backlog
# filled and overflowed at P = 8 (both at P when it is set)
held="fifo_full status_full_window_end status_full_target"
backlog="status_backlog_full status_backlog_overflow"
if [ "$group" = fifo ]; then
    held=fifo_full
    backlog=
elif [ "$group" = realign ]; then
    held=
    backlog=
fi
for scenario in $held; do
    python3 "$here/loop_vectors.py" "$out/loop26_$scenario" 26 "$held_period" 6 "$scenario" \
        || { echo "FAIL  loop vectors $scenario"; exit 1; }
done
for scenario in $backlog; do
    python3 "$here/loop_vectors.py" "$out/loop26_$scenario" 26 "$loop_period" 7 "$scenario" \
        || { echo "FAIL  loop vectors $scenario"; exit 1; }
done
build loop26 tb_update_loop -GL=26
for scenario in $held $backlog; do
    check "$scenario" "$out/loop26/tb" +dir="$out/loop26_$scenario" +scenario="$scenario"
done

# Realigns and crossing resets next to the resolve of an F, one event every
# two windows, the offsets of each sweep dealt over a few runs (SWEEP_RUNS
# sets the realign runs), and realigns next to the APPLY take of an F, one
# every three windows. A sweep passes only if every run passes, and its
# first line names the first failed offset of each failed run. The dsp side
# of the crossing reset alone runs one offset per run.
resolve_sweep() {
    local scenario=$1 parts=$2 failed=() offsets=""
    for part in $(seq 0 $((parts - 1))); do
        local log=$out/${scenario}_$part.log
        "$out/loop26/tb" +dir="$out/loop_${scenario}_$part" +scenario="$scenario" > "$log" 2>&1
        grep -q "^PASS  " "$log" && ! grep -q "^FAIL" "$log" || failed+=("$part")
        offsets+=$(grep -m1 "^offsets" "$log" | sed -n 's/.*first failed at \(-*[0-9]*\).*/ \1/p')
    done
    if [ ${#failed[@]} -gt 0 ]; then
        echo "FAIL  $scenario first fails at offsets${offsets:- unknown} of ${#failed[@]} of $parts runs (P = $sweep_period)"
        for part in "${failed[@]}"; do
            echo "run $part: $(grep -m1 '^FAIL' "$out/${scenario}_$part.log")"
        done
    else
        echo "$(grep -h "^lanes" "$out/${scenario}"_*.log | awk '{ n += $3 } END { print n }') events in $parts runs at P = $sweep_period, none failed"
        echo "PASS  $scenario at every offset"
    fi
}

sweep_period=${SWEEP_P:-$loop_period}
if [ "$group" = all ] || [ "$group" = realign ]; then
    for sweep in realign_after_resolve:${SWEEP_RUNS:-4} comb_reset_after_resolve:1 realign_at_take:1 \
                 dsp_reset_after_resolve:7; do
        scenario=${sweep%:*}
        parts=${sweep#*:}
        for part in $(seq 0 $((parts - 1))); do
            python3 "$here/loop_vectors.py" "$out/loop_${scenario}_$part" 26 "$sweep_period" 0 "$scenario" 3 \
                "$part/$parts" || { echo "FAIL  loop vectors $scenario"; exit 1; }
        done
        check "$scenario" resolve_sweep "$scenario" "$parts"
    done
fi
if [ "$group" = realign ]; then
    echo "run.sh: $misses known misses"
    exit $status
fi

if [ "$group" != all ]; then
    exit $status
fi

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
python3 "$here/vectors.py" "$out/vec" 1 "$loop_period" || { echo "FAIL  vectors"; exit 1; }
python3 "$here/tap_vectors.py" "$out/tap24" 24 "$loop_period" || { echo "FAIL  tap vectors"; exit 1; }
python3 "$here/tap_vectors.py" "$out/tap26" 26 "$loop_period" || { echo "FAIL  tap vectors"; exit 1; }
scenarios="plain stop reset_mid_update test_flip_in_open_window test_flip_at_target_frame
    test_flip_while_window_held test_comb_reset_after_target_frame test_comb_reset_before_target_frame
    test_comb_reset_mid_write test_dsp_reset_mid_window test_realign_with_apply_taken test_late_apply
    band_bad"
for scenario in $scenarios; do
    python3 "$here/loop_vectors.py" "$out/loop_$scenario" 26 "$loop_period" 7 "$scenario" \
        || { echo "FAIL  loop vectors $scenario"; exit 1; }
done

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
build units tb_engine_units
build tap24 tb_comb_tap -GL=24
build tap26 tb_comb_tap -GL=26

# The planted faults and the bad input test the testbench, not the design.
if [ "$design_only" = 0 ]; then
    # Planted fault: the crossing's full flag loses its one-entry lead
    mkdir -p "$out/plant"
    sed 's/\.FULL_AHEAD(1)/.FULL_AHEAD(0)/' rtl/engine/comb_tap.sv > "$out/plant/comb_tap.sv"
    if cmp -s rtl/engine/comb_tap.sv "$out/plant/comb_tap.sv"; then
        echo "FAIL  plant (FULL_AHEAD(1) not found in comb_tap.sv)"; exit 1
    fi
    engine=($(ls rtl/engine/*.sv | grep -v '/comb_tap\.sv$') "$out/plant/comb_tap.sv")
    build tap24_plant tb_comb_tap -GL=24

    # Planted fault: the early APPLY match misses the record loaded at a window start
    sed "s/assign record_load = boundary && window_start;/assign record_load = 1'b0;/" \
        rtl/engine/coef_distributor.sv > "$out/plant/coef_distributor.sv"
    if cmp -s rtl/engine/coef_distributor.sv "$out/plant/coef_distributor.sv"; then
        echo "FAIL  plant (record_load not found in coef_distributor.sv)"; exit 1
    fi
    engine=($(ls rtl/engine/*.sv | grep -v '/coef_distributor\.sv$') "$out/plant/coef_distributor.sv")
    build loop_plant tb_update_loop -GL=26

    # Planted fault: the following epoch is not advanced by a SYNC_DONE entry
    sed "0,/epoch_following <= status_word\[7:0\] + 8'd1;/s//epoch_following <= status_word[7:0];/" \
        rtl/engine/update_engine.sv > "$out/plant/update_engine.sv"
    if cmp -s rtl/engine/update_engine.sv "$out/plant/update_engine.sv"; then
        echo "FAIL  plant (epoch_following not found in update_engine.sv)"; exit 1
    fi
    engine=($(ls rtl/engine/*.sv | grep -v '/update_engine\.sv$') "$out/plant/update_engine.sv")
    build loop_plant_epoch tb_update_loop -GL=26
    engine=(rtl/engine/*.sv)
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
count() {
    python3 -c "import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]])" "$out/vec/counts.json" "$1"
}

for test in corr$loop_period corr${loop_period}r corr13 cordic lane; do
    check "$test" "$out/units/tb" +test=$test +dir="$out/vec" +count="$(count $test)"
done
check tap_L24 "$out/tap24/tb" +dir="$out/tap24"
check tap_L26 "$out/tap26/tb" +dir="$out/tap26" +comb_half=6.25 +skew=7
check tap_L24_stall "$out/tap24/tb" +dir="$out/tap24" +stall=64
check tap_L26_stall "$out/tap26/tb" +dir="$out/tap26" +skew=7 +stall=50

# Both sides of the tap reset in frame 100 of windows 1, 2 and 3, one subset
# each, with the dsp side released in each of the 32 cycles of a frame. The
# sweep passes only if every run passes, and its first line names the
# window and phase of each run that fails. It runs at L = 26 only, because
# at L = 24 both bands end every subset on the same slot.
reset_sweep() {
    local name=$1 binary=$2 directory=$3
    shift 3
    local failed=() runs=0 log
    for window in 1 2 3; do
        for phase in $(seq 0 31); do
            log="$out/${name}_${window}_$phase.log"
            runs=$((runs + 1))
            if "$binary" +dir="$directory" +reset_window="$window" +reset_phase="$phase" "$@" > "$log" 2>&1 \
                && grep -q "^PASS  " "$log" && ! grep -q "^FAIL" "$log"; then
                rm -f "$log"
            else
                failed+=("$window/$phase")
            fi
        done
    done
    if [ ${#failed[@]} -gt 0 ]; then
        echo "FAIL  reset sweep fails at window/phase ${failed[*]}, logs in $out/${name}_*"
    else
        echo "PASS  reset sweep"
        echo "$runs resets, every window after each complete and equal to the model"
    fi
}

check tap_L26_reset reset_sweep tap_L26_reset "$out/tap26/tb" "$out/tap26"
check tap_L26_skew_reset reset_sweep tap_L26_skew_reset "$out/tap26/tb" "$out/tap26" +skew=7
for scenario in $scenarios; do
    check "$scenario" "$out/loop26/tb" +dir="$out/loop_$scenario" +scenario="$scenario"
done
check loop_plain_80mhz "$out/loop26/tb" +dir="$out/loop_plain" +scenario=plain +comb_half=6.25

# Window 2 at P = 8 (or at P when set) with 26 lanes: the status FIFO is
# released a number of comb cycles after the correlator took the window's end marker, which puts
# the UNTRAINED entry, the WINDOW_END entry and the correlator's window end
# next to each other and to the engine's decision. Each family must reach
# every offset of -1, 0 and 1 that it lists, or it fails.
edge() {
    local family=$1 releases=$2
    shift 2

    # At another P the comb clock meets the window end at another phase, so
    # each family takes one release more on either side
    if [ -n "$period" ]; then
        releases="$((${releases%% *} - 1)) $releases $((${releases##* } + 1))"
    fi
    for scenario in "$family" "${family}_alone"; do
        python3 "$here/loop_vectors.py" "$out/loop26_$scenario" 26 "$loop_period" 7 "$scenario" \
            || { echo "FAIL  loop vectors $scenario"; exit 1; }
        : > "$out/$scenario.timing"
        for release in $releases; do
            check "${scenario}_$release" "$out/loop26/tb" +dir="$out/loop26_$scenario" +scenario="$scenario" \
                +release="$release"
            grep "^timing" "$out/${scenario}_$release.log" >> "$out/$scenario.timing"
        done
        python3 - "$out/$scenario.timing" "$@" <<'PY' || status=1
import sys
seen = {}
for line in open(sys.argv[1]):
    words = line.split()[1:]
    for name, value in zip(words[0::2], words[1::2]):
        seen.setdefault(name, set()).add(int(value))
name = sys.argv[1].rsplit("/", 1)[1][:-len(".timing")]
missing = [(pair, offset) for pair in sys.argv[2:] for offset in (-1, 0, 1) if offset not in seen.get(pair, ())]
if missing:
    print("FAIL  %s offsets not reached: %s" % (name, ", ".join("%s %+d" % m for m in missing)))
    sys.exit(1)
print("PASS  %s offsets %s" % (name, "; ".join("%s %s" % (p, sorted(seen.get(p, ()))) for p in sys.argv[2:])))
PY
    done
}

edge edge_after_end "10 11 12 13 14 15" untrained-decision untrained-window_done
edge edge_late_end "9 10 11 12" window_entry-window_done untrained-window_done
edge edge_before_end "9 10 11 12" window_entry-window_done untrained-window_done
[ "$design_only" = 1 ] && exit $status

# ----------------------------------------------------------------------------
# The checks must fail on a bad input
# ----------------------------------------------------------------------------
# One bit of one expected tap word is flipped; the lane test must then fail.
mkdir -p "$out/bad"
cp "$out/vec/lane_in.hex" "$out/bad/lane_in.hex"
python3 - "$out/vec/lane_expect.hex" "$out/bad/lane_expect.hex" <<'PY'
import sys
lines = open(sys.argv[1]).read().split()
lines[7] = "%0*x" % (len(lines[7]), int(lines[7], 16) ^ (1 << 300))
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
if "$out/units/tb" +test=lane +dir="$out/bad" +count="$(count lane)" > "$out/bad.log" 2>&1 \
    && grep -q "^PASS  lane" "$out/bad.log"; then
    echo "FAIL  bad_input (a corrupted expected value passed)"
    status=1
else
    echo "PASS  bad_input   $(grep -m1 '^FAIL' "$out/bad.log")"
fi

# The stalled tap test must catch the planted fault as a refused write.
"$out/tap24_plant/tb" +dir="$out/tap24" +stall=64 > "$out/plant.log" 2>&1
if grep -q "^FAIL  crossing write refused" "$out/plant.log"; then
    echo "PASS  plant_full_ahead   $(grep -m1 '^FAIL' "$out/plant.log")"
else
    echo "FAIL  plant_full_ahead (a write into a full crossing FIFO went unnoticed)"
    status=1
fi

# The loop test must catch the planted fault in its registered match check.
"$out/loop_plant/tb" +dir="$out/loop_plain" +scenario=plain > "$out/plant_record.log" 2>&1
if grep -q "^FAIL  registered APPLY match" "$out/plant_record.log"; then
    echo "PASS  plant_record_load   $(grep -m1 '^FAIL' "$out/plant_record.log")"
else
    echo "FAIL  plant_record_load (an APPLY match without the loaded record went unnoticed)"
    status=1
fi

# The loop test must catch the planted fault in its registered status checks.
"$out/loop_plant_epoch/tb" +dir="$out/loop_plain" +scenario=plain > "$out/plant_epoch.log" 2>&1
if grep -q "^FAIL  following epoch" "$out/plant_epoch.log"; then
    echo "PASS  plant_following_epoch   $(grep -m1 '^FAIL' "$out/plant_epoch.log")"
else
    echo "FAIL  plant_following_epoch (a stale following epoch went unnoticed)"
    status=1
fi

echo "run.sh: $misses known misses"
exit $status
