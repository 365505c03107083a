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
yosys -q -l "$build/synth.log" -p "
    read_slang rtl/filterbank/pfb_branches.sv rtl/filterbank/pfb_twiddle.sv \
               rtl/filterbank/fft_sdf_stage.sv rtl/filterbank/fft32_sdf.sv \
               rtl/filterbank/filterbank.sv --top filterbank
    synth_ecp5 -top filterbank -json $build/filterbank.json
    tee -o $build/utilization.txt stat
"

# Place and route, one seed per core
freq=${FREQ:-133}
pids=()
for seed in 1 2 3 4; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --json "$build/filterbank.json" --placer static --freq "$freq" --seed "$seed" \
        --report "$build/timing_seed$seed.json" > "$build/pnr_seed$seed.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done

for seed in 1 2 3 4; do
    echo "seed $seed: $(grep -E "Max frequency for clock" "$build/pnr_seed$seed.log" | tail -1)"
done
exit $status
