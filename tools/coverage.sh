#!/usr/bin/env bash
# ============================================================================
# coverage.sh   RTL line coverage merged over every top-level case
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${JOBS:-4}
cases=$(ls tests/cases/*.json | xargs -n1 basename | sed 's/\.json$//')
mkdir -p build/tb/coverage

# One build, then the cases side by side
first=$(echo "$cases" | head -1)
bash tb/top/run.sh "build/cases/$first" --coverage > "build/tb/coverage/$first.log" 2>&1 || echo "coverage: $first failed"
echo "$cases" | tail -n +2 | xargs -P "$jobs" -I{} bash -c \
    'bash tb/top/run.sh build/cases/{} --coverage > build/tb/coverage/{}.log 2>&1 || echo "coverage: {} failed"'

# Merge and count RTL lines
data=$(ls build/tb/coverage/*.dat 2>/dev/null)
[ -n "$data" ] || { echo "coverage: no coverage data"; exit 1; }
verilator_coverage --write-info build/tb/coverage/all.info $data || exit 1
awk -F'[:,]' -v dir="$(pwd)/rtl/" '
    /^SF:/ { keep = (index($2, dir) == 1 || index($2, "rtl/") == 1); file = $2 }
    keep && /^DA:/ { key = file ":" $2; if (!(key in seen)) { seen[key] = 1; found[file]++ }
                     if ($3 > 0 && !(key in counted)) { counted[key] = 1; hit[file]++ } }
    END {
        for (f in found) { total += found[f]; covered += hit[f]
                           printf "%-56s %6d %6d %6.1f%%\n", f, hit[f], found[f], 100 * hit[f] / found[f] }
        if (total == 0) { print "no RTL lines in the coverage data"; exit 1 }
        printf "%-56s %6d %6d %6.1f%%\n", "rtl total", covered, total, 100 * covered / total
    }' build/tb/coverage/all.info | sort > build/tb/coverage/all.summary || exit 1
grep "^rtl total" build/tb/coverage/all.summary
