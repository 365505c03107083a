#!/usr/bin/env bash
# ============================================================================
# check_synth_log.sh   fail on a Yosys log with a failed step
# ============================================================================
# Yosys reports a crashed ABC run as a warning and goes on with the netlist,
# so every synthesis log is checked before its netlist is used.
status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "check_synth_log: $log is missing or empty"
        status=1
    elif grep -n "failed: return code\|^ERROR" "$log"; then
        echo "check_synth_log: a synthesis step failed in $log"
        status=1
    fi
done
exit "$status"
