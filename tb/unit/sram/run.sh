#!/usr/bin/env bash
# ============================================================================
# run.sh   SRAM subsystem unit test with planted faults
# ============================================================================
set -euo pipefail

design_only=0
case "${1:-}" in
    "")            ;;
    --design-only) design_only=1 ;;
    *)             echo "usage: $0 [--design-only]" >&2; exit 2 ;;
esac

# P=12 plays the comb loop of that period in place of P = 8, in its own folder
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/sram}/unit
period=()
if [ -n "${P:-}" ]; then
    case $P in
        8|9|10|11|12|13) ;;
        *) echo "run.sh: P must be 8 to 13" >&2; exit 2 ;;
    esac
    work=${work}_p$P
    period=(-P "tb_sram.P=$P")
fi
mkdir -p "$work"
cd "$work"

models="$root/tb/models/ecp5_ddr.sv $root/tb/models/ecp5_delay.sv"
lib="$root/rtl/lib/cdc_sync.sv $root/rtl/lib/cdc_pulse.sv $root/rtl/lib/cdc_fifo.sv"
bench="$here/tb_sram.sv $here/sram_model.sv $root/rtl/host/host_bridge.sv"

simulate() {
    local name=$1 plusargs=$2; shift 2
    mkdir -p "$name"
    iverilog -g2012 "${period[@]}" -o "$name/tb_sram.vvp" -s tb_sram $bench $models $lib "$@" \
        2> "$name/compile.log" || { cat "$name/compile.log"; return 3; }
    (cd "$name" && vvp -n tb_sram.vvp $plusargs > sim.log 2>&1) || true
    grep -q "^PASS tb_sram" "$name/sim.log"
}

status=0
echo "--- design"
outcome=0
simulate design "" "$root"/rtl/sram/*.sv || outcome=$?
case $outcome in
    0) grep -E "^(rate|peak|play-out|ring|window|capture|DAC)" design/sim.log ;;
    3) echo "run.sh: build failed"; exit 3 ;;
    *) grep FAIL design/sim.log | head -20 || true; status=1 ;;
esac

if [ "$design_only" = 1 ]; then
    [ "$status" -eq 0 ] && echo "PASS sram unit test" || echo "FAIL sram unit test"
    exit "$status"
fi

echo "--- bad input"
if simulate bad_image "+bad_image" "$root"/rtl/sram/*.sv; then
    echo "FAIL corrupted comb image was not caught"
    status=1
else
    echo "bad_image caught: $(grep -m1 FAIL bad_image/sim.log)"
fi

# Each planted fault must make the testbench fail.
mkdir -p planted
sed "s/localparam logic \[3:0\] CAPTURE_SLOT = 4'd10;/localparam logic [3:0] CAPTURE_SLOT = 4'd9;/" \
    "$root/rtl/sram/sram_ctrl.sv" > planted/one_idle_cycle.sv
sed "s/parameter int START_DELAY = 95/parameter int START_DELAY = 96/" \
    "$root/rtl/sram/sram_subsystem.sv" > planted/start_delay.sv
sed "s/assign ring_base       = confine ? CONFINED_BASE : FULL_BASE;/assign ring_base       = FULL_BASE;/" \
    "$root/rtl/sram/capture_ring.sv" > planted/ring_not_moved.sv
sed "s/assign capture_address = move ? ring_base : ring_pointer;/assign capture_address = ring_pointer;/" \
    "$root/rtl/sram/capture_ring.sv" > planted/grant_at_old_pointer.sv
sed "s/assign select_locked = bus_wr \&\& capture_enable;/assign select_locked = 1'b0;/" \
    "$root/rtl/sram/sram_regs.sv" > planted/select_unlocked.sv
sed "s/if (!enable_last) frame_active = 1'b0;//" \
    "$root/rtl/sram/capture_ring.sv" > planted/frame_after_stop.sv

plant() {
    local name=$1 planted=$2 original=$3
    if cmp -s "$planted" "$root/rtl/sram/$original"; then
        echo "FAIL plant $name did not change $original"
        status=1
        return
    fi
    local sources=()
    for file in "$root"/rtl/sram/*.sv; do
        [ "$(basename "$file")" = "$original" ] && sources+=("$planted") || sources+=("$file")
    done
    if simulate "$name" "" "${sources[@]}"; then
        echo "FAIL plant $name was not caught"
        status=1
    else
        echo "plant $name caught: $(grep -m1 FAIL "$name/sim.log")"
    fi
}

echo "--- planted faults"
plant one_idle_cycle        planted/one_idle_cycle.sv        sram_ctrl.sv
plant start_delay           planted/start_delay.sv           sram_subsystem.sv
plant ring_not_moved        planted/ring_not_moved.sv        capture_ring.sv
plant grant_at_old_pointer  planted/grant_at_old_pointer.sv  capture_ring.sv
plant select_unlocked       planted/select_unlocked.sv       sram_regs.sv
plant frame_after_stop      planted/frame_after_stop.sv      capture_ring.sv

[ "$status" -eq 0 ] && echo "PASS sram unit test" || echo "FAIL sram unit test"
exit "$status"
