#!/usr/bin/env bash
# ============================================================================
# timing.sh   host units placed and routed alone
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/link-host}/host_timing
mkdir -p "$work"
cd "$work"
lib="$root/rtl/lib/cdc_sync.sv $root/rtl/lib/reset_sync.sv"
host=$root/rtl/host

# --- synthesis
yosys -q -l qspi_synth.log -p "read_slang $lib $host/qspi_slave.sv $here/qspi_timing_top.sv --top qspi_timing_top;
    synth_ecp5 -nowidelut -top qspi_timing_top -json qspi_slave.json"
# host_regs alone stops yosys-abc 0.69 on an assertion in its last step,
# &mfs (Abc_LitIsCompl: Lit >= 0), and a netlist mapped before that step
# would be written anyway. Its LUT mapping runs the default abc9 script
# without &mfs, so that the log is clean; the whole design maps with the
# default script. read_slang ignores an unknown -G, so the lane parameter is
# checked by name.
lanes=${LANES:-26}
grep -q "parameter int LANES " "$host/host_regs.sv" || { echo "host_regs: no parameter LANES"; exit 1; }
yosys -q -l regs_synth.log -p "read_slang $lib $host/host_bridge.sv $host/host_regs.sv -G LANES=$lanes --top host_regs;
    scratchpad -set abc9.script $here/abc9_nomfs.abc;
    synth_ecp5 -nowidelut -top host_regs -json host_regs.json"
yosys -q -l comb_synth.log -p "read_slang $lib $host/host_bridge.sv $host/comb_regs.sv --top comb_regs;
    synth_ecp5 -nowidelut -top comb_regs -json comb_regs.json"
bash "$root/tools/check_synth_log.sh" qspi_synth.log regs_synth.log comb_synth.log || exit 1

# --- place and route, up to PARALLEL runs side by side
# The QSPI data registers sit in the I/O cells, which are packed only on
# constrained pins, so the slave runs in its harness on the project's pins.
grep -E '^(LOCATE|IOBUF).*"qspi_' "$root/flow/javelina.lpf" > qspi_slave.lpf
cat >> qspi_slave.lpf <<'LPF'
FREQUENCY PORT "qspi_sck" 67 MHZ;
FREQUENCY PORT "clk_dsp"  133 MHZ;
LPF

grades=${GRADES:-8 7}
seeds=${SEEDS:-1 2 3}
parallel=${PARALLEL:-4}
for grade in $grades; do
    for seed in $seeds; do
        for run in "qspi_slave qspi 67" "host_regs regs 133" "comb_regs comb 120"; do
            read -r unit log freq <<< "$run"
            while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
            if [ $unit = qspi_slave ]; then
                nextpnr-ecp5 --85k --package CABGA554 --speed $grade --placer static --threads 1 --seed $seed \
                    --json $unit.json --lpf qspi_slave.lpf --lpf-allow-unconstrained > ${log}_pnr_g${grade}_s$seed.log 2>&1 &
            else
                nextpnr-ecp5 --85k --package CABGA554 --speed $grade --out-of-context --placer static --threads 1 \
                    --json $unit.json --freq $freq --seed $seed > ${log}_pnr_g${grade}_s$seed.log 2>&1 &
            fi
        done
    done
done
wait || true

# --- figures against targets, the last report of each clock counts
# Grade 8 must meet every target, other grades are reported.
echo "host_regs LANES = $lanes"
GRADES="$grades" SEEDS="$seeds" python3 - <<'PY'
import os, re, sys
runs = [(f"{log}_pnr_g{grade}_s{seed}.log", clock, target)
        for grade in os.environ["GRADES"].split() for seed in os.environ["SEEDS"].split()
        for log, clock, target in [("qspi", "qspi_sck", 67.0), ("regs", "clk", 133.0),
                                   ("comb", "clk", 120.0)]]
status = 0
for log, clock, target in runs:
    text = open(log).read()
    found = re.findall(r"Max frequency for clock +'([^']*)': ([0-9.]+) MHz", text)
    figures = [float(f) for name, f in found if clock in name.split("$")]
    if not figures:
        print(f"FAIL {log} {clock}: no figure")
        status = 1
        continue
    verdict = "PASS" if figures[-1] >= target else "FAIL"
    status |= verdict == "FAIL" and "_g8_" in log
    print(f"{verdict} {log:19s} {clock:9s} {figures[-1]:7.2f} MHz (target {target:.0f})")
sys.exit(status)
PY
