#!/usr/bin/env bash
# ============================================================================
# ooc_timing.sh   out-of-context synthesis and timing of engine units
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/engine/ooc}
mkdir -p "$out"
cd "$root"

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
lib="rtl/lib/mult18.sv rtl/lib/cdc_sync.sv rtl/lib/cdc_fifo.sv rtl/lib/cdc_pulse.sv rtl/lib/reset_sync.sv"

# unit, clock targets in MHz, lane parameter or -, sources
lanes=${LANES:-26}
units=(
    "comb_correlator  clk:120                  -  rtl/engine/sine_lookup.sv rtl/engine/comb_correlator.sv"
    "engine_cordic    clk:120                  -  rtl/engine/engine_cordic.sv"
    "engine_lane      clk:120                  -  rtl/engine/sine_lookup.sv rtl/engine/engine_lane.sv"
    "comb_tap         clk_dsp:133,clk_comb:120 L  rtl/engine/comb_tap.sv"
    "update_engine    clk:120                  -  rtl/engine/engine_cordic.sv rtl/engine/sine_lookup.sv rtl/engine/engine_lane.sv rtl/engine/update_engine.sv"
    "coef_distributor clk:133                  L  rtl/engine/coef_distributor.sv"
    "update_loop      clk_dsp:133,clk_comb:120 L  $(ls rtl/engine/*.sv | tr '\n' ' ')"
)

# Grade 8 must meet every target, other grades are reported.
grades=${GRADES:-8 7}
seeds=${SEEDS:-1 2 3}
parallel=${PARALLEL:-4}

status=0
for entry in "${units[@]}"; do
    read -r top clocks lane_parameter sources <<< "$entry"
    if [ -n "${ONLY:-}" ] && ! [[ " $ONLY " == *" $top "* ]]; then continue; fi

    # read_slang ignores an unknown -G, so the parameter is checked by name.
    overrides=""
    if [ "$lane_parameter" != - ]; then
        grep -q "parameter int $lane_parameter " "rtl/engine/$top.sv" \
            || { echo "FAIL  $top has no parameter $lane_parameter"; status=1; continue; }
        overrides="-G $lane_parameter=$lanes"
    fi

    # ------------------------------------------------------------------------
    # Synthesis
    # ------------------------------------------------------------------------
    yosys -q -l "$out/$top.yosys.log" -p "read_slang -D SYNTHESIS --allow-use-before-declare $overrides --top $top $cells $lib $sources; \
        synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -q -o $out/$top.stat stat" \
        || { echo "FAIL  $top synthesis"; status=1; continue; }
    bash tools/check_synth_log.sh "$out/$top.yosys.log" || { echo "FAIL  $top synthesis"; status=1; continue; }

    # ------------------------------------------------------------------------
    # Place and route, up to PARALLEL runs side by side
    # ------------------------------------------------------------------------
    : > "$out/$top.clocks.py"
    for clock in ${clocks//,/ }; do
        echo "ctx.addClock(\"${clock%%:*}\", ${clock##*:})" >> "$out/$top.clocks.py"
    done

    for grade in $grades; do
        for seed in $seeds; do
            while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
            nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --out-of-context \
                --json "$out/$top.json" --placer static --pre-pack "$out/$top.clocks.py" --seed "$seed" \
                --report "$out/$top.g$grade.s$seed.json" -l "$out/$top.g$grade.s$seed.log" > /dev/null 2>&1 &
        done
    done
    wait || true

    # ------------------------------------------------------------------------
    # Figures, the last report of each clock counts
    # ------------------------------------------------------------------------
    cells_line=$(grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C)$" "$out/$top.stat" \
                 | awk '{printf "%s %s  ", $2, $1}')
    echo "$top  ${overrides:+L=$lanes  }$cells_line"
    for grade in $grades; do
        for seed in $seeds; do
            log="$out/$top.g$grade.s$seed.log"
            for clock in ${clocks//,/ }; do
                name=${clock%%:*}
                target=${clock##*:}
                fmax=$(grep -E "Max frequency for clock +'$name'" "$log" 2>/dev/null | tail -1 \
                       | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
                if [ -z "$fmax" ]; then
                    echo "  grade $grade seed $seed  $name  no timing report"; status=1; continue
                fi
                verdict=PASS
                awk -v f="$fmax" -v t="$target" 'BEGIN { exit !(f >= t) }' || verdict=FAIL
                [ "$grade" = 8 ] && [ "$verdict" = FAIL ] && status=1
                printf '  grade %s seed %s  %-8s %7.2f MHz  %s at %s\n' "$grade" "$seed" "$name" "$fmax" "$verdict" "$target"
            done
        done
    done
done
exit $status
