#!/usr/bin/env bash
# ============================================================================
# run.sh   build and check the Murphi protocol models
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
limit=${MURPHI_LIMIT:-300}
threads=${MURPHI_THREADS:-${JOBS:-0}}

mode=check
if [ "${1:-}" = --plant ]; then
    mode=plant
    shift
fi
case "${1:-}" in
    -*) echo "usage: $0 [--plant] [run ...]" >&2; exit 2 ;;
esac
selected=("$@")

mkdir -p "$build" || exit 1
for tool in rumur cc timeout; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done

# ----------------------------------------------------------------------------
# Runs: name, model, constants, liveness (live or safe), expected message
# ----------------------------------------------------------------------------

checks=(
    "messages_align   update_messages  FLIPS=0,RESETS=0,ALIGNS=1  live  -"
    "messages_reset   update_messages  FLIPS=0,RESETS=1,ALIGNS=0  live  -"
    "messages_flip    update_messages  FLIPS=1,RESETS=0,ALIGNS=0  safe  -"
    "messages_mixed   update_messages  FLIPS=1,RESETS=1,ALIGNS=0  safe  -"
    "messages_stall   update_messages  STALL=1,STAT_DEPTH=1,FLIPS=1,RESETS=0,ALIGNS=0  safe  -"
    "messages_lanes_align  update_messages  SPLIT=1,FLIPS=0,RESETS=0,ALIGNS=1  live  -"
    "messages_lanes_reset  update_messages  SPLIT=1,FLIPS=0,RESETS=1,ALIGNS=0  live  -"
    "messages_lanes_mixed  update_messages  SPLIT=1,FLIPS=0,RESETS=1,ALIGNS=1  safe  -"
    "messages_lanes_flip   update_messages  SPLIT=1,FLIPS=1,RESETS=0,ALIGNS=0  safe  -"
    "pipeline_flip    engine_pipeline  FLIPS=1                    live  -"
    "pipeline_flip2   engine_pipeline  FLIPS=2                    safe  -"
)

# Each planted fault is an earlier or broken form of a rule of the protocol.
plants=(
    "plant_no_sync        update_messages  PLANT=1,FLIPS=0,RESETS=1,ALIGNS=0  safe  ownership"
    "plant_keep_apply     update_messages  PLANT=2,FLIPS=0,RESETS=1,ALIGNS=0  safe  flip of a lane without complete shadow"
    "plant_untrained_ord  update_messages  PLANT=3,FLIPS=1,RESETS=0,ALIGNS=0  safe  ownership"
    "plant_keep_pending   update_messages  PLANT=4,FLIPS=1,RESETS=0,ALIGNS=0  safe  ownership"
    "plant_no_lane_cancel update_messages  PLANT=5,FLIPS=1,RESETS=0,ALIGNS=0  safe  ownership"
    "plant_open_window    update_messages  PLANT=6,FLIPS=1,RESETS=0,ALIGNS=0  safe  ownership"
    "plant_held_window    update_messages  PLANT=7,FLIPS=1,RESETS=0,ALIGNS=0  safe  ownership"
    "plant_fixed_priority update_messages  PLANT=8,STALL=1,STAT_DEPTH=1,FLIPS=1,RESETS=0,ALIGNS=0  safe  ownership"
    "plant_realign_drop   update_messages  PLANT=9,SPLIT=1,FLIPS=0,RESETS=0,ALIGNS=1  safe  lane banks"
    "plant_reset_drop     update_messages  PLANT=10,SPLIT=1,FLIPS=0,RESETS=1,ALIGNS=0  safe  lane banks"
    "plant_align_no_outcome update_messages  PLANT=11,FLIPS=0,RESETS=0,ALIGNS=1  live  returns to idle"
    "plant_early_apply    engine_pipeline  PLANT=1,FLIPS=0                    safe  without complete shadow"
    "plant_pipe_pending   engine_pipeline  PLANT=2,FLIPS=1                    safe  ownership"
)

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

failures=0

run_model() {
    local name=$1 model=$2 constants=$3 liveness=$4 expect=$5
    local source=$build/$name.m log=$build/$name.log

    cp "$here/$model.m" "$source" || return 1
    local pair key value
    for pair in ${constants//,/ }; do
        key=${pair%%=*}
        value=${pair#*=}
        grep -Eq "^  $key +: [0-9]+;" "$source" || { echo "FAIL $name: no constant $key"; return 1; }
        sed -Ei "s/^(  $key +: )[0-9]+;/\1$value;/" "$source"
    done
    if [ "$liveness" = safe ]; then
        [ "$(grep -c '^liveness' "$source")" = 1 ] || { echo "FAIL $name: liveness not found"; return 1; }
        sed -i '/^liveness/,$d' "$source"
    fi

    # A planted fault can break more than one check, and with several
    # threads the first to be found depends on their timing, so a planted
    # fault runs on one thread.
    local count=$threads
    [ "$expect" = - ] || count=1

    rumur --quiet --threads "$count" --deadlock-detection stuck --output "$build/$name.c" "$source" \
        || { echo "FAIL $name: rumur"; return 1; }
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
        || { echo "FAIL $name: cc"; return 1; }

    local start=$SECONDS rc
    timeout "$limit" "$build/$name" >"$log" 2>&1
    rc=$?
    local seconds=$((SECONDS - start))
    local states
    # The checker log can hold progress bytes that make grep call it binary
    states=$(grep -aEo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | awk '{print $1}')
    local fault
    fault=$(grep -a -A2 'The following is the error trace' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    [ -n "$fault" ] || fault=$(grep -a -m1 -o 'liveness property ".*" violated' "$log")

    if [ "$rc" = 124 ]; then
        echo "FAIL $name: time-out after ${limit} s"
        return 1
    fi
    if [ "$expect" = - ]; then
        if [ "$rc" = 0 ] && grep -aq 'No error found' "$log" && [ -n "$states" ]; then
            printf 'PASS %-22s %10s states %5s s\n' "$name" "${states:-?}" "$seconds"
            return 0
        fi
        echo "FAIL $name: ${fault:-no verdict} (rc $rc, log $log)"
        return 1
    fi
    if [ "$rc" != 0 ] && grep -aq 'error(s) found' "$log" && grep -Fq "$expect" <<<"$fault"; then
        printf 'PASS %-22s caught: %s\n' "$name" "$fault"
        return 0
    fi
    echo "FAIL $name: planted fault not caught as \"$expect\" (${fault:-no error}, rc $rc)"
    return 1
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

if [ "$mode" = check ]; then
    runs=("${checks[@]}")
else
    runs=("${plants[@]}")
fi

# A named run that is not in the list fails, so a typo never passes.
for want in "${selected[@]}"; do
    printf '%s\n' "${runs[@]}" | grep -q "^$want " || { echo "FAIL $want: no such run"; failures=$((failures + 1)); }
done

for entry in "${runs[@]}"; do
    # shellcheck disable=SC2086
    set -- $entry
    name=$1 model=$2 constants=$3 liveness=$4
    shift 4
    expect="$*"
    if [ "${#selected[@]}" != 0 ] && ! printf '%s\n' "${selected[@]}" | grep -qx "$name"; then
        continue
    fi
    run_model "$name" "$model" "$constants" "$liveness" "$expect" || failures=$((failures + 1))
done

if [ "$failures" != 0 ]; then
    echo "$failures run(s) failed"
    exit 1
fi
echo "all runs passed"
