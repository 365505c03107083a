#!/usr/bin/env bash
# ============================================================================
# run.sh   build and run the comb engine unit tests
# ============================================================================
set -uo pipefail

design_only=0
case "${1:-}" in
    "")            ;;
    --design-only) design_only=1 ;;
    *)             echo "usage: $0 [--design-only]" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/engine
out=${BUILD_DIR:-$root/build/unit/engine}
mkdir -p "$out"
cd "$root"

for tool in verilator python3; do
    command -v "$tool" >/dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
python3 "$here/vectors.py" "$out/vec" 1 || { echo "FAIL  vectors"; exit 1; }
python3 "$here/tap_vectors.py" "$out/tap24" 24 8 || { echo "FAIL  tap vectors"; exit 1; }
python3 "$here/tap_vectors.py" "$out/tap26" 26 8 || { echo "FAIL  tap vectors"; exit 1; }
scenarios="plain stop reset_mid_update test_flip_in_open_window test_flip_at_target_frame
    test_flip_while_window_held test_comb_reset_after_target_frame test_comb_reset_before_target_frame
    test_comb_reset_mid_write test_dsp_reset_mid_window test_realign_with_apply_taken test_late_apply
    band_bad"
for scenario in $scenarios; do
    python3 "$here/loop_vectors.py" "$out/loop_$scenario" 24 8 7 "$scenario" \
        || { echo "FAIL  loop vectors $scenario"; exit 1; }
done

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
build() {
    local name=$1 top=$2
    shift 2
    verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-0}" -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" "$@" -Mdir "$out/$name" -o tb \
        rtl/lib/*.sv "${engine[@]}" "$here/$top.sv" > "$out/$name.build.log" 2>&1 \
        || { tail -20 "$out/$name.build.log" >&2; echo "FAIL  build $name"; exit 1; }
}

engine=(rtl/engine/*.sv)
build units tb_engine_units
build tap24 tb_comb_tap -GL=24
build tap26 tb_comb_tap -GL=26
build loop tb_update_loop -GL=24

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
    build loop_plant tb_update_loop -GL=24

    # Planted fault: the following epoch is not advanced by a SYNC_DONE entry
    sed "0,/epoch_following <= status_word\[7:0\] + 8'd1;/s//epoch_following <= status_word[7:0];/" \
        rtl/engine/update_engine.sv > "$out/plant/update_engine.sv"
    if cmp -s rtl/engine/update_engine.sv "$out/plant/update_engine.sv"; then
        echo "FAIL  plant (epoch_following not found in update_engine.sv)"; exit 1
    fi
    engine=($(ls rtl/engine/*.sv | grep -v '/update_engine\.sv$') "$out/plant/update_engine.sv")
    build loop_plant_epoch tb_update_loop -GL=24
    engine=(rtl/engine/*.sv)
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
status=0

check() {
    local name=$1 binary=$2
    shift 2
    if "$binary" "$@" > "$out/$name.log" 2>&1 && grep -q "^PASS  " "$out/$name.log" \
        && ! grep -q "^FAIL" "$out/$name.log"; then
        echo "PASS  $name   $(grep -v '^PASS\|^-' "$out/$name.log" | tail -1)"
    else
        echo "FAIL  $name"
        grep -E "FAIL|Error|error" "$out/$name.log" | head -5
        status=1
    fi
}

count() {
    python3 -c "import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]])" "$out/vec/counts.json" "$1"
}

for test in corr8 corr8r corr13 cordic lane; do
    check "$test" "$out/units/tb" +test=$test +dir="$out/vec" +count="$(count $test)"
done
check tap_L24 "$out/tap24/tb" +dir="$out/tap24"
check tap_L26 "$out/tap26/tb" +dir="$out/tap26" +comb_half=6.25 +skew=7
check tap_L24_stall "$out/tap24/tb" +dir="$out/tap24" +stall=64
check tap_L26_stall "$out/tap26/tb" +dir="$out/tap26" +skew=7 +stall=50
for scenario in $scenarios; do
    check "$scenario" "$out/loop/tb" +dir="$out/loop_$scenario" +scenario="$scenario"
done
check loop_plain_80mhz "$out/loop/tb" +dir="$out/loop_plain" +scenario=plain +comb_half=6.25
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

exit $status
