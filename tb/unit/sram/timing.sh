#!/usr/bin/env bash
# ============================================================================
# timing.sh   SRAM units placed and routed alone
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
# read_slang ignores an unknown -G, so the lane parameters are checked by name.
lanes=${LANES:-26}
grep -q "parameter int L " "$here/sram_timing_top.sv" || { echo "sram_timing_top: no parameter L"; exit 1; }
grep -q "parameter int L " "$sram/capture_ring.sv" || { echo "capture_ring: no parameter L"; exit 1; }
yosys -q -l subsystem_synth.log -p "read_slang -D SYNTHESIS -v $cells $lib $root/rtl/lib/reset_copies.sv $sram/*.sv \
        $here/sram_timing_top.sv -G L=$lanes --top sram_timing_top;
    synth_ecp5 -nowidelut -top sram_timing_top -json sram_subsystem.json; tee -q -o sram_subsystem.stat stat"
for unit in sram_regs capture_ring snapshot; do
    overrides=""
    [ $unit = capture_ring ] && overrides="-G L=$lanes"
    yosys -q -l ${unit}_synth.log -p "read_slang $lib $sram/$unit.sv $overrides --top $unit;
        synth_ecp5 -nowidelut -top $unit -json $unit.json"
done
bash "$root/tools/check_synth_log.sh" subsystem_synth.log sram_regs_synth.log capture_ring_synth.log snapshot_synth.log \
    || exit 1

# --- place and route, logic units alone, up to PARALLEL runs side by side
grades=${GRADES:-8 7}
seeds=${SEEDS:-1 2 3}
parallel=${PARALLEL:-4}
for grade in $grades; do
    for seed in $seeds; do
        for unit in sram_regs capture_ring snapshot; do
            while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
            nextpnr-ecp5 --85k --package CABGA554 --speed $grade --out-of-context --placer static --threads 1 \
                --seed $seed --json $unit.json --freq 133 > ${unit}_pnr_g${grade}_s$seed.log 2>&1 &
        done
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
for grade in $grades; do
    for seed in $seeds; do
        while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
        nextpnr-ecp5 --85k --package CABGA554 --speed $grade --placer static --threads 1 --seed $seed \
            --json sram_subsystem.json --lpf sram_subsystem.lpf --lpf-allow-unconstrained \
            > subsystem_pnr_g${grade}_s$seed.log 2>&1 &
    done
done
wait || true

# --- figures against targets, the last report of each clock counts
# Grade 8 must meet every target, other grades are reported.
echo "capture_ring and subsystem L = $lanes"
GRADES="$grades" SEEDS="$seeds" python3 - <<'PY'
import os, re, sys
runs = [(f"{log}_pnr_g{grade}_s{seed}.log", clock)
        for grade in os.environ["GRADES"].split() for seed in os.environ["SEEDS"].split()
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
    status |= verdict == "FAIL" and "_g8_" in log
    print(f"{verdict} {log:27s} {clock:9s} {figures[-1]:7.2f} MHz (target 133)")
sys.exit(status)
PY
