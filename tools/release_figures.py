#!/usr/bin/env python3
# ============================================================================
# release_figures.py   stated rates and times from the simulation logs
# ============================================================================
import re
import sys
from pathlib import Path

# Assumed board figure of the clock and reset plan, section 4.3
BOARD_RELOCK_MS = 6.379
REALIGN_LIMIT_MS = 10.0
SNAPSHOT_WORDS = 1900544
SNAPSHOT_MS = 38.0
TOLERANCE = 0.005
CHANNEL_MSPS = 3.125
LINE_GBPS = 3.2
SAMPLE_BITS = 16


class Missing(Exception):
    pass


def find(text, pattern, where):
    match = re.search(pattern, text, re.M)
    if match is None:
        raise Missing(f"{where}: no line matching {pattern!r}")
    return match


def number(text, pattern, where):
    return float(find(text, pattern, where).group(1))


def near(value, target):
    return abs(value - target) <= TOLERANCE * target


def read_log(runs, name):
    path = runs / name / "sim.log"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text(errors="replace")


def main(argv):
    lanes = 26
    if len(argv) == 5 and argv[1] == "--lanes" and argv[2] in ("24", "26"):
        lanes = int(argv[2])
        argv = argv[:1] + argv[3:]
    if len(argv) != 3:
        print("usage: release_figures.py [--lanes 24|26] RUN_DIR OUTPUT", file=sys.stderr)
        return 2
    runs = Path(argv[1])
    payload_target = 2 * lanes * SAMPLE_BITS * CHANNEL_MSPS / 1000.0
    rows = []
    failures = []

    def row(figure, value, target, ok, source):
        rows.append((figure, value, target, "met" if ok else "MISSED", source))
        if not ok:
            failures.append(figure)

    try:
        # ====================================================================
        # Link, over the full-length training case
        # ====================================================================
        text = read_log(runs, "train_full")
        find(text, r"^PASS    case train_full$", "train_full")
        case_lanes = int(number(text, r"^INFO    case train_full: L (\d+),", "train_full"))
        row("lanes per band", f"{case_lanes}", f"{lanes}", case_lanes == lanes, "train_full, case header")
        frames = find(text, r"^INFO    link rate: (\d+) frames in ([\d.]+) us", "train_full")
        sps = number(text, r"^INFO    link rate: .* ([\d.]+) Msps per channel$", "train_full")
        line = number(text, r"line rate ([\d.]+) Gb/s$", "train_full")
        payload = number(text, r"payload ([\d.]+) Gb/s$", "train_full")
        span = f"{frames.group(1)} frames in {float(frames.group(2)) / 1000:.3f} ms"
        row("channel rate (Msps)", f"{sps:.6f}", f"{CHANNEL_MSPS}", near(sps, CHANNEL_MSPS), f"train_full, {span}")
        row("link line rate (Gb/s)", f"{line:.6f}", f"{LINE_GBPS}", near(line, LINE_GBPS),
            "train_full, clock edges x 8 pairs")
        row("link payload (Gb/s)", f"{payload:.6f}", f"{payload_target:.1f}", near(payload, payload_target),
            f"train_full, {2 * case_lanes} channels x {SAMPLE_BITS} bits")

        # ====================================================================
        # SRAM, comb play-out with capture, then snapshot with capture
        # ====================================================================
        text = read_log(runs, "comb_dac")
        find(text, r"^PASS    case comb_dac$", "comb_dac")
        window = number(text, r"^INFO    rate playout_capture: window ([\d.]+) us", "comb_dac")
        comb = number(text, r"^INFO    rate playout_capture: SRAM reads below 020000h \d+, ([\d.]+) M", "comb_dac")
        capture = number(text, r"^INFO    rate playout_capture: SRAM writes 020000h to 1EFFFFh \d+, ([\d.]+) M",
                         "comb_dac")
        row("comb play-out (M words/s)", f"{comb:.3f}", "50", near(comb, 50.0),
            f"comb_dac, SRAM pins, {window:.2f} us")
        row("capture with play-out (M words/s)", f"{capture:.3f}", "12.5", near(capture, 12.5),
            "comb_dac, same window")
        played = find(text, r"^INFO    DAC: (\d+) samples checked, (\d+) loop samples played in (\d+) runs of (\d+)",
                      "comb_dac")
        row("comb samples at the DAC pins", played.group(2), "all compared",
            int(played.group(2)) > 0 and played.group(3) == played.group(4),
            f"comb_dac, {played.group(3)} runs, {played.group(1)} samples checked")

        text = read_log(runs, "snapshot_full")
        find(text, r"^PASS    case snapshot_full$", "snapshot_full")
        words = number(text, r"^INFO    rate snapshot_full: SRAM writes 020000h to 1EFFFFh (\d+),", "snapshot_full")
        depth = number(text, r"^INFO    rate snapshot_full: SRAM writes 020000h to 1EFFFFh from .* ([\d.]+) ms$",
                       "snapshot_full")
        confined = number(text, r"^INFO    rate snapshot_full: SRAM writes from 1F0000h \d+, ([\d.]+) M",
                          "snapshot_full")
        rate = words / depth / 1000.0
        row("snapshot words", f"{int(words)}", f"{SNAPSHOT_WORDS}", int(words) == SNAPSHOT_WORDS,
            "snapshot_full, SRAM pins")
        row("snapshot depth (ms)", f"{depth:.6f}", f">= {SNAPSHOT_MS}", depth >= SNAPSHOT_MS,
            "snapshot_full, first to last write")
        row("snapshot rate (M words/s)", f"{rate:.3f}", "50", near(rate, 50.0), "snapshot_full, words over depth")
        row("capture with snapshot (M words/s)", f"{confined:.3f}", "12.5", near(confined, 12.5),
            "snapshot_full, confined ring")

        # ====================================================================
        # Realignment, with the board relock added
        # ====================================================================
        for case, what in (("adc_loss", "ADC1 clock"), ("ref_return", "reference")):
            text = read_log(runs, case)
            design = number(text, rf"^INFO    realignment after the {what} return at sample \d+: ([\d.]+) us", case)
            total = design / 1000.0 + BOARD_RELOCK_MS
            row(f"realignment, {what} (ms)", f"{design / 1000.0:.3f} + {BOARD_RELOCK_MS} = {total:.3f}",
                f"< {REALIGN_LIMIT_MS}", total < REALIGN_LIMIT_MS, f"{case}, link pins, relock assumed")
    except Missing as error:
        print(f"release_figures: {error}", file=sys.stderr)
        return 1

    widths = [max(len(r[i]) for r in rows + [("Figure", "Measured", "Target", "Result", "Source")])
              for i in range(5)]
    lines = []
    for r in [("Figure", "Measured", "Target", "Result", "Source")] + rows:
        lines.append("  ".join(field.ljust(width) for field, width in zip(r, widths)).rstrip())
    Path(argv[2]).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print("release_figures: missed " + ", ".join(failures), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
