#!/usr/bin/env bash
# ============================================================================
# run.sh   half-rate step pipeline unit test
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit}/half
mkdir -p "$work"
cd "$work"

sources=("$here/tb_half.sv" "$root/rtl/lib/cdc_sync.sv" "$root/rtl/lib/reset_sync.sv"
         "$root/rtl/lib/half_phase.sv" "$root/rtl/lib/half_rate_pipe.sv")
status=0

build() {
    local name=$1
    shift
    mkdir -p "$name"
    iverilog -g2012 "$@" -o "$name/tb_half.vvp" -s tb_half "${sources[@]}" \
        2> "$name/compile.log" || { cat "$name/compile.log"; exit 1; }
}

# name, build, plusargs, expected verdict
run() {
    local name=$1 build_name=$2 args=$3 expected=$4 result
    (cd "$build_name" && vvp -n tb_half.vvp $args > "../$name.log") || true
    grep -E "^phase" "$name.log" || true
    if grep -q "^PASS tb_half" "$name.log"; then result=pass; else result=fail; fi
    echo "$name: $result (expected $expected)"
    [ "$result" = "$expected" ] || status=1
}

build design
build plant_order -DPLANT_ORDER
build plant_parity -DPLANT_PARITY

run phase0        design      "+phase=0"                pass
run phase1        design      "+phase=1"                pass
run slip0         design      "+phase=0 +slip=100000"   pass
run slip1         design      "+phase=1 +slip=100000"   pass

# the check must reject a swapped step order, pairs loaded at the shared
# edges and a wrong result shift
run plant_order0  plant_order "+phase=0"                fail
run plant_order1  plant_order "+phase=1"                fail
run plant_parity0 plant_parity "+phase=0"               fail
run plant_parity1 plant_parity "+phase=1"               fail
run delay5        design      "+phase=0 +delay=5"       fail
run delay7        design      "+phase=1 +delay=7"       fail

# ----------------------------------------------------------------------------
# Half-rate distributor against the 100 MHz one
# ----------------------------------------------------------------------------
command -v verilator >/dev/null || { echo "run.sh: verilator not found" >&2; exit 1; }
mkdir -p distributor
verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_distributor -Mdir distributor/obj -o tb \
    "$root"/rtl/lib/*.sv "$root/rtl/engine/coef_distributor.sv" "$root/rtl/engine/coef_distributor_half.sv" \
    "$here/tb_distributor.sv" > distributor/build.log 2>&1 \
    || { tail -20 distributor/build.log; echo "FAIL half unit test: distributor build"; exit 1; }

distributor() {
    local name=$1 args=$2 expected=$3 result
    distributor/obj/tb $args > "distributor/$name.log" 2>&1 || true
    grep -E "^phase" "distributor/$name.log" || true
    if grep -q "^PASS tb_distributor" "distributor/$name.log"; then result=pass; else result=fail; fi
    echo "distributor $name: $result (expected $expected)"
    [ "$result" = "$expected" ] || status=1
}

distributor phase0_seed1 "+phase=0 +seed=1" pass
distributor phase1_seed1 "+phase=1 +seed=1" pass
distributor phase0_seed2 "+phase=0 +seed=2" pass
distributor phase1_seed3 "+phase=1 +seed=3" pass
distributor early_cross "+phase=1 +seed=4 +cross_hold=5" pass

# the comparison must reject a shift of 5 or 7
distributor shift5 "+phase=0 +seed=1 +shift=5 +cycles=200000" fail
distributor shift7 "+phase=1 +seed=1 +shift=7 +cycles=200000" fail

[ "$status" -eq 0 ] && echo "PASS half unit test" || echo "FAIL half unit test"
exit "$status"
