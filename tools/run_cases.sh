#!/usr/bin/env bash
# ============================================================================
# run_cases.sh   every top-level case, side by side, against the known misses
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${JOBS:-4}
mkdir -p build/cases_log
rm -f build/cases_log/*

# Longest cases first. The first run builds the model and the others wait
# for it on the lock of run.sh.
cases=$(python3 -c '
import json, sys
cases = [(json.load(open(p))["samples"], p.split("/")[-1][:-5]) for p in sys.argv[1:]]
print("\n".join(name for _, name in sorted(cases, key=lambda c: (-c[0], c[1]))))' tests/cases/*.json)
[ -n "$cases" ] || { echo "run_cases: no cases"; exit 1; }
# A listed case that the model refused has no build and counts as a known miss.
refused=""
for name in $cases; do
    [ -f "build/cases/$name/case.json" ] && continue
    if [ -n "$(awk -v n="$name" '$1 == "case" && $2 == n' tests/known_misses.txt)" ]; then
        refused="$refused $name"
    else
        echo "run_cases: build/cases/$name is missing, run make cases"; exit 1
    fi
done
for name in $refused; do
    cases=$(echo "$cases" | grep -vx "$name")
done
[ -n "$cases" ] || { echo "run_cases: no case left to run"; exit 1; }

echo "$cases" | xargs -P "$jobs" -I{} bash -c \
    'bash tb/top/run.sh build/cases/{} > build/cases_log/{}.log 2>&1; echo "{} $?" >> build/cases_log/status'

passed=0
failed=0
misses=0
for name in $refused; do
    misses=$((misses + 1)); echo "KNOWN MISS  $name  refused by the model, not run"
done
while read -r name code; do
    known=$(awk -v n="$name" '$1 == "case" && $2 == n' tests/known_misses.txt)
    summary=$(grep -aE "[0-9]+ passed, [0-9]+ failed" "build/cases_log/$name.log" | tail -1)
    if [ "$code" = 0 ] && [ -z "$known" ]; then
        passed=$((passed + 1)); echo "PASS        $name  $summary"
    elif [ "$code" != 0 ] && [ -n "$known" ]; then
        misses=$((misses + 1)); echo "KNOWN MISS  $name  $summary"
    elif [ "$code" = 0 ]; then
        failed=$((failed + 1)); echo "FAIL        $name passes but is listed as a known miss"
    else
        failed=$((failed + 1)); echo "FAIL        $name  $summary"; tail -20 "build/cases_log/$name.log"
    fi
done < <(sort build/cases_log/status)

ran=$(wc -l < build/cases_log/status)
listed=$(echo "$cases" | wc -l)
if [ "$ran" -ne "$listed" ]; then
    failed=$((failed + 1)); echo "FAIL        $ran of $listed cases reported a result"
fi
echo "cases: $misses known misses"
echo "cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
