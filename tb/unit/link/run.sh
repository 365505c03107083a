#!/usr/bin/env bash
# ============================================================================
# run.sh   link unit test, L = 24 and 26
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
work=${BUILD_DIR:-$root/build/link-host}/link
mkdir -p "$work"
cd "$work"

sources=("$here/tb_link.sv" "$here/io_models.sv" "$root"/rtl/lib/*.sv "$root"/rtl/link/*.sv)
status=0

for lanes in 24 26; do
    echo "--- L = $lanes"
    mkdir -p "lanes$lanes"
    iverilog -g2012 -P tb_link.LANES=$lanes -o "lanes$lanes/tb_link.vvp" -s tb_link "${sources[@]}" \
        2> "lanes$lanes/compile.log" || { cat "lanes$lanes/compile.log"; echo "run.sh: build failed"; exit 3; }
    (cd "lanes$lanes" && vvp -n tb_link.vvp > sim.log) || status=1
    tail -n 3 "lanes$lanes/sim.log"
    grep -q "^PASS tb_link" "lanes$lanes/sim.log" || status=1
    python3 "$here/check_link.py" "lanes$lanes/stim.txt" "lanes$lanes/pins.txt" || status=1
done

# Slot 31 on the ports four cycles before the release is in time, and one
# cycle later every frame must come out late.
echo "--- arrival deadline"
for arrive in 476 477; do
    mkdir -p "arrive$arrive"
    iverilog -g2012 -P tb_link.ARRIVE=$arrive -o "arrive$arrive/tb_link.vvp" -s tb_link "${sources[@]}" \
        2> "arrive$arrive/compile.log" || { cat "arrive$arrive/compile.log"; echo "run.sh: build failed"; exit 3; }
    (cd "arrive$arrive" && vvp -n tb_link.vvp > sim.log) || true
    if grep -q "^PASS tb_link" "arrive$arrive/sim.log" \
       && python3 "$here/check_link.py" "arrive$arrive/stim.txt" "arrive$arrive/pins.txt" > "arrive$arrive/check.log"; then
        result=pass
    else
        result=fail
    fi
    expected=$([ "$arrive" -eq 476 ] && echo pass || echo fail)
    echo "ARRIVE = $arrive: $result (expected $expected)"
    [ "$result" = "$expected" ] || status=1
done

if [ "$design_only" = 1 ]; then
    [ "$status" -eq 0 ] && echo "PASS link unit test" || echo "FAIL link unit test"
    exit "$status"
fi

# the checker must reject a corrupted word and a shifted frame
echo "--- checker on bad input"
python3 - <<'PY'
lines = open("lanes24/pins.txt").read().splitlines()
word = lines[4].split()
word[9] = f"{int(word[9], 16) ^ 1:08x}"
open("bad_word.txt", "w").write("\n".join(lines[:4] + [" ".join(word)] + lines[5:]) + "\n")
shifted = lines[4].split()
shifted[1] = f"{float(shifted[1]) + 2.5:.3f}"
open("bad_time.txt", "w").write("\n".join(lines[:4] + [" ".join(shifted)] + lines[5:]) + "\n")
PY
for bad in bad_word.txt bad_time.txt; do
    if python3 "$here/check_link.py" lanes24/stim.txt "$bad" > "$bad.log"; then
        echo "FAIL checker accepted $bad"
        status=1
    else
        echo "checker rejects $bad: $(grep -m1 FAIL "$bad.log")"
    fi
done

# a planted CRC fault must be caught
echo "--- planted fault"
mkdir -p planted
sed 's/32.h04C11DB7/32'"'"'h04C11DB6/' "$root/rtl/link/link_framer.sv" > planted/link_framer.sv
if cmp -s planted/link_framer.sv "$root/rtl/link/link_framer.sv"; then
    echo "FAIL plant did not change link_framer.sv"
    status=1
else
    planted_sources=("$here/tb_link.sv" "$here/io_models.sv" "$root"/rtl/lib/*.sv
                     "$root/rtl/link/link_tx.sv" "$root/rtl/link/pps_timer.sv" planted/link_framer.sv)
    iverilog -g2012 -o planted/tb_link.vvp -s tb_link "${planted_sources[@]}" 2> planted/compile.log \
        || { cat planted/compile.log; echo "run.sh: build failed"; exit 3; }
    (cd planted && vvp -n tb_link.vvp > sim.log) || true
    if python3 "$here/check_link.py" planted/stim.txt planted/pins.txt > planted/check.log; then
        echo "FAIL planted CRC fault was not caught"
        status=1
    else
        echo "planted CRC fault caught: $(grep -m1 FAIL planted/check.log)"
    fi
fi

[ "$status" -eq 0 ] && echo "PASS link unit test" || echo "FAIL link unit test"
exit "$status"
