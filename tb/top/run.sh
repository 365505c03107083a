#!/usr/bin/env bash
# ============================================================================
# run.sh   build the Verilator testbench and run one case
# ============================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
    echo "usage: tb/top/run.sh CASE_DIR [--coverage] [--expect-delay N] [--last-frame N]" >&2
    echo "                              [--timeout-us T] [--clkdivf-phase 0|1] [--rtl DIR] [+plusarg ...]" >&2
    exit 2
}

[ $# -ge 1 ] || usage
case_dir=$(realpath -m "$1")
shift
coverage=0
expect_delay=533
rtl_dir=rtl
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --coverage)      coverage=1 ;;
        --expect-delay)  expect_delay=$2; shift ;;
        --last-frame)    plusargs+=("+last_frame=$2"); shift ;;
        --timeout-us)    plusargs+=("+timeout_us=$2"); shift ;;
        --clkdivf-phase) plusargs+=("+clkdivf_phase=$2"); shift ;;
        --rtl)           rtl_dir=${2%/}; shift ;;
        +*)              plusargs+=("$1") ;;
        *)               usage ;;
    esac
    shift
done

[ "$rtl_dir" = rtl ] || rtl_dir=$(realpath -m "$rtl_dir")
cd "$root"

for tool in verilator python3 sha256sum flock; do
    command -v "$tool" >/dev/null || { echo "run.sh: $tool is missing" >&2; exit 1; }
done
[ -f "$case_dir/case.json" ] || { echo "run.sh: $case_dir/case.json is missing" >&2; exit 1; }
name=$(basename "$case_dir")
lanes=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["L"])' "$case_dir/case.json")

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Packages go first because Verilator needs them declared before use.
mapfile -t rtl < <(find "$rtl_dir" -name '*.sv' | sort | awk '/_pkg\.sv$/ { print; next } { rest[++n] = $0 } END { for (i = 1; i <= n; i++) print rest[i] }')
[ -f "$rtl_dir/top/javelina_top.sv" ] || { echo "run.sh: $rtl_dir/top/javelina_top.sv is missing" >&2; exit 1; }
sources=(tb/models/*.sv tb/unit/sram/sram_model.sv tb/top/tb_top.sv "${rtl[@]}")

flags=(--binary --timing -O2 --top-module tb_top -GL="$lanes" -Wno-fatal -Wno-lint -Wno-style
       -Wno-MULTITOP -Wno-TIMESCALEMOD)
tag=L$lanes
[ "$rtl_dir" = rtl ] || tag=$tag-$(printf '%s' "$rtl_dir" | sha256sum | cut -c1-8)
obj=build/tb/obj/$tag
if [ $coverage = 1 ]; then
    flags+=(--coverage-line)
    obj=build/tb/obj_cov/$tag
fi

# ----------------------------------------------------------------------------
# Build, only when an input changed
# ----------------------------------------------------------------------------
# Parallel runs share one model, so the check and the build hold its lock.
mkdir -p "$(dirname "$obj")"
exec 9> "$obj.lock"
flock 9
digest=$( { verilator --version; printf '%s\n' "${flags[@]}" "${sources[@]}"; cat "${sources[@]}" "$rtl_dir"/gen/*.mem; } | sha256sum | cut -d' ' -f1)
if [ -x "$obj/tb_top" ] && [ "$(cat "$obj/inputs.sha256" 2>/dev/null)" = "$digest" ]; then
    echo "run.sh: model in $obj is up to date"
else
    echo "run.sh: building $obj"
    rm -rf "$obj"
    mkdir -p "$obj"
    if ! verilator "${flags[@]}" -Mdir "$obj" -o tb_top "${sources[@]}" > "$obj/build.log" 2>&1; then
        grep -E '^%Error' "$obj/build.log" | head -40 >&2
        echo "run.sh: Verilator build failed, see $obj/build.log" >&2
        exit 1
    fi
    echo "$digest" > "$obj/inputs.sha256"
fi
flock -u 9

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
out=build/tb/run/$name
mkdir -p "$out"
python3 tb/tools/case_to_cmd.py "$case_dir" "$out/case.cmd"
if [ $coverage = 1 ]; then
    mkdir -p build/tb/coverage
    rm -f "build/tb/coverage/$name.dat"
    plusargs+=("+verilator+coverage+file+build/tb/coverage/$name.dat" +finish_on_failure)
fi

# Pin-to-link delay in samples, derived in doc/units/testbench.rst
plusargs+=("+expect_delay=$expect_delay" "+dump=$out/received.hex")

set +e
"$obj/tb_top" "+case=$case_dir" "+commands=$out/case.cmd" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
set -e
grep -E '^(ERROR|FATAL|INFO|PASS|FAIL)|passed, .* failed' "$out/sim.log" | head -60 || true

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1 || true)
result=passed
if [ $status -ne 0 ] || [ -z "$summary" ] || ! grep -q "^PASS    case $name\$" "$out/sim.log" ||
   grep -q '^FAIL' "$out/sim.log"; then
    result=failed
fi

# ----------------------------------------------------------------------------
# Line coverage of the RTL
# ----------------------------------------------------------------------------
if [ $coverage = 1 ]; then
    [ -s "build/tb/coverage/$name.dat" ] || { echo "run.sh: no coverage data written" >&2; exit 1; }
    verilator_coverage --write-info "build/tb/coverage/$name.info" "build/tb/coverage/$name.dat"
    awk -F'[:,]' -v dir="$rtl_dir/" '
        /^SF:/ { keep = (index($2, dir) == 1); file = $2 }
        keep && /^DA:/ { found[file]++; if ($3 > 0) hit[file]++ }
        END {
            for (f in found) { total += found[f]; covered += hit[f]
                               printf "%-48s %6d %6d %6.1f%%\n", f, hit[f], found[f], 100 * hit[f] / found[f] }
            if (total == 0) { print "no RTL lines in the coverage data"; exit 1 }
            printf "%-48s %6d %6d %6.1f%%\n", "rtl total", covered, total, 100 * covered / total
        }' "build/tb/coverage/$name.info" > "build/tb/coverage/$name.summary"
    grep '^rtl total' "build/tb/coverage/$name.summary"
    echo "run.sh: coverage summary in build/tb/coverage/$name.summary"
fi

if [ $result = failed ]; then
    echo "run.sh: case $name FAILED (exit $status), log in $out/sim.log"
    exit 1
fi
echo "run.sh: case $name passed"
