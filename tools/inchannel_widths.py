#!/usr/bin/env python3
# ============================================================================
# inchannel_widths.py   word widths of the in-channel loop in training
# ============================================================================
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import inchannel, loop  # noqa: E402
from model.fixed import rnd, sat, wrap  # noqa: E402
from model.inchannel_train import InChannelBench  # noqa: E402

# Stated widths of specification section 4.6, signed bits
WIDTHS = {
    "h": 17,
    "sample and tap sums": 18,
    "k1, k2, k3": 35,
    "equalizer accumulator": 39,
    "A(n)": None,
    "FFT data": 26,
    "FFT a - b": 27,
    "FFT (a - b) W": 45,
    "CORDIC x0, y0": 32,
    "CORDIC x, y": 35,
    "q": 26,
    "sum of q": 31,
    "sum of x q": 35,
    "slope product": 50,
    "goal correction": 17,
    "G_p": 18,
    "tap sum": 42,
    "H_t": 39,
    "shape": 20,
}
SATURATIONS = ("e", "v", "FFT", "taps", "shape")

peaks = {}
saturated = {}
mismatches = []


def record(name, *values):
    largest = max(int(np.abs(np.asarray(v, dtype=np.int64)).max()) for v in values)
    peaks[name] = max(peaks.get(name, 0), largest)


def count(name, *words):
    saturated[name] = saturated.get(name, 0) + int(sum(np.count_nonzero(w) for w in words))


def same(name, got, expected):
    if not all(np.array_equal(a, b) for a, b in zip(got, expected)):
        mismatches.append(name)


def signed_bits(magnitude):
    return int(magnitude).bit_length() + 1


# ----------------------------------------------------------------------------
# Instrumented steps, each compared with the model
# ----------------------------------------------------------------------------
model_lane_path = inchannel.lane_path
model_fold = inchannel.fold_accumulators
model_butterfly = inchannel.fft_butterfly
model_cordic = inchannel.cordic
model_line = inchannel.line
model_goal = inchannel.goal
model_solve = inchannel.solve_taps
model_response = inchannel.response
model_realized = inchannel.realized_shape


def lane_path(x_i, x_q, delay, taps_i, taps_q):
    h_i = inchannel.narrow(x_i)
    h_q = inchannel.narrow(x_q)
    record("h", h_i, h_q)
    lanes, frames = h_i.shape
    m = np.arange(frames)[None, :]
    delays = np.broadcast_to(np.asarray(delay, dtype=np.int64).reshape(lanes, -1), (lanes, frames))
    g_i = np.asarray(taps_i, dtype=np.int64)
    g_q = np.asarray(taps_q, dtype=np.int64)
    if g_i.ndim == 2:
        g_i = g_i[:, None, :]
        g_q = g_q[:, None, :]
    rows = np.arange(lanes)[:, None]
    acc_i = np.zeros((lanes, frames), dtype=np.int64)
    acc_q = np.zeros((lanes, frames), dtype=np.int64)
    for u in range(inchannel.TAPS):
        index = m - 1 - delays - u
        s_i = np.where(index >= 0, h_i[rows, np.clip(index, 0, None)], 0)
        s_q = np.where(index >= 0, h_q[rows, np.clip(index, 0, None)], 0)
        t_i = g_i[..., u]
        t_q = g_q[..., u]
        record("sample and tap sums", s_i + s_q, t_q - t_i, t_i + t_q)
        k1 = t_i * (s_i + s_q)
        k2 = s_i * (t_q - t_i)
        k3 = s_q * (t_i + t_q)
        record("k1, k2, k3", k1, k2, k3)
        acc_i = acc_i + k1 - k3
        acc_q = acc_q + k1 + k2
        record("equalizer accumulator", acc_i, acc_q)
    e_i = rnd(acc_i, 14)
    e_q = rnd(acc_q, 14)
    count("e", np.abs(e_i) > 131071, np.abs(e_q) > 131071)
    result = model_lane_path(x_i, x_q, delay, taps_i, taps_q)
    same("lane path", (sat(e_i, 18), sat(e_q, 18)), result)
    return result


