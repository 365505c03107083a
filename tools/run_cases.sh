#!/usr/bin/env bash
# ============================================================================
# run_cases.sh   every top-level case, side by side, against the known misses
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${JOBS:-4}
cases=$(ls tests/cases/*.json | xargs -n1 basename | sed 's/\.json$//')
[ -n "$cases" ] || { echo "run_cases: no cases"; exit 1; }
mkdir -p build/cases_log

# Build once, then run side by side
first=$(echo "$cases" | head -1)
bash tb/top/run.sh "build/cases/$first" > "build/cases_log/$first.log" 2>&1
echo "$first $?" > build/cases_log/status
echo "$cases" | tail -n +2 | xargs -P "$jobs" -I{} bash -c \
    'bash tb/top/run.sh build/cases/{} > build/cases_log/{}.log 2>&1; echo "{} $?" >> build/cases_log/status'

passed=0
failed=0
misses=0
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
echo "cases: $misses known misses"
echo "cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
