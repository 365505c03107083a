#!/usr/bin/env python3
# ============================================================================
# tap_vectors.py   lane streams and subset correlations for the tap test
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import loop  # noqa: E402
from model.comb import default_offsets  # noqa: E402
from vectors import hex_line, pack, write_lines  # noqa: E402


def main(argv):
    out, lanes, period = argv[1], int(argv[2]), int(argv[3])
    rng = np.random.default_rng(int(argv[4]) if len(argv) > 4 else 2)
    os.makedirs(out, exist_ok=True)
    frames_per_window = 1 << period
    first = frames_per_window - 40
    last_window = 4
    frames = (last_window + 1) * frames_per_window - first
    channels = 2 * lanes
    offsets = default_offsets(period)

    e_i = rng.integers(-(1 << 17), 1 << 17, size=(channels, frames))
    e_q = rng.integers(-(1 << 17), 1 << 17, size=(channels, frames))
    bins = rng.integers(0, 32, size=channels)
    disabled = rng.random(channels) < 0.2

    lines = []
    for m in range(frames):
        for slot in range(32):
            fields = []
            for band in range(2):
                if slot < lanes:
                    c = band * lanes + slot
                    fields += [(e_i[c, m], 18), (e_q[c, m], 18), (int(disabled[c]), 1)]
                else:
                    fields += [(0, 18), (0, 18), (1, 1)]
            lines.append(hex_line(pack(fields)[0], 74))
    write_lines(os.path.join(out, "tap_lanes.hex"), lines)

    lane_bins = []
    for band in range(2):
        word = 0
        for slot in range(lanes):
            word |= int(bins[band * lanes + slot]) << (5 * slot)
        lane_bins.append(hex_line(word, 160))
    write_lines(os.path.join(out, "tap_bins.hex"), lane_bins)

    expect = []
    for w in range(1, last_window + 1):
        start = w * frames_per_window - first
        subset = [c for c in range(channels) if c % 3 == w % 3]
        a, b = loop.correlate(e_i[subset, start:start + frames_per_window],
                              e_q[subset, start:start + frames_per_window], offsets, period)
        for row, c in enumerate(subset):
            band, slot = divmod(c, lanes)
            word, _ = pack([(v, 48) for v in list(b[row]) + list(a[row])]
                           + [(bins[c], 5), (slot, 5), (band, 1), (1 - int(disabled[c]), 1)])
            expect.append(hex_line(word, 396))
        for _ in range(len(subset), 18):
            expect.append(hex_line(0, 396))
    write_lines(os.path.join(out, "tap_expect.hex"), expect)
    write_lines(os.path.join(out, "tap_config.hex"),
                ["%08x" % v for v in [period, lanes, first, frames, last_window]
                 + [o & 0x3FFF for o in offsets]])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
