#!/usr/bin/env bash
# ============================================================================
# run.sh   build and run the capture unit tests
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/unit/capture}
mkdir -p "$out"

command -v verilator >/dev/null || { echo "run.sh: verilator not found" >&2; exit 1; }

verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_capture ${EXTRA:-} \
    -Mdir "$out/obj" -o tb_capture \
    "$root/tb/unit/capture/primitives.sv" \
    "$rtl"/lib/*.sv \
    "$rtl"/capture/*.sv \
    "$rtl/top/reset_ctrl.sv" \
    "$root/tb/unit/capture/tb_capture.sv" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log" >&2; echo "run.sh: build failed" >&2; exit 3; }

status=0
for scenario in main ppm_a ppm_b phase_late phase_early; do
    if "$out/obj/tb_capture" +scenario=$scenario > "$out/$scenario.log" 2>&1 \
        && grep -q "^PASS  $scenario" "$out/$scenario.log"; then
        echo "PASS  $scenario"
    else
        echo "FAIL  $scenario"
        grep -E "FAIL|fatal|Error" "$out/$scenario.log" | head -20 || true
        status=1
    fi
done

# Strobe sweep
# The sweep has its own DELAYF and IDDRX1F models, so it is built apart. The
# two step corners run side by side.
if verilator --binary --timing -j 0 -O3 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_strobe_sweep ${EXTRA:-} ${SWEEP_EXTRA:-} \
    -Mdir "$out/sweep" -o tb_strobe_sweep \
    "$root/tb/unit/capture/sweep_primitives.sv" \
    "$rtl"/lib/*.sv \
    "$rtl"/capture/*.sv \
    "$root/tb/unit/capture/tb_strobe_sweep.sv" > "$out/sweep_build.log" 2>&1; then
    declare -A sweep
    for corner in nominal short; do
        "$out/sweep/tb_strobe_sweep" +corners=$corner +positions=48 ${SWEEP_ARGS:-} \
            > "$out/sweep_$corner.log" 2>&1 &
        sweep[$corner]=$!
    done
    for corner in nominal short; do
        if wait "${sweep[$corner]}" && grep -q "^PASS  strobe_sweep" "$out/sweep_$corner.log"; then
            echo "PASS  strobe_sweep $corner"
        else
            echo "FAIL  strobe_sweep $corner"
            grep -E "^boards|^set-ups|^failed checks|fatal|Error" "$out/sweep_$corner.log" || true
            grep -E "^FAIL" "$out/sweep_$corner.log" | head -12 || true
            status=1
        fi
    done
else
    tail -30 "$out/sweep_build.log" || true
    echo "FAIL  strobe_sweep build"
    exit 3
fi
exit $status
