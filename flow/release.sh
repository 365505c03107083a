#!/usr/bin/env bash
# ============================================================================
# release.sh   full-size runs: every seed and grade, simulations, coverage
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}
seeds=${SEEDS:-"1 2 3 4"}
grades=${GRADES:-"8 7"}
status=0

# Synthesis
make synth L=24 || exit 1
netlist=$build/synth/L24/javelina_top.json

# Place and route, seeds side by side
for grade in $grades; do
    for seed in $seeds; do
        bash flow/pnr.sh "$netlist" "$build/pnr/L24_g${grade}_s${seed}" "$grade" "$seed" \
            > "$build/pnr_g${grade}_s${seed}.out" 2>&1 &
    done
done

# Simulations meanwhile
make cases || status=1
python3 -m model.cases tests/cases/release/train_full.json "$build/cases/train_full" || status=1
bash tools/run_cases.sh || status=1
bash tb/top/run.sh "$build/cases/train_full" --timeout-us 400000 || status=1
bash tb/top/run.sh "$build/cases/smoke" --coverage || status=1
make gate || status=1
make icarus || status=1
wait

# Figures of every run
for grade in $grades; do
    for seed in $seeds; do
        run=$build/pnr/L24_g${grade}_s${seed}
        echo "=== grade $grade seed $seed"
        cat "$run/summary.txt" "$run/hold.txt" || status=1
    done
done
exit $status
