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

compile() {
    local name=$1; shift
    mkdir -p "$name"
    iverilog -g2012 -o "$name/tb_host.vvp" -s tb_host "$here/tb_host.sv" "$here/pin_path.sv" \
        "$root"/rtl/lib/*.sv "$@" 2> "$name/compile.log" || { cat "$name/compile.log"; return 2; }
}

# Every run powers up once, with the pin times of one grade and one SCK trace.
run() {
    local name=$1 grade=$2 trace=$3
    (cd "$name" && vvp -n tb_host.vvp +grade="$grade" +sck_trace="$trace" > "sim_${grade}_$trace.log") || true
    grep -q "^PASS tb_host" "$name/sim_${grade}_$trace.log"
}

simulate() {
    local name=$1; shift
    compile "$name" "$@" && run "$name" 8 short
}

status=0
echo "--- design"
if compile design "$root"/rtl/host/*.sv; then
    for corner in "8 short" "8 long" "7 short" "7 long"; do
        read -r grade trace <<< "$corner"
        if run design "$grade" "$trace"; then
            grep "^read timing" "design/sim_${grade}_$trace.log"
        else
            echo "FAIL grade $grade, SCK trace $trace"
            grep FAIL "design/sim_${grade}_$trace.log" | head -20 || true
            status=1
        fi
    done
    grep "^transactions" design/sim_8_short.log || true
else
    echo "run.sh: build failed"
    exit 3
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
sed 's/    always_ff @(posedge qspi_sck) qspi_io_out <= read_nibble;/    always_ff @(negedge qspi_sck) qspi_io_out <= read_nibble;/' \
    "$root/rtl/host/qspi_slave.sv" > planted/qspi_launch_on_falling.sv
sed -e 's/    logic \[3:0\]  read_nibble;/    logic [3:0]  read_nibble, read_late; always_ff @(posedge qspi_sck) read_late <= read_nibble;/' \
    -e 's/qspi_io_out <= read_nibble;/qspi_io_out <= read_late;/' \
    "$root/rtl/host/qspi_slave.sv" > planted/qspi_launch_late.sv
sed 's/count >= 6.d21 \&\& count <= 6.d31/count >= 6'"'"'d20 \&\& count <= 6'"'"'d31/' \
    "$root/rtl/host/qspi_slave.sv" > planted/qspi_enable_early.sv
sed 's/count >= 6.d21 \&\& count <= 6.d31/count >= 6'"'"'d21 \&\& count <= 6'"'"'d32/' \
    "$root/rtl/host/qspi_slave.sv" > planted/qspi_release_late.sv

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
    elif ! grep -q FAIL "$name/sim_8_short.log"; then
        echo "FAIL plant $name did not run"
        status=1
    else
        echo "plant $name caught: $(grep -m1 FAIL "$name/sim_8_short.log")"
    fi
}

echo "--- planted faults"
plant reset_on_sck      planted/qspi_reset_on_sck.sv        qspi_slave.sv
plant accepts_in_reset  planted/bridge_accepts_in_reset.sv  host_bridge.sv
plant short_turnaround  planted/qspi_short_turnaround.sv    qspi_slave.sv
plant launch_on_falling planted/qspi_launch_on_falling.sv   qspi_slave.sv
plant launch_late       planted/qspi_launch_late.sv         qspi_slave.sv
plant enable_early      planted/qspi_enable_early.sv        qspi_slave.sv
plant release_late      planted/qspi_release_late.sv        qspi_slave.sv

[ "$status" -eq 0 ] && echo "PASS host unit test" || echo "FAIL host unit test"
exit "$status"
