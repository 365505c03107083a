#!/usr/bin/env bash
# ============================================================================
# timing.sh   capture and alignment placed and routed on their pins
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/capture}/timing
mkdir -p "$work"
cd "$work"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
lib="$root/rtl/lib/cdc_sync.sv $root/rtl/lib/cdc_pulse.sv $root/rtl/lib/cdc_fifo.sv $root/rtl/lib/reset_copies.sv"
capture=$root/rtl/capture

# --- synthesis
yosys -q -l capture_synth.log -p "read_slang -D SYNTHESIS -v $cells $lib $capture/ddr_input.sv \
        $capture/adc_capture.sv $capture/align_ctrl.sv $here/capture_timing_top.sv --top capture_timing_top;
    synth_ecp5 -nowidelut -top capture_timing_top -json capture.json; tee -q -o capture.stat stat"
bash "$root/tools/check_synth_log.sh" capture_synth.log || exit 1

# --- place and route, up to PARALLEL runs side by side
# The pad cells take their pins from the project constraints. The dsp clock
# goes on the reference pin, and the scan and reset ports on free pins.
grep -E '^(LOCATE|IOBUF).*"(adc0_|dsp_strobe_p)' "$root/flow/javelina.lpf" > capture.lpf
cat >> capture.lpf <<'LPF'
LOCATE COMP "clk_dsp" SITE "A2";
IOBUF  PORT "clk_dsp" IO_TYPE=LVCMOS33;
FREQUENCY PORT "adc0_clk_p" 133 MHZ;
FREQUENCY PORT "clk_dsp"    133 MHZ;
LPF

grades=${GRADES:-8 7}
seeds=${SEEDS:-1 2 3}
parallel=${PARALLEL:-4}
for grade in $grades; do
    for seed in $seeds; do
        while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
        nextpnr-ecp5 --85k --package CABGA554 --speed $grade --placer static --threads 1 --seed $seed \
            --json capture.json --lpf capture.lpf --lpf-allow-unconstrained \
            > capture_pnr_g${grade}_s$seed.log 2>&1 &
    done
done
wait || true

# --- figures against targets, the last report of each clock counts
# Grade 8 must meet every target, other grades are reported.
GRADES="$grades" SEEDS="$seeds" python3 - <<'PY'
import os, re, sys
runs = [(f"capture_pnr_g{grade}_s{seed}.log", clock)
        for grade in os.environ["GRADES"].split() for seed in os.environ["SEEDS"].split()
        for clock in ["adc0_clk_p", "clk_dsp"]]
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
    print(f"{verdict} {log:25s} {clock:10s} {figures[-1]:7.2f} MHz (target 133)")
sys.exit(status)
PY
