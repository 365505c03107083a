#!/usr/bin/env bash
# ============================================================================
# run_icarus.sh   four-state run of the top-level testbench in Icarus
# ============================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
    echo "usage: tb/top/run_icarus.sh CASE_DIR [--four-state] [--window-us T] [--last-frame N] [--rtl DIR] [+plusarg ...]" >&2
    exit 2
}

[ $# -ge 1 ] || usage
case_dir=$(realpath -m "$1")
shift
rtl_dir=rtl
frames=""
window=""
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --four-state) window=${window:-200} ;;
        --window-us)  window=$2; shift ;;
        --last-frame) frames=$2; shift ;;
        --rtl)        rtl_dir=${2%/}; shift ;;
        +*)           plusargs+=("$1") ;;
        *)            usage ;;
    esac
    shift
done

[ "$rtl_dir" = rtl ] || rtl_dir=$(realpath -m "$rtl_dir")
cd "$root"

# Sources of the top level
rtl_files() {
    sed -e 's://.*$::' -e 's/[[:space:]]*$//' -e '/^$/d' -e "s:^rtl/:$rtl_dir/:" flow/rtl_files.f
}

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "run_icarus.sh: $tool is missing" >&2; exit 1; }
done
[ -f "$case_dir/case.json" ] || { echo "run_icarus.sh: $case_dir/case.json is missing" >&2; exit 1; }
[ -f "$rtl_dir/top/javelina_top.sv" ] || { echo "run_icarus.sh: $rtl_dir/top/javelina_top.sv is missing" >&2; exit 1; }
name=$(basename "$case_dir")
read -r lanes first <<< "$(python3 -c 'import json, sys; c = json.load(open(sys.argv[1])); print(c["L"], c["compare"]["first_frame"])' "$case_dir/case.json")"

# A short run compares 16 frames unless told otherwise
[ -n "$frames" ] || frames=$((first + 15))

# Build
out=build/tb/icarus/$name
[ "$rtl_dir" = rtl ] || out=$out-$(printf '%s' "$rtl_dir" | sha256sum | cut -c1-8)
mkdir -p "$out"
mapfile -t rtl < <(rtl_files)
if ! iverilog -g2012 -DFOUR_STATE -s tb_top -P tb_top.L="$lanes" -o "$out/tb_top.vvp" \
        tb/models/*.sv tb/unit/sram/sram_model.sv tb/top/tb_top.sv "${rtl[@]}" > "$out/build.log" 2>&1; then
    grep -v 'constant selects in always_' "$out/build.log" | head -40 >&2
    echo "run_icarus.sh: Icarus build failed, see $out/build.log" >&2
    exit 1
fi

# A listed module that the top level never instantiates means a stale list.
unused=$(comm -23 <(sed -nE 's/^[[:space:]]*module[[:space:]]+([A-Za-z_][A-Za-z0-9_$]*).*/\1/p' "${rtl[@]}" | sort -u) \
                  <(sed -nE 's/.*\.scope module, "[^"]*" "([^"]*)".*/\1/p' "$out/tb_top.vvp" | sort -u))
if [ -n "$unused" ]; then
    echo "run_icarus.sh: flow/rtl_files.f lists modules that javelina_top does not use:" $unused >&2
    exit 1
fi

# Run
# The clock monitors hold both ADC domains in reset for their 1 ms gate, so a
# window run starts the case without the pre-roll and compares no frames.
python3 tb/tools/case_to_cmd.py "$case_dir" "$out/case.cmd"
if [ -n "$window" ]; then
    plusargs=(+preroll_us=0 "+window_us=$window" "${plusargs[@]}")
else
    plusargs=("+last_frame=$frames" +expect_delay=533 "${plusargs[@]}")
fi
start=$SECONDS
set +e
vvp -n "$out/tb_top.vvp" "+case=$case_dir" "+commands=$out/case.cmd" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
set -e
grep -E '^(ERROR|FATAL|INFO|PASS|WARNING)|passed, .* failed' "$out/sim.log" | head -60 || true

# Icarus reports a missing memory file and carries on with X
if grep -qE '^(ERROR|WARNING): ' "$out/sim.log"; then
    echo "run_icarus.sh: Icarus reported errors, see $out/sim.log"
    status=1
fi
if [ -z "$window" ] && ! grep -qE '^[0-9]+ passed, 0 failed$' "$out/sim.log"; then
    status=1
fi
if [ $status -ne 0 ] || ! grep -q "^PASS    case $name\$" "$out/sim.log"; then
    echo "run_icarus.sh: case $name FAILED after $((SECONDS - start)) s, log in $out/sim.log"
    exit 1
fi
echo "run_icarus.sh: case $name passed in $((SECONDS - start)) s, no unknown control output after reset"
