#!/usr/bin/env bash
# ============================================================================
# timing.sh   SRAM units placed and routed alone, grade 8
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/sram}/timing
mkdir -p "$work"
cd "$work"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
lib="$root/rtl/lib/cdc_sync.sv $root/rtl/lib/cdc_pulse.sv $root/rtl/lib/cdc_fifo.sv"
sram=$root/rtl/sram

# --- synthesis
yosys -q -l subsystem_synth.log -p "read_slang -D SYNTHESIS -v $cells $lib $sram/*.sv --top sram_subsystem;
    synth_ecp5 -top sram_subsystem -json sram_subsystem.json; tee -q -o sram_subsystem.stat stat"
for unit in sram_regs capture_ring snapshot; do
    yosys -q -l ${unit}_synth.log -p "read_slang $lib $sram/$unit.sv --top $unit;
        synth_ecp5 -top $unit -json $unit.json"
done

# --- place and route, logic units alone
for unit in sram_regs capture_ring snapshot; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --threads 1 \
        --json $unit.json --freq 133 > ${unit}_pnr.log 2>&1 || true
done

# The pad cells need their own pins from the project constraints. The
# internal ports of the subsystem go on free pins.
grep -E '"(sram_|dac_)' "$root/flow/javelina.lpf" > sram_subsystem.lpf
cat >> sram_subsystem.lpf <<'LPF'
FREQUENCY PORT "clk_sram" 133 MHZ;
FREQUENCY PORT "clk_dsp"  133 MHZ;
LPF
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --threads 1 \
    --json sram_subsystem.json --lpf sram_subsystem.lpf --lpf-allow-unconstrained \
    > subsystem_pnr.log 2>&1 || true

# --- figures against targets, the last report of each clock counts
python3 - <<'PY'
import re, sys
runs = [("sram_regs_pnr.log", "clk"), ("capture_ring_pnr.log", "clk"),
        ("capture_ring_pnr.log", "clk_dsp"), ("snapshot_pnr.log", "clk"),
        ("snapshot_pnr.log", "clk_dsp"), ("subsystem_pnr.log", "clk_sram"),
        ("subsystem_pnr.log", "clk_dsp")]
status = 0
for log, clock in runs:
    text = open(log).read()
    found = re.findall(r"Max frequency for clock +'([^']*)': ([0-9.]+) MHz", text)
    figures = [float(f) for name, f in found if clock in name.split("$")]
    if not figures:
        print(f"FAIL {log} {clock}: no figure")
        status = 1
        continue
    verdict = "PASS" if figures[-1] >= 133.0 else "FAIL"
    status |= verdict == "FAIL"
    print(f"{verdict} {log:21s} {clock:9s} {figures[-1]:7.1f} MHz (target 133)")
sys.exit(status)
PY
