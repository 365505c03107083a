#!/usr/bin/env bash
# ============================================================================
# timing.sh   link units placed and routed alone
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/link-host}/link_timing
mkdir -p "$work"
cd "$work"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
lib=("$root/rtl/lib/cdc_sync.sv" "$root/rtl/lib/reset_sync.sv")

# --- synthesis
# read_slang ignores an unknown -G, so the lane parameter is checked by name.
lanes=${LANES:-26}
grep -q "parameter int LANES " "$root/rtl/link/link_framer.sv" || { echo "link_framer: no parameter LANES"; exit 1; }
yosys -q -l framer_synth.log -p "read_slang ${lib[*]} $root/rtl/link/link_framer.sv -G LANES=$lanes --top link_framer;
    synth_ecp5 -nowidelut -top link_framer -json link_framer.json"
yosys -q -l pps_synth.log -p "read_slang ${lib[*]} $root/rtl/link/pps_timer.sv --top pps_timer;
    synth_ecp5 -nowidelut -top pps_timer -json pps_timer.json"
yosys -q -l tx_synth.log -p "read_slang ${lib[*]} $cells $root/rtl/link/link_tx.sv --top link_tx;
    synth_ecp5 -nowidelut -top link_tx -json link_tx.json"
bash "$root/tools/check_synth_log.sh" framer_synth.log pps_synth.log tx_synth.log || exit 1

# --- place and route, up to PARALLEL runs side by side
grades=${GRADES:-8 7}
seeds=${SEEDS:-1 2 3}
parallel=${PARALLEL:-4}

# I/O cells are packed only on constrained pins, so link_tx runs as a top
# level with its ten pairs on bank 6.
cat > link_tx.lpf <<'LPF'
LOCATE COMP "clk_edge"     SITE "H2";
LOCATE COMP "clk_dsp"      SITE "K2";
LOCATE COMP "link_data[0]" SITE "L2";
LOCATE COMP "link_data[1]" SITE "N1";
LOCATE COMP "link_data[2]" SITE "P4";
LOCATE COMP "link_data[3]" SITE "R4";
LOCATE COMP "link_data[4]" SITE "V4";
LOCATE COMP "link_data[5]" SITE "W4";
LOCATE COMP "link_data[6]" SITE "T3";
LOCATE COMP "link_data[7]" SITE "P2";
LOCATE COMP "link_frame"   SITE "V1";
LOCATE COMP "link_clk"     SITE "V3";
IOBUF  PORT "link_data[0]" IO_TYPE=LVDS;
IOBUF  PORT "link_data[1]" IO_TYPE=LVDS;
IOBUF  PORT "link_data[2]" IO_TYPE=LVDS;
IOBUF  PORT "link_data[3]" IO_TYPE=LVDS;
IOBUF  PORT "link_data[4]" IO_TYPE=LVDS;
IOBUF  PORT "link_data[5]" IO_TYPE=LVDS;
IOBUF  PORT "link_data[6]" IO_TYPE=LVDS;
IOBUF  PORT "link_data[7]" IO_TYPE=LVDS;
IOBUF  PORT "link_frame"   IO_TYPE=LVDS;
IOBUF  PORT "link_clk"     IO_TYPE=LVDS;
FREQUENCY PORT "clk_edge" 267 MHZ;
FREQUENCY PORT "clk_dsp"  133 MHZ;
LPF

for grade in $grades; do
    for seed in $seeds; do
        for unit in link_framer pps_timer link_tx; do
            while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
            log=${unit}_pnr_g${grade}_s$seed.log
            if [ $unit = link_tx ]; then
                nextpnr-ecp5 --85k --package CABGA554 --speed $grade --placer static --threads 1 --seed $seed \
                    --json link_tx.json --lpf link_tx.lpf --lpf-allow-unconstrained > $log 2>&1 &
            else
                nextpnr-ecp5 --85k --package CABGA554 --speed $grade --out-of-context --placer static --threads 1 \
                    --seed $seed --json $unit.json --freq 133 > $log 2>&1 &
            fi
        done
    done
done
wait || true

# --- figures against targets, the last report of each clock counts
# Grade 8 must meet every target, other grades are reported.
echo "link_framer LANES = $lanes"
GRADES="$grades" SEEDS="$seeds" python3 - <<'PY'
import os, re, sys
runs = [(f"{log}_pnr_g{grade}_s{seed}.log", clock, target)
        for grade in os.environ["GRADES"].split() for seed in os.environ["SEEDS"].split()
        for log, clock, target in [("link_framer", "clk", 133.0), ("pps_timer", "clk", 133.0),
                                   ("link_tx", "sclk", 133.0), ("link_tx", "clk_edge", 267.0),
                                   ("link_tx", "clk_dsp", 133.0)]]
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
    print(f"{verdict} {log:25s} {clock:9s} {figures[-1]:7.2f} MHz (target {target:.0f})")
sys.exit(status)
PY
