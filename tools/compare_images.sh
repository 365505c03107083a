#!/usr/bin/env bash
# ============================================================================
# compare_images.sh   link frames at both comb clocks, word for word
# ============================================================================
set -uo pipefail

usage() {
    echo "usage: tools/compare_images.sh [--jobs N] [--timeout-us T] [--dumps RUNS_90 RUNS_80] [CASE_DIR ...]" >&2
    exit 2
}

jobs=${JOBS:-4}
options=()
dumps=()
folders=()
while [ $# -gt 0 ]; do
    case $1 in
        --jobs)         jobs=$2; shift ;;
        --timeout-us)   options+=(--timeout-us "$2"); shift ;;
        --dumps)        dumps=("$2" "$3"); shift 2 ;;
        -*)             usage ;;
        *)              folders+=("$1") ;;
    esac
    shift
done
cd "$(dirname "$0")/.."

for tool in verilator python3 xargs; do
    command -v "$tool" >/dev/null || { echo "compare_images: $tool is missing"; exit 1; }
done

# Every case of tests/cases unless named
if [ ${#folders[@]} -eq 0 ]; then
    for file in tests/cases/*.json; do
        folders+=("build/cases/$(basename "$file" .json)")
    done
fi
cases=()
for folder in "${folders[@]}"; do
    [ -f "$folder/case.json" ] || { echo "compare_images: $folder/case.json is missing, run make cases"; exit 1; }
    cases+=("$(realpath "$folder")")
done
[ ${#cases[@]} -gt 0 ] || { echo "compare_images: no case"; exit 1; }

# A case in a folder below build/cases is named FOLDER/NAME, as its dumps
# and its entries in tests/known_misses.txt are.
built=$(realpath -m build/cases)
case_name() {
    case $1 in
        "$built"/*/*) echo "${1#"$built"/}" ;;
        *)            basename "$1" ;;
    esac
}

# ----------------------------------------------------------------------------
# Both images of every case
# ----------------------------------------------------------------------------
# Old dumps are removed first, so a run that stops early never leaves a
# stale dump to be compared. With --dumps the runs of tools/run_cases.sh
# (build/tb/run and build/tb_c80/run) are compared instead, and their
# pass or fail is left to that script.
out=$(realpath -m build/compare_images)
began=$SECONDS
if [ ${#dumps[@]} = 0 ]; then
    for folder in "${cases[@]}"; do
        rm -rf "$out/$(case_name "$folder")"
        mkdir -p "$out/$(case_name "$folder")"
    done
    export out options="${options[*]}"
    for folder in "${cases[@]}"; do
        echo "$folder $(case_name "$folder") 90"
        echo "$folder $(case_name "$folder") 80"
    done | xargs -P "$jobs" -n 3 bash -c '
        run=$out/$1/c$2
        COMB_MHZ=$2 bash tb/top/run.sh "$0" --out "$run" $options > "$run.log" 2>&1
        echo "$?" > "$run.status"'
fi

# ----------------------------------------------------------------------------
# Frames, word for word
# ----------------------------------------------------------------------------
# An "images" entry of tests/known_misses.txt lists a case whose frames
# differ between the images today.
passed=0
failed=0
misses=0
for folder in "${cases[@]}"; do
    name=$(case_name "$folder")
    known=$(awk -v n="$name" '$1 == "case" && $2 == n' tests/known_misses.txt)
    differ=$(awk -v n="$name" '$1 == "images" && $2 == n { $1 = $2 = ""; print }' tests/known_misses.txt)
    reasons=()
    mkdir -p "$out/$name"
    if [ ${#dumps[@]} = 0 ]; then
        first=$out/$name/c90/received.hex
        second=$out/$name/c80/received.hex
        for image in c90 c80; do
            status=$(cat "$out/$name/$image.status" 2>/dev/null || echo none)
            known_here=$known$(awk -v n="$name" -v k="case${image#c}" '$1 == k && $2 == n' tests/known_misses.txt)
            if [ "$status" != 0 ] && [ -z "$known_here" ]; then
                reasons+=("$image run exit $status, log $out/$name/$image.log")
            fi
        done
    else
        first=${dumps[0]}/$name/received.hex
        second=${dumps[1]}/$name/received.hex
    fi
    [ -s "$first" ] || reasons+=("no 90 MHz dump $first")
    [ -s "$second" ] || reasons+=("no 80 MHz dump $second")
    python3 tb/gate/compare_frames.py --names c90 c80 "$folder" "$first" "$second" > "$out/$name/compare.log" 2>&1 \
        || reasons+=("$(grep -m1 -E 'frame [0-9]+ of the dump|lacks|missing|dumped|empty|ends inside|not one' \
                        "$out/$name/compare.log" || tail -1 "$out/$name/compare.log")")
    summary=$(grep -m1 -E "passed, [0-9]+ failed" "$out/$name/compare.log" | sed 's/^compare_frames: //')
    if [ -n "$differ" ]; then
        if [ ${#reasons[@]} -eq 0 ]; then
            failed=$((failed + 1))
            echo "FAIL  $name  passes but is listed as a known miss of the images"
        else
            misses=$((misses + 1))
            echo "KNOWN MISS  $name  ${summary}"
            printf '      %s\n' "${reasons[@]}"
        fi
    elif [ ${#reasons[@]} -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name  ${summary}"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ${summary}"
        printf '      %s\n' "${reasons[@]}"
    fi
done

echo "compare_images: 80 MHz against 90 MHz comb clock, ${#cases[@]} cases in $((SECONDS - began)) s"
echo "compare_images: $passed passed, $misses known misses, $failed failed"
[ "$failed" -eq 0 ]
