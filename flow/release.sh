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
wait

# Figures of every run
for grade in $grades; do
    for seed in $seeds; do
        run=$build/pnr/L24_g${grade}_s${seed}
        echo "=== grade $grade seed $seed"
        python3 tools/timing_summary.py "$run/nextpnr.log" "$run/report.json" flow/crossings.tsv || status=1
    done
done

# Full-length simulation and coverage
make cases || status=1
for case in build/cases/*/; do
    bash tb/top/run.sh "$case" --coverage || status=1
done
exit $status
