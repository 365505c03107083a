#!/usr/bin/env bash
# ============================================================================
# run_cases.sh   every top-level case, side by side, against the known misses
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${JOBS:-4}

# COMB_MHZ = 80 runs the grade-7 image, with logs and dumps of its own. A
# folder below tests/cases (tests/cases/p12) runs its own cases, built in the
# same folder below build/cases, and its misses are listed as FOLDER/NAME.
export COMB_MHZ=${COMB_MHZ:-90}
case $COMB_MHZ in
    90) log=build/cases_log; runs=build/tb/run ;;
    80) log=build/cases_log_c80; runs=build/tb_c80/run ;;
    *)  echo "run_cases: COMB_MHZ is $COMB_MHZ, the images run at 90 or 80"; exit 1 ;;
esac
source=${1:-tests/cases}
source=${source%/}
case $source in
    tests/cases)   part="" ;;
    tests/cases/*) part=${source#tests/cases/}/ ;;
    *)             echo "run_cases: $source is not tests/cases or a folder below it"; exit 1 ;;
esac
logs=$log/$part
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/status

# Longest cases first. The first run builds the model and the others wait
# for it on the lock of run.sh.
cases=$(python3 -c '
import json, sys
cases = [(json.load(open(p))["samples"], p.split("/")[-1][:-5]) for p in sys.argv[1:]]
print("\n".join(name for _, name in sorted(cases, key=lambda c: (-c[0], c[1]))))' "$source"/*.json)
[ -n "$cases" ] || { echo "run_cases: no cases"; exit 1; }
# A listed case that the model refused has no build and counts as a known miss.
refused=""
for name in $cases; do
    [ -f "build/cases/$part$name/case.json" ] && continue
    if [ -n "$(awk -v n="$part$name" '$1 == "case" && $2 == n' tests/known_misses.txt)" ]; then
        refused="$refused $name"
    else
        echo "run_cases: build/cases/$part$name is missing, run make cases"; exit 1
    fi
done
for name in $refused; do
    cases=$(echo "$cases" | grep -vx "$name")
done
[ -n "$cases" ] || { echo "run_cases: no case left to run"; exit 1; }

# The default folders of run.sh serve tests/cases alone
export part logs runs
echo "$cases" | xargs -P "$jobs" -I{} bash -c '
    out=(); [ -z "$part" ] || out=(--out "$runs/${part}{}")
    began=$SECONDS
    bash tb/top/run.sh "build/cases/${part}{}" "${out[@]}" > "$logs/{}.log" 2>&1
    echo "{} $? $((SECONDS - began))" >> "$logs/status"'

passed=0
failed=0
misses=0
for name in $refused; do
    misses=$((misses + 1)); echo "KNOWN MISS  $part$name  refused by the model, not run"
done
while read -r name code seconds; do
    known=$(awk -v n="$part$name" -v k="case$COMB_MHZ" '($1 == "case" || $1 == k) && $2 == n' tests/known_misses.txt)
    summary=$(grep -aE "[0-9]+ passed, [0-9]+ failed" "$logs/$name.log" | tail -1)
    if [ "$code" = 0 ] && [ -z "$known" ]; then
        passed=$((passed + 1)); echo "PASS        $part$name  $summary  ($seconds s)"
    elif [ "$code" != 0 ] && [ -n "$known" ]; then
        misses=$((misses + 1)); echo "KNOWN MISS  $part$name  $summary  ($seconds s)"
    elif [ "$code" = 0 ]; then
        failed=$((failed + 1)); echo "FAIL        $part$name passes but is listed as a known miss"
    else
        failed=$((failed + 1)); echo "FAIL        $part$name  $summary"; tail -20 "$logs/$name.log"
    fi
done < <(sort "$logs/status")

ran=$(wc -l < "$logs/status")
listed=$(echo "$cases" | wc -l)
if [ "$ran" -ne "$listed" ]; then
    failed=$((failed + 1)); echo "FAIL        $ran of $listed cases reported a result"
fi
echo "cases: comb clock $COMB_MHZ MHz, $misses known misses"
echo "cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
