#!/usr/bin/env bash
# ============================================================================
# run.sh   lane path unit test, both bands at 26 lanes
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${BUILD:-build}/lanes/unit
mkdir -p "$out"
rtl="$(ls rtl/lanes/*.sv) rtl/lib/mult18.sv"
vectors=tb/unit/lanes/lanes_vectors.py

# Build and run
for config in "0 26 1" "1 26 2"; do
    read -r band lanes seed <<< "$config"
    dir=$out/b${band}_l${lanes}
    mkdir -p "$dir"
    verilator --binary -j 1 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module lanes_tb \
        -GBAND="$band" -GL="$lanes" --Mdir "$dir/obj" -o lanes_tb \
        $rtl tb/unit/lanes/lanes_tb.sv > "$dir/build.log" 2>&1 \
        || { cat "$dir/build.log"; echo "lanes: verilator build failed"; exit 3; }
    python3 $vectors generate --band "$band" --lanes "$lanes" --seed "$seed" --out "$dir"
    "$dir/obj/lanes_tb" +stim="$dir/stim.txt" +log="$dir/log.txt" > "$dir/sim.log"
    python3 $vectors check --band "$band" --lanes "$lanes" --seed "$seed" --out "$dir"
done

# The check must reject a reference with a wrong rounding.
if python3 $vectors check --band 0 --lanes 26 --seed 1 --out "$out/b0_l26" --broken > "$out/broken.txt"; then
    cat "$out/broken.txt"
    echo "lanes: check passed against a broken reference"
    exit 1
fi
echo "broken reference rejected: $(tail -1 "$out/broken.txt")"
