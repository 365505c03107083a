#!/usr/bin/env bash
# ============================================================================
# run_cases.sh   every top-level case, side by side, against the known misses
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${JOBS:-4}

# COMB_MHZ = 80 runs the grade-7 image, with logs of its own
export COMB_MHZ=${COMB_MHZ:-90}
case $COMB_MHZ in
    90) log=build/cases_log ;;
    80) log=build/cases_log_c80 ;;
    *)  echo "run_cases: COMB_MHZ is $COMB_MHZ, the images run at 90 or 80"; exit 1 ;;
esac
mkdir -p "$log"
rm -f "$log"/*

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

export log
echo "$cases" | xargs -P "$jobs" -I{} bash -c \
    'bash tb/top/run.sh build/cases/{} > "$log/{}.log" 2>&1; echo "{} $?" >> "$log/status"'

passed=0
failed=0
misses=0
for name in $refused; do
    misses=$((misses + 1)); echo "KNOWN MISS  $name  refused by the model, not run"
done
while read -r name code; do
    known=$(awk -v n="$name" '$1 == "case" && $2 == n' tests/known_misses.txt)
    summary=$(grep -aE "[0-9]+ passed, [0-9]+ failed" "$log/$name.log" | tail -1)
    if [ "$code" = 0 ] && [ -z "$known" ]; then
        passed=$((passed + 1)); echo "PASS        $name  $summary"
    elif [ "$code" != 0 ] && [ -n "$known" ]; then
        misses=$((misses + 1)); echo "KNOWN MISS  $name  $summary"
    elif [ "$code" = 0 ]; then
        failed=$((failed + 1)); echo "FAIL        $name passes but is listed as a known miss"
    else
        failed=$((failed + 1)); echo "FAIL        $name  $summary"; tail -20 "$log/$name.log"
    fi
done < <(sort "$log/status")

ran=$(wc -l < "$log/status")
listed=$(echo "$cases" | wc -l)
if [ "$ran" -ne "$listed" ]; then
    failed=$((failed + 1)); echo "FAIL        $ran of $listed cases reported a result"
fi
echo "cases: comb clock $COMB_MHZ MHz, $misses known misses"
echo "cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
