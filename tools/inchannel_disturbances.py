#!/usr/bin/env python3
# ============================================================================
# inchannel_disturbances.py   in-channel training across one disturbed window
# ============================================================================
import argparse
import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import inchannel, loop, train  # noqa: E402
from model.filterbank import filterbank  # noqa: E402
from model.inchannel_train import HISTORY, InChannelBench  # noqa: E402

TARGET_FRAMES = train.TARGET_FRAMES


class Bench(InChannelBench):
    released_at_start = False
    commit_lost = False

    def lane_outputs(self, stream, band, channels, first_frame):
        if not self.released_at_start:
            return super().lane_outputs(stream, band, channels, first_frame)

        # A band that is not released delivers zeros, so the filterbank and
        # equalizer histories of the first window after a release are zero.
        count = self.frames + HISTORY
        x = stream.samples(train.FRAME * (first_frame - HISTORY), train.FRAME * count).copy()
        x[:train.FRAME * HISTORY] = 0
        bins_i, bins_q = filterbank(x, count)
        rows = np.array(channels)
        x_i = bins_i[:, self.bins[rows]].T.copy()
        x_q = bins_q[:, self.bins[rows]].T.copy()
        e_i, e_q = inchannel.lane_path(x_i, x_q, self.delay[rows], self.taps_i[rows], self.taps_q[rows])
        return e_i[:, HISTORY:], e_q[:, HISTORY:]

    def train_window(self, w):
        shape = self.engine.shape.copy()
        super().train_window(w)

        # the lanes and Delta, psi flip, the engine keeps its former shape
        if self.commit_lost:
            self.engine.shape[:] = shape


def comb_registers_reset(bench):
    bench.engine.registers[loop.TARGET_DELAY] = 0


def released_at_start(bench):
    bench.released_at_start = True


def commit_lost(bench):
    bench.commit_lost = True


SCENARIOS = {
    "undisturbed": None,
    "comb registers at reset values": comb_registers_reset,
    "band released at the window start": released_at_start,
    "shape commit lost": commit_lost,
}


def train_pass(bench, w, disturb=None):
    for n in range(3):
        if n == 0 and disturb is not None:
            disturb(bench)
        bench.train_window(w + n)
        if n == 0:
            errors = np.asarray(bench.engine.last["delay_error"]) / 65536.0
            bench.released_at_start = False
            bench.commit_lost = False
            bench.engine.registers[loop.TARGET_DELAY] = inchannel.target_delay()
    spreads = (float(np.ptp(bench.probe_delays(w + 3))), float(np.ptp(bench.dense_delays(w + 3))))
    return w + 3, spreads, errors


def main(argv=None):
    parser = argparse.ArgumentParser(description="spread of the in-channel loop after one disturbed window")
    parser.add_argument("--shape", default="step", choices=("cosine", "slope", "edge", "ripple", "step"))
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--step-offset", type=float, default=0.19375)
    parser.add_argument("--comb-period", type=int, default=12, dest="P")
    parser.add_argument("--settle", type=int, default=14, help="passes before the disturbance")
    parser.add_argument("--after", type=int, default=3, help="passes judged from the disturbed one on")
    args = parser.parse_args(argv)
    if args.settle < 1 or args.after < 1:
        parser.error("--settle and --after must be at least 1")

    offset = args.step_offset if args.shape == "step" else None
    bench = Bench(26, args.P, args.seed, 64.0, args.shape, offset)
    w = 0
    for _ in range(args.settle):
        w, before, _ = train_pass(bench, w)
    print("after %d passes: spread %.5f / %.5f frame (ten probes / dense)" % (args.settle, *before))

    failures = []
    for name, disturb in SCENARIOS.items():
        branch = copy.deepcopy(bench)
        v, first, errors = train_pass(branch, w, disturb)
        history = [first]
        for _ in range(args.after - 1):
            v, spreads, _ = train_pass(branch, v)
            history.append(spreads)
        worst = max(max(pair) for pair in history)
        print("%-34s E %+9.5f to %+9.5f frame, spreads %s" % (
            name, errors.min(), errors.max(), ", ".join("%.5f / %.5f" % pair for pair in history)))
        if worst >= TARGET_FRAMES:
            failures.append("%s: spread %.5f frame, limit %.2f" % (name, worst, TARGET_FRAMES))
    for failure in failures:
        print("FAIL: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
