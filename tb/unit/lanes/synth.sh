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

# Lane count of the crossbar and the whole unit
# read_slang ignores an unknown -G, so the parameter is checked by name.
lanes=${LANES:-26}
for top in crossbar lane_path; do
    grep -q "parameter int *L " "rtl/lanes/$top.sv" || { echo "$top: no parameter L"; exit 1; }
done

# Synthesis, each stage alone and the whole unit
# Every MULT18X18D must hold its operand and product registers.
parallel=${PARALLEL:-4}
for top in crossbar farrow equalizer requantizer lane_path; do
    rm -f "$build/$top.stat"
    overrides=""
    case $top in crossbar|lane_path) overrides="-G L=$lanes" ;; esac
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
    yosys -q -l "$build/$top.synth.log" -p "
        read_slang -D SYNTHESIS -v $cells $sources $overrides --top $top
        synth_ecp5 -nowidelut -top $top -json $build/$top.json
        select -assert-none t:MULT18X18D r:REG_INPUTA_CLK=CLK0 r:REG_INPUTB_CLK=CLK0 r:REG_OUTPUT_CLK=CLK0 %i %i %d
        tee -q -o $build/$top.stat stat
    " &
done
wait

# The statistics are written last, so a missing file is a failed run.
for top in crossbar farrow equalizer requantizer lane_path; do
    [ -s "$build/$top.stat" ] || { echo "$top: synthesis or multiplier register check failed"; exit 1; }
    bash tools/check_synth_log.sh "$build/$top.synth.log" || exit 1
done

echo "L = $lanes"
printf '%-12s %6s %6s %5s %5s %6s\n' stage LUT4 CCU2C EBR MULT FF
for top in crossbar farrow equalizer requantizer lane_path; do
    count() { awk -v c="$1" '$2 == c { n = $1 } END { print n + 0 }' "$build/$top.stat"; }
    printf '%-12s %6s %6s %5s %5s %6s\n' "$top" "$(count LUT4)" "$(count CCU2C)" \
        "$(count DP16KD)" "$(count MULT18X18D)" "$(count TRELLIS_FF)"
done

# Place and route, up to PARALLEL runs side by side
freq=${FREQ:-133}
grades=${GRADES:-8 7}
seeds=${SEEDS:-1 2 3}
for grade in $grades; do
    for seed in $seeds; do
        while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
        nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --out-of-context \
            --json "$build/lane_path.json" --placer static --freq "$freq" --seed "$seed" \
            --report "$build/timing_g${grade}_s$seed.json" > "$build/pnr_g${grade}_s$seed.log" 2>&1 &
    done
done
wait || true

# Grade 8 must meet the target, grade 7 is reported.
status=0
for grade in $grades; do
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
