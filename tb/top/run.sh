#!/usr/bin/env bash
# ============================================================================
# run.sh   build the Verilator testbench and run one case
# ============================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
    echo "usage: tb/top/run.sh CASE_DIR [--coverage] [--expect-delay N] [--last-frame N]" >&2
    echo "                              [--timeout-us T] [--clkdivf-phase 0|1] [--rtl DIR] [--out DIR]" >&2
    echo "                              [+plusarg ...]" >&2
    exit 2
}

[ $# -ge 1 ] || usage
case_dir=$(realpath -m "$1")
shift
coverage=0
expect_delay=533
rtl_dir=rtl
out_dir=""
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --coverage)      coverage=1 ;;
        --expect-delay)  expect_delay=$2; shift ;;
        --last-frame)    plusargs+=("+last_frame=$2"); shift ;;
        --timeout-us)    plusargs+=("+timeout_us=$2"); shift ;;
        --clkdivf-phase) plusargs+=("+clkdivf_phase=$2"); shift ;;
        --rtl)           rtl_dir=${2%/}; shift ;;
        --out)           out_dir=$(realpath -m "$2"); shift ;;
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
[ -f "$rtl_dir/top/javelina_top.sv" ] || { echo "run.sh: $rtl_dir/top/javelina_top.sv is missing" >&2; exit 1; }
name=$(basename "$case_dir")
lanes=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["L"])' "$case_dir/case.json")

# The 80 MHz comb clock of the grade-7 image builds and runs in a folder of
# its own, so that both images can be simulated side by side.
comb_mhz=${COMB_MHZ:-90}
case $comb_mhz in
    90) build=$root/build/tb ;;
    80) build=$root/build/tb_c80 ;;
    *)  echo "run.sh: COMB_MHZ is $comb_mhz, the images run at 90 or 80" >&2; exit 2 ;;
esac

