#!/usr/bin/env bash
# ============================================================================
# run.sh   build and run the domain reset testbench
# ============================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
    echo "usage: tb/resets/run.sh [--rtl DIR] [+plusarg ...]" >&2
    exit 2
}

rtl_dir=rtl
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_dir=${2%/}; shift ;;
        +*)    plusargs+=("$1") ;;
        *)     usage ;;
    esac
    shift
done

[ "$rtl_dir" = rtl ] || rtl_dir=$(realpath -m "$rtl_dir")
cd "$root"
for tool in verilator sha256sum; do
    command -v "$tool" >/dev/null || { echo "run.sh: $tool is missing" >&2; exit 1; }
done
[ -f "$rtl_dir/top/javelina_top.sv" ] || { echo "run.sh: $rtl_dir/top/javelina_top.sv is missing" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mapfile -t rtl < <(find "$rtl_dir" -name '*.sv' | sort)
sources=(tb/models/*.sv tb/unit/sram/sram_model.sv tb/resets/tb_resets.sv "${rtl[@]}")
lanes=${L:-26}
period=${P:-8}
flags=(--binary --timing -O2 --build-jobs "${JOBS:-0}" --top-module tb_resets -GL="$lanes" -GP="$period" -Wno-fatal -Wno-lint
       -Wno-style -Wno-MULTITOP -Wno-TIMESCALEMOD)

tag=rtl
[ "$rtl_dir" = rtl ] || tag=$(printf '%s' "$rtl_dir" | sha256sum | cut -c1-8)
tag=L$lanes-$tag
[ "$period" = 8 ] || tag=$tag-P$period
obj=build/resets/obj/$tag
digest=$( { verilator --version; printf '%s\n' "${flags[@]}" "${sources[@]}"; cat "${sources[@]}" "$rtl_dir"/gen/*.mem; } | sha256sum | cut -d' ' -f1)
if [ -x "$obj/tb_resets" ] && [ "$(cat "$obj/inputs.sha256" 2>/dev/null)" = "$digest" ]; then
    echo "run.sh: model in $obj is up to date"
else
    echo "run.sh: building $obj"
    rm -rf "$obj"
    mkdir -p "$obj"
    if ! verilator "${flags[@]}" -Mdir "$obj" -o tb_resets "${sources[@]}" > "$obj/build.log" 2>&1; then
        grep -E '^%Error' "$obj/build.log" | head -40 >&2
        echo "run.sh: Verilator build failed, see $obj/build.log" >&2
        exit 3
    fi
    echo "$digest" > "$obj/inputs.sha256"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
out=build/resets/run/$tag
mkdir -p "$out"
set +e
"$obj/tb_resets" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
set -e
grep -E '^(ERROR|FATAL|INFO|PASS|FAIL)' "$out/sim.log" | head -120 || true

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A test listed in tests/known_misses.txt under "resets" may fail, and must.
if ! grep -qE '^(PASS|FAIL)    tb_resets' "$out/sim.log" || ! grep -q '^RESULTS$' "$out/sim.log"; then
    echo "run.sh: tb_resets ended without its results (exit $status), log in $out/sim.log"
    exit 1
fi
results=$(awk '/^RESULTS$/ { listed = 1; next } listed && ($1 == "PASS" || $1 == "FAIL") && $2 != "tb_resets" { print $1, $2 }' "$out/sim.log")
known=$(awk '$1 == "resets" { print $2 }' tests/known_misses.txt)
bad=0
misses=0
while read -r verdict name; do
    if [ "$verdict" = FAIL ]; then
        if grep -qx "$name" <<< "$known"; then
            misses=$((misses + 1))
            echo "KNOWN MISS  $name  $(awk -v n="$name" '$1 == "resets" && $2 == n { $1 = $2 = ""; print }' tests/known_misses.txt)"
        else
            echo "run.sh: test $name FAILED"
            bad=1
        fi
    fi
done <<< "$results"
for name in $known; do
    if grep -qx "PASS $name" <<< "$results"; then
        echo "run.sh: test $name passes but is listed as a known miss: update tests/known_misses.txt"
        bad=1
    elif ! grep -qx "FAIL $name" <<< "$results"; then
        echo "run.sh: known miss $name was not run"
        bad=1
    fi
done
if [ $bad -ne 0 ]; then
    echo "run.sh: tb_resets FAILED, log in $out/sim.log"
    exit 1
fi
echo "run.sh: tb_resets passed at L = $lanes and P = $period, $(grep -c '^PASS' <<< "$results") tests passed, $misses known misses"
