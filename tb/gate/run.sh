#!/usr/bin/env bash
# ============================================================================
# run.sh   top-level testbench on the synthesized netlist
# ============================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
    echo "usage: tb/gate/run.sh CASE_DIR [--last-frame N] [--expect-delay N] [--timeout-us T]" >&2
    echo "                              [--rtl-frames FILE] [+plusarg ...]" >&2
    exit 2
}

[ $# -ge 1 ] || usage
case_dir=$(realpath -m "$1")
shift
expect_delay=533
rtl_frames=""
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --last-frame)   plusargs+=("+last_frame=$2"); shift ;;
        --expect-delay) expect_delay=$2; shift ;;
        --timeout-us)   plusargs+=("+timeout_us=$2"); shift ;;
        --rtl-frames)   rtl_frames=$(realpath -m "$2"); shift ;;
        +*)             plusargs+=("$1") ;;
        *)              usage ;;
    esac
    shift
done
cd "$root"

for tool in make yosys yosys-config verilator python3 sha256sum flock; do
    command -v "$tool" >/dev/null || { echo "gate run.sh: $tool is missing" >&2; exit 1; }
done
for file in case.json adc0.hex adc1.hex frames.hex; do
    [ -f "$case_dir/$file" ] || { echo "gate run.sh: $case_dir/$file is missing" >&2; exit 1; }
done
if [ -n "$rtl_frames" ] && [ ! -s "$rtl_frames" ]; then
    echo "gate run.sh: RTL frames $rtl_frames are missing or empty" >&2
    exit 1
fi
name=$(basename "$case_dir")
lanes=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["L"])' "$case_dir/case.json")

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The synth target's own JSON is written out as Verilog, so the netlist
# simulated here is exactly the one that is packed and placed. Parallel
# runs share the netlist and the model, so they are made under a lock.
out=build/gate/L$lanes
mkdir -p "$out"
exec 9> "$out.lock"
flock 9
make -s synth L="$lanes" BUILD=build
json=build/synth/L$lanes/javelina_top.json
netlist=$out/javelina_top.v
if [ ! -s "$netlist" ] || [ "$json" -nt "$netlist" ]; then
    yosys -q -l "$out/write.log" -p "read_json $json; write_verilog -noattr $netlist.partial"
    mv "$netlist.partial" "$netlist"
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Every cell type and every block RAM and multiplier setting of the netlist
# must have a model, and the block RAM model must match its reference, before
# the long build starts.
python3 tb/gate/check_cells.py "$json" javelina_top
bash tb/gate/run_cells.sh

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# LUT4, CCU2C, PFUMX, L6MUX21, TRELLIS_FF and TRELLIS_DPR16X4 come from the
# two files that cells_sim.v includes, because cells_sim.v itself declares
# DP16KD as an empty black box. ecp5_io.sv is left out, since the netlist has
# no I/O buffers and common_sim.vh has its own TRELLIS_IO.
cells=$(yosys-config --datdir)
sources=("$cells/ecp5/common_sim.vh" "$cells/ecp5/ccu2c_sim.vh" "$cells/simcells.v"
         tb/gate/ecp5_gate_cells.sv tb/models/ecp5_clocks.sv tb/models/ecp5_ddr.sv tb/models/ecp5_delay.sv
         tb/unit/sram/sram_model.sv tb/top/tb_top.sv "$netlist")
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "gate run.sh: $file is missing" >&2; exit 1; }
done

flags=(--binary --timing -O2 --top-module tb_top -GL="$lanes" +define+GATE_LEVEL +define+NO_INCLUDES
       -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN
       --output-split 20000 -j "${GATE_JOBS:-3}")

# ----------------------------------------------------------------------------
# Build, only when an input changed
# ----------------------------------------------------------------------------
obj=$out/obj
digest=$( { verilator --version; printf '%s\n' "${flags[@]}" "${sources[@]}"; cat "${sources[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -x "$obj/tb_top" ] && [ "$(cat "$obj/inputs.sha256" 2>/dev/null)" = "$digest" ]; then
    echo "gate run.sh: model in $obj is up to date"
else
    echo "gate run.sh: building $obj"
    rm -rf "$obj"
    mkdir -p "$obj"
    start=$SECONDS
    if ! verilator "${flags[@]}" -Mdir "$obj" -o tb_top "${sources[@]}" > "$obj/build.log" 2>&1; then
        grep -E '^%Error' "$obj/build.log" | head -40 >&2
        echo "gate run.sh: Verilator build failed, see $obj/build.log" >&2
        exit 1
    fi
    echo "$digest" > "$obj/inputs.sha256"
    echo "gate run.sh: built in $((SECONDS - start)) s"
fi
flock -u 9

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
run=$out/run/$name
mkdir -p "$run"
python3 tb/tools/case_to_cmd.py "$case_dir" "$run/case.cmd"
rm -f "$run/received.hex"

# Pin-to-link delay in samples, derived in doc/units/testbench.rst
plusargs+=("+expect_delay=$expect_delay" "+dump=$run/received.hex")

start=$SECONDS
set +e
"$obj/tb_top" "+case=$case_dir" "+commands=$run/case.cmd" "${plusargs[@]}" > "$run/sim.log" 2>&1
status=$?
set -e
echo "gate run.sh: simulated in $((SECONDS - start)) s"
grep -E '^(ERROR|FATAL|INFO|PASS|FAIL)|passed, .* failed' "$run/sim.log" | head -60 || true

if [ $status -ne 0 ] || ! grep -qE '^[1-9][0-9]* passed, 0 failed$' "$run/sim.log" ||
   ! grep -q "^PASS    case $name\$" "$run/sim.log" || grep -q '^FAIL' "$run/sim.log"; then
    echo "gate run.sh: case $name FAILED on the netlist (exit $status), log in $run/sim.log"
    exit 1
fi
echo "gate run.sh: case $name passed on the netlist"

# ----------------------------------------------------------------------------
# Frames against the RTL run
# ----------------------------------------------------------------------------
if [ -n "$rtl_frames" ]; then
    if ! python3 tb/gate/compare_frames.py "$case_dir" "$rtl_frames" "$run/received.hex"; then
        echo "gate run.sh: case $name on the netlist differs from the RTL run $rtl_frames"
        exit 1
    fi
    echo "gate run.sh: case $name gives the frames of the RTL run"
fi