# ----------------------------------------------------------------------------
# Sources, copied before they are read
# ----------------------------------------------------------------------------
# The model is built from a private copy of the sources and runs with that
# copy as its working directory, so the memory files it reads at time 0 are
# the ones it was built with. An edit during a run cannot reach it.
mkdir -p "$build/stage"
stage=$(mktemp -d "$build/stage/$name.XXXXXX")
trap 'rm -rf "$stage"' EXIT
mkdir -p "$stage/src/rtl"
cp -r "$rtl_dir"/. "$stage/src/rtl/"
find "$stage/src/rtl" -type f ! -name '*.sv' ! -name '*.svh' ! -name '*.mem' -delete
cp --parents tb/models/*.sv tb/unit/sram/sram_model.sv tb/top/tb_top.sv "$stage/src/"
ls "$stage"/src/rtl/gen/*.mem > /dev/null 2>&1 || { echo "run.sh: no memory files in $rtl_dir/gen" >&2; exit 1; }

# Packages go first because Verilator needs them declared before use.
cd "$stage/src"
mapfile -t rtl < <(find rtl -name '*.sv' | sort | awk '/_pkg\.sv$/ { print; next } { rest[++n] = $0 } END { for (i = 1; i <= n; i++) print rest[i] }')
sources=(tb/models/*.sv tb/unit/sram/sram_model.sv tb/top/tb_top.sv "${rtl[@]}")
flags=(--binary --timing -O2 --top-module tb_top -GL="$lanes" -GCOMB_MHZ="$comb_mhz" -Wno-fatal -Wno-lint -Wno-style
       -Wno-MULTITOP -Wno-TIMESCALEMOD)
# RTL before the grade-7 image (make compare-release) has no COMB_MHZ and
# runs the comb clock at 90 MHz only.
if ! grep -q 'COMB_MHZ' rtl/top/javelina_top.sv; then
    [ "$comb_mhz" = 90 ] || { echo "run.sh: $rtl_dir has no COMB_MHZ, so it runs at 90 MHz only" >&2; exit 2; }
    flags+=(-DTOP_WITHOUT_COMB_MHZ)
fi
kind=obj
if [ $coverage = 1 ]; then
    flags+=(--coverage-line)
    kind=obj_cov
fi
digest=$( { verilator --version; printf '%s\n' "${flags[@]}" "${sources[@]}";
            find . -type f | sort | xargs sha256sum; } | sha256sum | cut -c1-16)
cd "$root"

# ----------------------------------------------------------------------------
# Build, once for each digest of the inputs
# ----------------------------------------------------------------------------
# A model folder is named by its digest and appears by a rename only when
# complete, so a case never runs a model that another run is rebuilding.
obj=$build/$kind/L$lanes-$digest
mkdir -p "$build/$kind"
exec 9> "$obj.lock"
flock 9
if [ -x "$obj/tb_top" ]; then
    echo "run.sh: model $obj is up to date"
else
    echo "run.sh: building $obj"
    if ! (cd "$stage/src" && verilator "${flags[@]}" -Mdir "$stage/obj" -o tb_top "${sources[@]}") \
            > "$stage/build.log" 2>&1; then
        grep -E '^%Error' "$stage/build.log" | head -40 >&2 || true
        mkdir -p "$build/failed"
        cp "$stage/build.log" "$build/failed/$name.log"
        echo "run.sh: Verilator build failed, see $build/failed/$name.log" >&2
        exit 3
    fi
    mv "$stage/obj/tb_top" "$stage/"
    rm -rf "$stage/obj"
    echo "$digest" > "$stage/inputs.sha256"
    mv -T "$stage" "$obj"
fi
flock -u 9
exec 9>&-

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
out=$build/run/$name
[ $coverage = 0 ] || out=$build/run_cov/$name
[ "$rtl_dir" = rtl ] || out=$out-$(printf '%s' "$rtl_dir" | sha256sum | cut -c1-8)
[ -z "$out_dir" ] || out=$out_dir
mkdir -p "$out"
python3 tb/tools/case_to_cmd.py "$case_dir" "$out/case.cmd"
if [ $coverage = 1 ]; then
    mkdir -p "$build/coverage"
    rm -f "$build/coverage/$name.dat"
    plusargs+=("+verilator+coverage+file+$build/coverage/$name.dat" +finish_on_failure)
fi

# Pin-to-link delay in samples, derived in the testbench document
plusargs+=("+expect_delay=$expect_delay" "+dump=$out/received.hex")

set +e
(cd "$obj/src" && "$obj/tb_top" "+case=$case_dir" "+commands=$out/case.cmd" "${plusargs[@]}") > "$out/sim.log" 2>&1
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
    [ -s "$build/coverage/$name.dat" ] || { echo "run.sh: no coverage data written" >&2; exit 1; }
    verilator_coverage --write-info "$build/coverage/$name.info" "$build/coverage/$name.dat"
    awk -F'[:,]' '
        /^SF:/ { keep = (index($2, "rtl/") == 1); file = $2 }
        keep && /^DA:/ { found[file]++; if ($3 > 0) hit[file]++ }
        END {
            for (f in found) { total += found[f]; covered += hit[f]
                               printf "%-48s %6d %6d %6.1f%%\n", f, hit[f], found[f], 100 * hit[f] / found[f] }
            if (total == 0) { print "no RTL lines in the coverage data"; exit 1 }
            printf "%-48s %6d %6d %6.1f%%\n", "rtl total", covered, total, 100 * covered / total
        }' "$build/coverage/$name.info" > "$build/coverage/$name.summary"
    grep '^rtl total' "$build/coverage/$name.summary"
    echo "run.sh: coverage summary in $build/coverage/$name.summary"
fi

if [ $result = failed ]; then
    echo "run.sh: case $name FAILED (exit $status), log in $out/sim.log"
    exit 1
fi
echo "run.sh: case $name passed"
