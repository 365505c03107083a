#!/usr/bin/env bash
# ============================================================================
# compare_release.sh   link frames of a released RTL against the tree
# ============================================================================
set -uo pipefail

usage() {
    echo "usage: tools/compare_release.sh [--jobs N] [--timeout-us T] COMMIT CASE_DIR ..." >&2
    exit 2
}

jobs=${JOBS:-3}
options=()
positional=()
while [ $# -gt 0 ]; do
    case $1 in
        --jobs)       jobs=$2; shift ;;
        --timeout-us) options+=(--timeout-us "$2"); shift ;;
        -*)           usage ;;
        *)            positional+=("$1") ;;
    esac
    shift
done
[ ${#positional[@]} -ge 2 ] || usage
cd "$(dirname "$0")/.."

for tool in git tar verilator python3 xargs; do
    command -v "$tool" >/dev/null || { echo "compare_release: $tool is missing"; exit 1; }
done
commit=$(git rev-parse --verify --quiet "${positional[0]}^{commit}") \
    || { echo "compare_release: ${positional[0]} is not a commit"; exit 1; }
short=${commit:0:7}
cases=()
for folder in "${positional[@]:1}"; do
    [ -f "$folder/case.json" ] || { echo "compare_release: $folder/case.json is missing, run make cases"; exit 1; }
    cases+=("$(realpath "$folder")")
done

# ----------------------------------------------------------------------------
# RTL of the release
# ----------------------------------------------------------------------------
release=build/release_rtl/$short
rm -rf "$release"
mkdir -p "$release"
git archive "$commit" rtl | tar -x -C "$release" \
    || { echo "compare_release: git archive of rtl at $short failed"; exit 1; }
[ -f "$release/rtl/top/javelina_top.sv" ] || { echo "compare_release: $short has no rtl/top/javelina_top.sv"; exit 1; }

# ----------------------------------------------------------------------------
# Both runs of every case, on the same case inputs and testbench
# ----------------------------------------------------------------------------
# Old dumps are removed first, so a run that stops early never leaves a
# stale dump to be compared.
out=$(realpath -m build/compare_release/$short)
for folder in "${cases[@]}"; do
    rm -rf "$out/$(basename "$folder")"
    mkdir -p "$out/$(basename "$folder")"
done

began=$SECONDS
export out options="${options[*]}" release=$(realpath "$release")
for folder in "${cases[@]}"; do
    echo "$folder release $folder tree"
done | xargs -P "$jobs" -n 2 bash -c '
    run=$out/$(basename "$0")/$1
    rtl=""
    [ "$1" = release ] && rtl="--rtl $release/rtl"
    bash tb/top/run.sh "$0" $rtl --out "$run" $options > "$run.log" 2>&1
    echo "$?" > "$run.status"'

# ----------------------------------------------------------------------------
# Frames, word for word
# ----------------------------------------------------------------------------
changed=$(awk -v c="$short" '$1 == c { printf "%s%s", sep, $2; sep = "|" }' tests/release_changes.tsv)
passed=0
failed=0
for folder in "${cases[@]}"; do
    name=$(basename "$folder")
    reasons=()
    notes=()

    # A case whose frames differ from the release by design names the
    # release and the reason in its "changed" entry. Its tree run must pass
    # and its frames must differ, so that the entry cannot go stale.
    listed=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("changed", {}).get(sys.argv[2], ""))' \
                 "$folder/case.json" "$short")
    if [ -n "$listed" ]; then
        status=$(cat "$out/$name/tree.status" 2>/dev/null || echo none)
        [ "$status" = 0 ] || reasons+=("tree run exit $status, log $out/$name/tree.log")
        [ -s "$out/$name/release/received.hex" ] || reasons+=("release run left no dump")
        if python3 tb/gate/compare_frames.py --names "$short" tree "$folder" \
                "$out/$name/release/received.hex" "$out/$name/tree/received.hex" > "$out/$name/compare.log" 2>&1; then
            reasons+=("listed as changed since $short, but every frame is equal")
        fi
        summary=$(grep -m1 -E "passed, [0-9]+ failed" "$out/$name/compare.log" | sed 's/^compare_frames: //')
        if [ ${#reasons[@]} -eq 0 ]; then
            passed=$((passed + 1))
            echo "CHANGED  $name  ${summary}"
            echo "      $listed"
        else
            failed=$((failed + 1))
            echo "FAIL  $name  ${summary}"
            printf '      %s\n' "${reasons[@]}"
        fi
        continue
    fi

    for side in release tree; do
        status=$(cat "$out/$name/$side.status" 2>/dev/null || echo none)
        [ -s "$out/$name/$side/received.hex" ] || reasons+=("$side run left no dump")
        [ "$status" = 0 ] && continue

        # A release run may fail only on host reads of registers that
        # changed since the release, as listed in tests/release_changes.tsv.
        errors=$(grep -c "^ERROR" "$out/$name/$side.log")
        others=$(grep "^ERROR" "$out/$name/$side.log" | grep -v -c -E "host read ($changed):")
        if [ "$side" = release ] && [ "$status" = 1 ] && [ -n "$changed" ] && [ "$errors" -gt 0 ] \
                && [ "$others" -eq 0 ] && grep -q "^INFO    frames seen" "$out/$name/$side.log"; then
            notes+=("release run failed only $errors host reads of registers changed since $short")
        else
            reasons+=("$side run exit $status, log $out/$name/$side.log")
        fi
    done
    python3 tb/gate/compare_frames.py --names "$short" tree "$folder" \
        "$out/$name/release/received.hex" "$out/$name/tree/received.hex" > "$out/$name/compare.log" 2>&1 \
        || reasons+=("$(grep -m1 -E 'frame [0-9]+ of the dump|lacks|missing|dumped|empty|ends inside|not one' \
                        "$out/$name/compare.log" || tail -1 "$out/$name/compare.log")")
    summary=$(grep -m1 -E "passed, [0-9]+ failed" "$out/$name/compare.log" | sed 's/^compare_frames: //')
    if [ ${#reasons[@]} -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name  ${summary}"
        [ ${#notes[@]} -eq 0 ] || printf '      %s\n' "${notes[@]}"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ${summary}"
        printf '      %s\n' "${reasons[@]}"
    fi
done

echo "compare_release: $short against the tree, ${#cases[@]} cases in $((SECONDS - began)) s, $jobs runs at a time"
echo "compare_release: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
