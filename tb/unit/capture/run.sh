#!/usr/bin/env bash
# ============================================================================
# run.sh   build and run the capture unit tests
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/capture}
mkdir -p "$out"

command -v verilator >/dev/null || { echo "run.sh: verilator not found" >&2; exit 1; }

verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_capture ${EXTRA:-} \
    -Mdir "$out/obj" -o tb_capture \
    "$root/tb/unit/capture/primitives.sv" \
    "$root"/rtl/lib/*.sv \
    "$root"/rtl/capture/*.sv \
    "$root/rtl/top/reset_ctrl.sv" \
    "$root/tb/unit/capture/tb_capture.sv" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log" >&2; echo "run.sh: build failed" >&2; exit 3; }

status=0
for scenario in main ppm_a ppm_b; do
    if "$out/obj/tb_capture" +scenario=$scenario > "$out/$scenario.log" 2>&1 \
        && grep -q "^PASS  $scenario" "$out/$scenario.log"; then
        echo "PASS  $scenario"
    else
        echo "FAIL  $scenario"
        grep -E "FAIL|fatal|Error" "$out/$scenario.log" | head -20 || true
        status=1
    fi
done
exit $status
