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
yosys -q -l subsystem_synth.log -p "read_slang -D SYNTHESIS -v $cells $lib $root/rtl/lib/reset_copies.sv $sram/*.sv \
        $here/sram_timing_top.sv --top sram_timing_top;
    synth_ecp5 -nowidelut -top sram_timing_top -json sram_subsystem.json; tee -q -o sram_subsystem.stat stat"
for unit in sram_regs capture_ring snapshot; do
    yosys -q -l ${unit}_synth.log -p "read_slang $lib $sram/$unit.sv --top $unit;
        synth_ecp5 -nowidelut -top $unit -json $unit.json"
done
bash "$root/tools/check_synth_log.sh" subsystem_synth.log sram_regs_synth.log capture_ring_synth.log snapshot_synth.log \
    || exit 1

# --- place and route, logic units alone, up to PARALLEL runs side by side
seeds=${SEEDS:-1 2 3}
parallel=${PARALLEL:-4}
for seed in $seeds; do
    for unit in sram_regs capture_ring snapshot; do
        while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
        nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --threads 1 \
            --seed $seed --json $unit.json --freq 133 > ${unit}_pnr_s$seed.log 2>&1 &
    done
done

# The pad cells need their own pins from the project constraints. The
# internal ports of the subsystem are registered in sram_timing_top and go
# on free pins.
grep -E '"(sram_|dac_)' "$root/flow/javelina.lpf" > sram_subsystem.lpf
cat >> sram_subsystem.lpf <<'LPF'
FREQUENCY PORT "clk_sram" 133 MHZ;
FREQUENCY PORT "clk_dsp"  133 MHZ;
LPF
for seed in $seeds; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --threads 1 --seed $seed \
        --json sram_subsystem.json --lpf sram_subsystem.lpf --lpf-allow-unconstrained \
        > subsystem_pnr_s$seed.log 2>&1 &
done
wait || true

# --- figures against targets, the last report of each clock counts
SEEDS="$seeds" python3 - <<'PY'
import os, re, sys
runs = [(f"{log}_pnr_s{seed}.log", clock) for seed in os.environ["SEEDS"].split()
        for log, clock in [("sram_regs", "clk"), ("capture_ring", "clk"), ("capture_ring", "clk_dsp"),
                           ("snapshot", "clk"), ("snapshot", "clk_dsp"), ("subsystem", "clk_sram"),
                           ("subsystem", "clk_dsp")]]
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
    print(f"{verdict} {log:24s} {clock:9s} {figures[-1]:7.1f} MHz (target 133)")
sys.exit(status)
PY
