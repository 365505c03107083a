#!/usr/bin/env bash
# ============================================================================
# synth.sh   lane path synthesis and out-of-context timing
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/lanes/synth}
mkdir -p "$build"
cd "$root"

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources="rtl/lib/mult18.sv $(ls rtl/lanes/*.sv | tr '\n' ' ')"

# Synthesis, each stage alone and the whole unit
# Every MULT18X18D must hold its operand and product registers.
for top in crossbar farrow equalizer requantizer lane_path; do
    yosys -q -l "$build/$top.synth.log" -p "
        read_slang -D SYNTHESIS -v $cells $sources --top $top
        synth_ecp5 -top $top -json $build/$top.json
        select -assert-none t:MULT18X18D r:REG_INPUTA_CLK=CLK0 r:REG_INPUTB_CLK=CLK0 r:REG_OUTPUT_CLK=CLK0 %i %i %d
        tee -q -o $build/$top.stat stat
    " &
done
wait

printf '%-12s %6s %6s %5s %5s %6s\n' stage LUT4 CCU2C EBR MULT FF
for top in crossbar farrow equalizer requantizer lane_path; do
    count() { awk -v c="$1" '$2 == c { n = $1 } END { print n + 0 }' "$build/$top.stat"; }
    printf '%-12s %6s %6s %5s %5s %6s\n' "$top" "$(count LUT4)" "$(count CCU2C)" \
        "$(count DP16KD)" "$(count MULT18X18D)" "$(count TRELLIS_FF)"
done

# Place and route, one seed per core
freq=${FREQ:-133}
seeds=${SEEDS:-1 2 3}
for grade in 8 7; do
    for seed in $seeds; do
        nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --out-of-context \
            --json "$build/lane_path.json" --placer static --freq "$freq" --seed "$seed" \
            --report "$build/timing_g${grade}_s$seed.json" > "$build/pnr_g${grade}_s$seed.log" 2>&1 &
    done
done
wait || true

# Grade 8 must meet the target, grade 7 is reported.
status=0
for grade in 8 7; do
    for seed in $seeds; do
        log=$build/pnr_g${grade}_s$seed.log
        fmax=$(grep -E "Max frequency for clock" "$log" | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
        if [ -z "$fmax" ]; then
            echo "grade $grade seed $seed: no timing report"; status=1; continue
        fi
        verdict=PASS
        awk -v f="$fmax" -v t="$freq" 'BEGIN { exit !(f >= t) }' || verdict=FAIL
        [ "$grade" = 8 ] && [ "$verdict" = FAIL ] && status=1
        echo "grade $grade seed $seed: $fmax MHz, $verdict at $freq MHz"
    done
done
exit $status