def fold_accumulators(e_i, e_q):
    e_i = np.atleast_2d(np.asarray(e_i, dtype=np.int64))
    e_q = np.atleast_2d(np.asarray(e_q, dtype=np.int64))
    lanes, frames = e_i.shape
    p = ((31 * np.arange(frames, dtype=np.int64)) % 128) << 6
    c = loop.cos13(p)
    s = loop.sin13(p)
    v_i = rnd(e_i * c - e_q * s, 17)
    v_q = rnd(e_q * c + e_i * s, 17)
    count("v", np.abs(v_i) > 131071, np.abs(v_q) > 131071)
    # the running sums are what the accumulator RAM holds during the window
    fold = (lanes, frames // inchannel.FOLD, inchannel.FOLD)
    running_i = sat(v_i, 18).reshape(fold).cumsum(axis=1)
    running_q = sat(v_q, 18).reshape(fold).cumsum(axis=1)
    record("A(n)", running_i, running_q)
    result = model_fold(e_i, e_q)
    same("correlator", (running_i[:, -1], running_q[:, -1]), result)
    return result


def fft_butterfly(a_i, a_q, b_i, b_q, e):
    d_i = a_i - b_i
    d_q = a_q - b_q
    record("FFT a - b", d_i, d_q)
    top = (rnd(a_i + b_i, 1), rnd(a_q + b_q, 1))
    bottom = (rnd(d_i, 1), rnd(d_q, 1))
    if e not in (0, 16):
        w_i = int(inchannel.TWIDDLE_I[e])
        w_q = int(inchannel.TWIDDLE_Q[e])
        product = (d_i * w_i - d_q * w_q, d_i * w_q + d_q * w_i)
        record("FFT (a - b) W", *product)
        bottom = (rnd(product[0], 18), rnd(product[1], 18))
    limit = (1 << (inchannel.FFT_BITS - 1)) - 1
    count("FFT", *[np.abs(word) > limit for word in top + bottom])
    result = model_butterfly(a_i, a_q, b_i, b_q, e)
    record("FFT data", *result)
    return result


def cordic(x0, y0):
    record("CORDIC x0, y0", x0, y0)
    x0 = np.asarray(x0, dtype=np.int64)
    y0 = np.asarray(y0, dtype=np.int64)
    x = np.where(x0 < 0, -x0, x0)
    y = np.where(x0 < 0, -y0, y0)
    for i in range(loop.CORDIC_STEPS):
        down = y < 0
        x, y = np.where(down, x - (y >> i), x + (y >> i)), np.where(down, y + (x >> i), y - (x >> i))
        record("CORDIC x, y", x, y)
    return model_cordic(x0, y0)


def line(q):
    q = np.asarray(q, dtype=np.int64)
    ramp = inchannel.ramp()
    record("q", q)
    record("sum of q", q.sum(axis=-1))
    record("sum of x q", (q * ramp).sum(axis=-1))
    record("slope product", (q * ramp).sum(axis=-1) * inchannel.RAMP_RECIPROCAL)
    return model_line(q)


def goal(delta, psi, shape):
    source = np.clip(np.arange(inchannel.SOLVE_POINTS) - inchannel.SOLVE_FIRST_TONE, 0, inchannel.TONES - 1)
    shape = np.asarray(shape, dtype=np.int64)
    theta = wrap(-(inchannel.line_phase(inchannel.solve_points(), delta, psi) + shape[..., source]), 20)
    record("goal correction", (theta - (rnd(theta, 7) << 7)) * inchannel.TURN_STEP)
    record("shape", shape)
    result = model_goal(delta, psi, shape)
    record("G_p", *result)
    return result


def solve_taps(delta, psi, shape):
    table_i, table_q = inchannel.solve_table()
    goal_i, goal_q = inchannel.goal(delta, psi, shape)
    acc_i = goal_i @ table_i.T - goal_q @ table_q.T
    acc_q = goal_q @ table_i.T + goal_i @ table_q.T
    record("tap sum", acc_i, acc_q)
    shift = inchannel.SOLVE_SCALE + 2
    count("taps", np.abs(rnd(acc_i, shift)) > 65535, np.abs(rnd(acc_q, shift)) > 65535)
    return model_solve(delta, psi, shape)


def response(taps_i, taps_q):
    result = model_response(taps_i, taps_q)
    record("H_t", *result)
    return result


def realized_shape(taps_i, taps_q, delta, psi):
    h_i, h_q = inchannel.response(taps_i, taps_q)
    phase = inchannel.cordic(h_i >> inchannel.RESPONSE_SHIFT, h_q >> inchannel.RESPONSE_SHIFT)
    realized = wrap(-(phase + inchannel.line_phase(inchannel.ramp(), delta, psi)), 20)
    _, _, shape = inchannel.split(inchannel.unwrap(realized))
    record("shape", shape)
    count("shape", np.abs(shape) > (1 << (inchannel.SHAPE_BITS - 1)) - 1)
    result = model_realized(taps_i, taps_q, delta, psi)
    same("realized shape", (sat(shape, inchannel.SHAPE_BITS),), (result,))
    return result


STEPS = {"lane_path": lane_path, "fold_accumulators": fold_accumulators, "fft_butterfly": fft_butterfly,
         "cordic": cordic, "line": line, "goal": goal, "solve_taps": solve_taps, "response": response,
         "realized_shape": realized_shape}


# ----------------------------------------------------------------------------
# Run and report
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="largest words of the in-channel loop against their widths")
    parser.add_argument("--shape", default="step", choices=("cosine", "slope", "edge", "ripple", "step"))
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--step-offset", type=float, default=0.19375)
    parser.add_argument("--comb-period", type=int, default=12, dest="P")
    parser.add_argument("--passes", type=int, default=2)
    parser.add_argument("--noise", type=float, default=1.0, help="ADC noise, LSB rms")
    parser.add_argument("--width", action="append", default=[], metavar="WORD=BITS",
                        help="check a word against another width")
    args = parser.parse_args(argv)

    widths = dict(WIDTHS)
    widths["A(n)"] = inchannel.ACCUMULATOR_BITS - (13 - args.P)
    for item in args.width:
        name, _, bits = item.partition("=")
        if name not in widths or not bits.isdigit():
            parser.error("--width %r: give WORD=BITS with WORD one of %s" % (item, ", ".join(widths)))
        widths[name] = int(bits)

    for name, step in STEPS.items():
        setattr(inchannel, name, step)
    offset = args.step_offset if args.shape == "step" else None
    bench = InChannelBench(26, args.P, args.seed, 64.0, args.shape, offset, args.noise)
    for w in range(3 * args.passes):
        bench.train_window(w)

    failures = []
    print("%-24s %6s %16s %6s %7s" % ("word", "bits", "largest", "used", "spare"))
    for name, bits in widths.items():
        if name not in peaks:
            failures.append("%s was never computed" % name)
            continue
        used = signed_bits(peaks[name])
        print("%-24s %6d %16d %6d %7d" % (name, bits, peaks[name], used, bits - used))
        if used > bits:
            failures.append("%s needs %d bits against %d" % (name, used, bits))
    print("saturated components: " + ", ".join("%s %d" % (name, saturated.get(name, 0)) for name in SATURATIONS))
    if saturated.get("FFT", 0):
        failures.append("an FFT saturation acted %d times" % saturated["FFT"])
    failures += ["the instrumented %s differs from the model" % name for name in sorted(set(mismatches))]
    for failure in failures:
        print("FAIL: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
