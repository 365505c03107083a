#!/usr/bin/env bash
# ============================================================================
# synth.sh   filterbank synthesis and out-of-context timing
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/filterbank}
mkdir -p "$build"
cd "$root"

# Synthesis
# Every MULT18X18D must hold its operand and product registers.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$build/synth.log" -p "
    read_slang -D SYNTHESIS -v $cells \
               rtl/lib/mult18.sv rtl/filterbank/pfb_branches.sv rtl/filterbank/pfb_twiddle.sv \
               rtl/filterbank/fft_sdf_stage.sv rtl/filterbank/fft32_sdf.sv \
               rtl/filterbank/filterbank.sv --top filterbank
    synth_ecp5 -nowidelut -top filterbank -json $build/filterbank.json
    select -assert-none t:MULT18X18D r:REG_INPUTA_CLK=CLK0 r:REG_INPUTB_CLK=CLK0 r:REG_OUTPUT_CLK=CLK0 %i %i %d
    tee -o $build/utilization.txt stat
"
bash tools/check_synth_log.sh "$build/synth.log" || exit 1

# Place and route, up to PARALLEL runs side by side
freq=${FREQ:-133}
grades=${GRADES:-8 7}
seeds=${SEEDS:-1 2 3}
parallel=${PARALLEL:-4}
for grade in $grades; do
    for seed in $seeds; do
        while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
        nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --out-of-context \
            --json "$build/filterbank.json" --placer static --freq "$freq" --seed "$seed" \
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
