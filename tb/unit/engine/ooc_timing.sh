#!/usr/bin/env bash
# ============================================================================
# ooc_timing.sh   out-of-context synthesis and timing of engine units
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/engine/ooc}
seeds=${SEEDS:-1 2}
mkdir -p "$out"
cd "$root"

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
lib="rtl/lib/mult18.sv rtl/lib/cdc_sync.sv rtl/lib/cdc_fifo.sv rtl/lib/cdc_pulse.sv rtl/lib/reset_sync.sv"

# unit, target MHz, sources
units=(
    "comb_correlator 120 rtl/engine/sine_lookup.sv rtl/engine/comb_correlator.sv"
    "engine_cordic   120 rtl/engine/engine_cordic.sv"
    "engine_lane     120 rtl/engine/sine_lookup.sv rtl/engine/engine_lane.sv"
    "comb_tap        133 rtl/engine/comb_tap.sv"
    "update_engine   120 rtl/engine/engine_cordic.sv rtl/engine/sine_lookup.sv rtl/engine/engine_lane.sv rtl/engine/update_engine.sv"
    "coef_distributor 133 rtl/engine/coef_distributor.sv"
    "${EXTRA_UNITS[@]:-}"
)

status=0
for entry in "${units[@]}"; do
    [ -n "$entry" ] || continue
    read -r top freq sources <<< "$entry"
    if [ -n "${ONLY:-}" ] && [ "$ONLY" != "$top" ]; then continue; fi

    yosys -q -l "$out/$top.yosys.log" -p "read_slang -D SYNTHESIS --allow-use-before-declare --top $top $cells $lib $sources; \
        synth_ecp5 -top $top -json $out/$top.json; tee -q -o $out/$top.stat stat" \
        || { echo "FAIL  $top synthesis"; status=1; continue; }

    for grade in 8 7; do
        for seed in $seeds; do
            nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --out-of-context \
                --json "$out/$top.json" --placer static --freq "$freq" --seed "$seed" \
                -l "$out/$top.g$grade.s$seed.log" > /dev/null 2>&1 &
        done
    done
    wait || true

    cells_line=$(grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C)$" "$out/$top.stat" \
                 | awk '{printf "%s %s  ", $2, $1}')
    echo "$top  $cells_line"
    for grade in 8 7; do
        for seed in $seeds; do
            log="$out/$top.g$grade.s$seed.log"
            fmax=$(grep -E "Max frequency for clock" "$log" | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
            if [ -z "$fmax" ]; then
                echo "  grade $grade seed $seed  no timing report"; status=1; continue
            fi
            verdict=PASS
            awk -v f="$fmax" -v t="$freq" 'BEGIN { exit !(f >= t) }' || verdict=FAIL
            [ "$grade" = 8 ] && [ "$verdict" = FAIL ] && status=1
            echo "  grade $grade seed $seed  $fmax MHz  $verdict at $freq"
        done
    done
done
exit $status
