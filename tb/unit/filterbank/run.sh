#!/usr/bin/env bash
# ============================================================================
# run.sh   filterbank unit test against the bit-exact model
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/filterbank}
mkdir -p "$build"
cd "$root"

# Tables from the model's generator
python3 model/coefficients.py "$build/tables" > /dev/null

verilator --binary --timing -Wall -Wno-fatal --top-module tb_filterbank \
    -GPROTOTYPE_FILE="\"$build/tables/prototype.mem\"" \
    -GPRETWIDDLE_FILE="\"$build/tables/pretwiddle.mem\"" \
    -GTWIDDLE_FILE="\"$build/tables/fft_twiddle.mem\"" \
    -Mdir "$build/obj" -o tb_filterbank \
    rtl/filterbank/pfb_branches.sv rtl/filterbank/pfb_twiddle.sv \
    rtl/filterbank/fft_sdf_stage.sv rtl/filterbank/fft32_sdf.sv \
    rtl/filterbank/filterbank.sv rtl/lib/mult18.sv tb/unit/filterbank/tb_filterbank.sv > "$build/verilator.log" 2>&1 \
    || { tail -30 "$build/verilator.log" >&2; echo "run.sh: build failed" >&2; exit 3; }

# The committed tables must match their generator
for name in prototype pretwiddle fft_twiddle; do
    cmp "$build/tables/$name.mem" "rtl/gen/$name.mem"
done

for seed in 1 2; do
    python3 tb/unit/filterbank/check_filterbank.py --build "$build" \
        --simulator "$build/obj/tb_filterbank" --seed "$seed" --frames 120 ${MUTATE:+--mutate "$MUTATE"}
done
