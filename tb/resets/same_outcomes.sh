#!/usr/bin/env bash
# ============================================================================
# same_outcomes.sh   sweep outcomes of two comb clocks compared
# ============================================================================
set -euo pipefail

[ $# -eq 2 ] || { echo "usage: tb/resets/same_outcomes.sh LOG_90MHZ LOG_80MHZ" >&2; exit 2; }
for log in "$@"; do
    [ -f "$log" ] || { echo "same_outcomes.sh: $log is missing" >&2; exit 1; }
done

# SWEEP lines: sweep, offset, order-free flag, outcome fields
awk '
    FNR == 1 { file++ }
    $1 == "SWEEP" {
        key = $2 " " $3
        rest = ""
        for (i = 5; i <= NF; i++) rest = rest " " $i
        if ((file, key) in seen) { print "same_outcomes.sh: " key " twice in " FILENAME; bad = 1 }
        seen[file, key] = 1
        free[key] = free[key] || $4 == 1
        outcome[file, key] = rest
        keys[key] = 1
    }
    END {
        compared = 0
        open = 0
        for (key in keys) {
            if (!((1, key) in seen) || !((2, key) in seen)) {
                print "same_outcomes.sh: " key " is in one log only"
                bad = 1
            } else if (free[key]) {
                open++
                if (outcome[1, key] != outcome[2, key])
                    print "same_outcomes.sh: " key " differs inside its order-free window:" outcome[1, key] " /" outcome[2, key]
            } else {
                compared++
                if (outcome[1, key] != outcome[2, key]) {
                    print "same_outcomes.sh: " key " differs:" outcome[1, key] " /" outcome[2, key]
                    bad = 1
                }
            }
        }
        if (compared == 0) { print "same_outcomes.sh: no sweep line to compare"; bad = 1 }
        printf "same_outcomes.sh: %d sweep offsets compared between the clocks, %d inside order-free windows\n", compared, open
        exit bad
    }' "$1" "$2"
