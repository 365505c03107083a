#!/usr/bin/env bash
# ============================================================================
# run_cases.sh   every top-level case on the netlist against RTL
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tb/gate/run_cases.sh CASES_DIR RTL_RUN_DIR [CASE ...]" >&2
    exit 2
}
[ $# -ge 2 ] || usage
cases_dir=${1%/}
rtl_dir=${2%/}
shift 2
jobs=${GATE_CASE_JOBS:-8}
log=build/gate/cases_log
mkdir -p "$log"
rm -f "$log"/*

# Case list, longest first
if [ $# -gt 0 ]; then
    cases=$(printf '%s\n' "$@")
else
    cases=$(python3 -c '
import json, sys
cases = [(json.load(open(p))["samples"], p.split("/")[-1][:-5]) for p in sys.argv[1:]]
print("\n".join(name for _, name in sorted(cases, key=lambda c: (-c[0], c[1]))))' tests/cases/*.json)
fi
[ -n "$cases" ] || { echo "gate cases: no cases"; exit 1; }
for name in $cases; do
    [ -f "$cases_dir/$name/case.json" ] || { echo "gate cases: $cases_dir/$name is missing"; exit 1; }
    [ -s "$rtl_dir/$name/received.hex" ] || { echo "gate cases: RTL frames $rtl_dir/$name/received.hex are missing"; exit 1; }
done

# Runs, side by side
export cases_dir rtl_dir log
echo "$cases" | xargs -P "$jobs" -I{} bash -c \
    'bash tb/gate/run.sh "$cases_dir/{}" --rtl-frames "$rtl_dir/{}/received.hex" > "$log/{}.log" 2>&1
     echo "{} $?" >> "$log/status"'

# Verdicts
passed=0
failed=0
while read -r name code; do
    equal=$(grep -a "gives the frames of the RTL run" "$log/$name.log")
    summary=$(grep -aE "^[0-9]+ passed, [0-9]+ failed" "$log/$name.log" | tail -1)
    if [ "$code" = 0 ] && [ -n "$equal" ]; then
        passed=$((passed + 1))
        echo "PASS  $name  $summary, frames equal to the RTL run"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  (exit $code) $summary"
        tail -15 "$log/$name.log"
    fi
done < <(sort "$log/status")

ran=$(wc -l < "$log/status")
listed=$(echo "$cases" | wc -l)
if [ "$ran" -ne "$listed" ]; then
    failed=$((failed + 1))
    echo "FAIL  $ran of $listed cases reported a result"
fi
echo "gate cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
