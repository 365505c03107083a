#!/usr/bin/env python3
# ============================================================================
# vectors.py   engine unit test vectors from the bit-exact model
# ============================================================================

import json
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import loop  # noqa: E402
from model.comb import comb_registers_offsets, default_offsets  # noqa: E402
from model.fixed import wrap  # noqa: E402

ROWS = 18


def field(value, width):
    return int(value) & ((1 << width) - 1)


def pack(fields):
    """Fields as (value, width), first field in the least significant bits."""
    word = 0
    shift = 0
    for value, width in fields:
        word |= field(value, width) << shift
        shift += width
    return word, shift


def hex_line(word, width):
    return "%0*x" % ((width + 3) // 4, word)


# ----------------------------------------------------------------------------
# correlator
# ----------------------------------------------------------------------------

def sample_word(i, q, disabled, bin_, slot, band, row, frame, period, end=False):
    word, _ = pack([(i, 18), (q, 18), (disabled, 1), (bin_, 5), (slot, 5), (band, 1), (row, 5),
                    (frame, 16), (period, 4), (int(end), 1)])
    return word


def correlator_case(out, name, period, offsets, windows, rng, tone_rows=()):
    frames = 1 << period
    words = []
    expect = []
    records = []
    for w in range(windows):
        e_i = rng.integers(-(1 << 17), 1 << 17, size=(ROWS, frames))
        e_q = rng.integers(-(1 << 17), 1 << 17, size=(ROWS, frames))
        j = np.arange(frames)
        for row, tone in tone_rows:
            # a full-scale tone on one row reaches the 48-bit wrap
            angle = 2 * np.pi * offsets[tone] * j / frames
            e_i[row] = np.clip(np.round(131071 * np.cos(angle)), -131072, 131071)
            e_q[row] = np.clip(np.round(131071 * np.sin(angle)), -131072, 131071)
        info = [(int(rng.integers(0, 2)), int(rng.integers(0, 32)), int(rng.integers(0, 2)), int(rng.integers(0, 32)))
                for _ in range(ROWS)]
        for m in range(frames):
            frame = w * frames + m
            for row in range(ROWS):
                band, slot, disabled, bin_ = info[row]
                words.append(sample_word(e_i[row, m], e_q[row, m], disabled, bin_, slot, band, row, frame, period))
        words.append(sample_word(0, 0, 0, 0, 0, 0, 0, w * frames + frames - 1, period, end=True))
        a, b = loop.correlate(e_i, e_q, offsets, period)
        for row in range(ROWS):
            word, width = pack([(v, 48) for v in list(b[row]) + list(a[row])]
                               + [(info[row][3], 5), (info[row][1], 5), (info[row][0], 1), (1 - info[row][2], 1)])
            expect.append(hex_line(word, 396))
        records.append(w)
    config = [period, windows, ROWS] + [field(o, 14) for o in offsets]
    write_lines(os.path.join(out, name + "_in.hex"), [hex_line(x, 74) for x in words])
    write_lines(os.path.join(out, name + "_expect.hex"), expect)
    write_lines(os.path.join(out, name + "_config.hex"), ["%08x" % c for c in config])
    return len(words)


# ----------------------------------------------------------------------------
# CORDIC and lane arithmetic
# ----------------------------------------------------------------------------

def synthetic_window(period, offsets, k, delay, phase, amplitude, rng):
    """Correlator output for a lane delayed by delay frames against the target."""
    frames = 1 << period
    j = np.arange(frames)
    target = loop.default_target_delay() / 65536.0
    e_i = np.zeros(frames)
    e_q = np.zeros(frames)
    for t in range(4):
        i = 4 * k + t
        n = (2 * k + 1) * (1 << (period - 2)) + offsets[t]
        theta = i * i / 256.0 - n * (target + delay) / frames + phase
        angle = 2 * np.pi * (offsets[t] * j / frames + theta)
        e_i += amplitude * np.cos(angle)
        e_q += amplitude * np.sin(angle)
    e_i = np.round(e_i + rng.normal(0, 30, frames)).astype(np.int64)
    e_q = np.round(e_q + rng.normal(0, 30, frames)).astype(np.int64)
    a, b = loop.correlate(e_i, e_q, offsets, period)
    return a[0], b[0]


def cordic_record(a, b):
    phi = loop.cordic_phase(a, b)
    line_in, _ = pack([(v, 48) for v in a] + [(v, 48) for v in b])
    line_out, _ = pack([(v, 20) for v in phi])
    return hex_line(line_in, 384), hex_line(line_out, 80), phi


def lane_record(phi, k, period, offsets, target, slope, centre, delta, psi, gain, enable):
    rho = loop.reference_phase(k, offsets, target, period)
    p = wrap(np.asarray(phi) - rho, 20)
    q = loop.unwrap_residual(p)
    e, phase = loop.fit(q, slope, centre)
    new_delta, new_psi = loop.loop_filter(delta, psi, e, phase, gain, bool(enable))
    taps_i, taps_q = loop.compute_taps(new_delta, new_psi)
    line_in, _ = pack([(v, 20) for v in phi] + [(k, 5), (period, 4)] + [(o, 14) for o in offsets]
                      + [(target, 24)] + [(v, 18) for v in slope] + [(v, 18) for v in centre]
                      + [(delta, 19), (psi, 20), (gain, 3), (enable, 1)])
    line_out, _ = pack([(v, 20) for v in rho] + [(v, 20) for v in p] + [(v, 22) for v in q]
                       + [(e, 23), (phase, 20), (new_delta, 19), (new_psi, 20)]
                       + [(v, 18) for v in taps_i] + [(v, 18) for v in taps_q])
    return hex_line(line_in, 360), hex_line(line_out, 480)


def arithmetic_cases(out, rng, short=8):
    cordic_in, cordic_out, lane_in, lane_out = [], [], [], []

    def add_cordic(a, b):
        line_in, line_out, phi = cordic_record(list(a), list(b))
        cordic_in.append(line_in)
        cordic_out.append(line_out)
        return phi

    def add_lane(*args):
        line_in, line_out = lane_record(*args)
        lane_in.append(line_in)
        lane_out.append(line_out)

    for period in (short, 13):
        registers = loop.default_registers(24, period)
        offsets = comb_registers_offsets(registers)
        slope, centre = loop.fit_weights(offsets, period)
        target = loop.default_target_delay()
        for _ in range(40):
            k = int(rng.integers(0, 32))
            a, b = synthetic_window(period, offsets, k, rng.uniform(-3.5, 3.5), rng.uniform(0, 1),
                                    rng.uniform(200, 3000), rng)
            phi = add_cordic(a, b)
            add_lane(phi, k, period, offsets, target, slope, centre, int(rng.integers(0, 1 << 19)),
                     int(rng.integers(-(1 << 19), 1 << 19)), 1, 1)
        for _ in range(80):
            a = rng.integers(-(1 << 47), 1 << 47, size=4)
            b = rng.integers(-(1 << 47), 1 << 47, size=4)
            add_cordic(a, b)
            phi = rng.integers(-(1 << 19), 1 << 19, size=4)
            offsets_r = sorted(int(v) for v in rng.integers(-(1 << 13), 1 << 13, size=4))
            slope_r = [int(v) for v in rng.integers(-(1 << 17), 1 << 17, size=4)]
            centre_r = [int(v) for v in rng.integers(-(1 << 17), 1 << 17, size=4)]
            add_lane(list(phi), int(rng.integers(0, 32)), period, offsets_r, int(rng.integers(0, 1 << 24)),
                     slope_r, centre_r, int(rng.integers(0, 1 << 19)), int(rng.integers(-(1 << 19), 1 << 19)),
                     int(rng.integers(0, 8)), int(rng.integers(0, 2)))
        # corners: zero vector, negative real axis, clamps and the phase wrap
        for a, b in (([0] * 4, [0] * 4), ([-(1 << 47)] * 4, [0] * 4), ([(1 << 47) - 1] * 4, [-(1 << 47)] * 4),
                     ([-(1 << 16)] * 4, [(1 << 47) - 1] * 4)):
            add_cordic(a, b)
        for delta in (0, (1 << 19) - 1, loop.DEFAULT_DELTA):
            for phi in ([(1 << 19) - 1, -(1 << 19), (1 << 19) - 1, -(1 << 19)], [0, 0, 0, 0]):
                add_lane(phi, 31, period, offsets, (1 << 24) - 1, [-(1 << 17)] * 4, [(1 << 17) - 1] * 4,
                         delta, (1 << 19) - 1, 0, 1)
                add_lane(phi, 0, period, offsets, 0, [(1 << 17) - 1] * 4, [-(1 << 17)] * 4,
                         delta, -(1 << 19), 0, 1)
    write_lines(os.path.join(out, "cordic_in.hex"), cordic_in)
    write_lines(os.path.join(out, "cordic_expect.hex"), cordic_out)
    write_lines(os.path.join(out, "lane_in.hex"), lane_in)
    write_lines(os.path.join(out, "lane_expect.hex"), lane_out)
    return len(cordic_in), len(lane_in)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv):
    out = argv[1]
    os.makedirs(out, exist_ok=True)
    rng = np.random.default_rng(int(argv[2]) if len(argv) > 2 else 1)
    short = int(argv[3]) if len(argv) > 3 else 8
    counts = {}
    name = "corr%d" % short
    counts[name] = correlator_case(out, name, short, default_offsets(short), 3, rng, tone_rows=((3, 1),))
    offsets = sorted(int(v) for v in rng.integers(-(1 << 13), 1 << 13, size=4))
    counts[name + "r"] = correlator_case(out, name + "r", short, offsets, 2, rng)
    counts["corr13"] = correlator_case(out, "corr13", 13, default_offsets(13), 2, rng, tone_rows=((5, 2), (17, 0)))
    counts["cordic"], counts["lane"] = arithmetic_cases(out, rng, short)
    with open(os.path.join(out, "counts.json"), "w") as handle:
        json.dump(counts, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
