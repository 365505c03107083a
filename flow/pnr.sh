#!/usr/bin/env bash
# ============================================================================
# pnr.sh   place, route and pack one seed of the full design
# ============================================================================
set -euo pipefail

netlist=$1
out=$2
grade=$3
seed=$4
mkdir -p "$out"

# Constraints of the image
# The grade-7 image runs the comb clock at 80 MHz and the grade-8 image at
# 90 MHz. The netlist must carry the PLL C setting of the same clock, and
# only the clk_comb line of the committed constraints changes.
case $grade in
    7) comb_mhz=80 ;;
    8) comb_mhz=90 ;;
    *) echo "pnr: grade $grade has no image"; exit 1 ;;
esac
pll_mhz=$(grep -o '"FREQUENCY_PIN_CLKOP": "[0-9]*"' "$netlist" | grep -v '"100"' | grep -o '[0-9]*' | sort -u)
if [ "$pll_mhz" != "$comb_mhz" ]; then
    echo "pnr: $netlist has PLL C at '${pll_mhz:-none}' MHz, grade $grade needs $comb_mhz"
    exit 1
fi
lpf=$out/javelina.lpf
sed -E "s/^(FREQUENCY NET  \"clk_comb\" +)[0-9.]+ MHz;/\1$comb_mhz.0 MHz;/" flow/javelina.lpf > "$lpf"
changed=$(diff flow/javelina.lpf "$lpf" | grep -c '^>' || true)
line=$(grep -c "^FREQUENCY NET  \"clk_comb\" *$comb_mhz.0 MHz;\$" "$lpf" || true)
if [ "$line" != 1 ] || [ "$changed" -gt 1 ]; then
    echo "pnr: the clk_comb FREQUENCY line of flow/javelina.lpf was not found once"
    exit 1
fi

# Place and route
# A run that has not finished in 60 minutes fails (PNR_TIMEOUT, in
# seconds, sets another limit). The static placer's refinement has been
# seen to stall on one seed, and router2 to diverge on some grade-7 seeds,
# with the overuse rising again after 100 to 300 iterations; a routed run
# takes 15 to 35 minutes on a quiet machine. Timing-driven rip-up
# (--tmg-ripup) reroutes the arcs that fail their slack, which removes the
# single detours that the grade-7 dsp misses come from. It stops once
# router2's own estimate has no failing arc, so a run that still misses
# ends as well.
# The QSPI enable register and its inverters are moved beside their pins
# before routing (flow/enable_place.py), because nextpnr does not time them.
# PLACER selects the placer (static unless set); PLACER_OPTS adds placer
# settings, for the placement comparisons of runs/pnr.
status=0
timeout "${PNR_TIMEOUT:-3600}" nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" \
    --json "$netlist" --lpf "$lpf" \
    --pre-place flow/floorplan.py --pre-route flow/unit_extent.py --pre-route flow/enable_place.py \
    --post-route flow/check_dsp_clocks.py \
    --placer "${PLACER:-static}" ${PLACER_OPTS:-} --router router2 --tmg-ripup --seed "$seed" \
    --router2-heatmap "$out/congestion" \
    --report "$out/report.json" --detailed-timing-report \
    --textcfg "$out/javelina.config" \
    --placed-svg "$out/placement.svg" \
    --sdf "$out/javelina.sdf" \
    -l "$out/nextpnr.log" || status=$?

# Figures, also for a failed run
python3 tools/setup_paths.py "$out/javelina.sdf" "$lpf" --netlist "$netlist" --detail 2 \
    > "$out/setup.txt" || status=1
python3 tools/timing_summary.py --lpf "$lpf" --setup "$out/setup.txt" \
    "$out/nextpnr.log" "$out/report.json" flow/crossings.tsv > "$out/summary.txt" || status=1
python3 tools/hold_check.py "$out/javelina.sdf" > "$out/hold.txt" || status=1
# QSPI pin paths, held to the limits of the timing budget, section 8
python3 tools/pin_paths.py "$out/javelina.sdf" "$lpf" --io-register '^qspi_io' \
    --limit '^qspi_io:in:0.050' --limit '^qspi_io:out:0.100' \
    --limit '^qspi_io:enable:5.000' --limit '^qspi_cs_n:in:7.000' > "$out/pins.txt" || status=1
cat "$out/summary.txt" "$out/hold.txt" "$out/pins.txt"
grep -E "^== |^ +[0-9]+ +-" "$out/setup.txt" | head -40 || true

# Bitstream, also for a run that misses timing, so that packing is checked
if [ -s "$out/javelina.config" ]; then
    ecppack --compress "$out/javelina.config" "$out/javelina.bit" || status=1
else
    echo "pnr: no routed configuration to pack"
    status=1
fi
[ "$status" -eq 0 ] || { echo "pnr: nextpnr, timing or packing failed (status $status)"; exit "$status"; }
