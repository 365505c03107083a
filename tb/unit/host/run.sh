#!/usr/bin/env bash
# ============================================================================
# run.sh   host port unit test with planted faults
# ============================================================================
set -euo pipefail

design_only=0
case "${1:-}" in
    "")            ;;
    --design-only) design_only=1 ;;
    *)             echo "usage: $0 [--design-only]" >&2; exit 2 ;;
esac

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/link-host}/host
mkdir -p "$work"
cd "$work"

simulate() {
    local name=$1; shift
    mkdir -p "$name"
    iverilog -g2012 -o "$name/tb_host.vvp" -s tb_host "$here/tb_host.sv" "$root"/rtl/lib/*.sv "$@" \
        2> "$name/compile.log" || { cat "$name/compile.log"; return 2; }
    (cd "$name" && vvp -n tb_host.vvp > sim.log) || true
    grep -q "^PASS tb_host" "$name/sim.log"
}

status=0
echo "--- design"
if simulate design "$root"/rtl/host/*.sv; then
    tail -n 3 design/sim.log
else
    grep FAIL design/sim.log | head -20
    status=1
fi

if [ "$design_only" = 1 ]; then
    [ "$status" -eq 0 ] && echo "PASS host unit test" || echo "FAIL host unit test"
    exit "$status"
fi

# Each planted fault must make the testbench fail.
mkdir -p planted
sed 's/    assign held_reset        = arst_host;/    always_ff @(posedge qspi_sck or posedge arst_host) held_reset <= arst_host ? 1'"'"'b1 : 1'"'"'b0;/' \
    "$root/rtl/host/qspi_slave.sv" > planted/qspi_reset_on_sck.sv
sed 's/            error       <= 1.b1;/            error       <= 1'"'"'b0;/' \
    "$root/rtl/host/host_bridge.sv" > planted/bridge_accepts_in_reset.sv
sed 's/if (count == 6.d21 \&\& command == READ)/if (count == 6'"'"'d9 \&\& command == READ)/' \
    "$root/rtl/host/qspi_slave.sv" > planted/qspi_short_turnaround.sv

plant() {
    local name=$1 planted=$2 original=$3
    if cmp -s "$planted" "$root/rtl/host/$original"; then
        echo "FAIL plant $name did not change $original"
        status=1
        return
    fi
    local sources=()
    for file in "$root"/rtl/host/*.sv; do
        [ "$(basename "$file")" = "$original" ] && sources+=("$planted") || sources+=("$file")
    done
    if simulate "$name" "${sources[@]}"; then
        echo "FAIL plant $name was not caught"
        status=1
    else
        echo "plant $name caught: $(grep -m1 FAIL "$name/sim.log")"
    fi
}

echo "--- planted faults"
plant reset_on_sck      planted/qspi_reset_on_sck.sv        qspi_slave.sv
plant accepts_in_reset  planted/bridge_accepts_in_reset.sv  host_bridge.sv
plant short_turnaround  planted/qspi_short_turnaround.sv    qspi_slave.sv

[ "$status" -eq 0 ] && echo "PASS host unit test" || echo "FAIL host unit test"
exit "$status"
