# ============================================================================
# inchannel_train.py   training runs of the in-channel equalizer loop
# ============================================================================

import argparse
import json
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from . import inchannel, loop, train
from .filterbank import filterbank
from .frontend import NOISE_RMS, AdcStream, FrontEnd

HISTORY = 40
SMOOTH_SHAPES = ("cosine", "slope", "edge", "ripple")
SEEDS = (1, 2, 3, 4, 5)
STEP_POSITIONS = 17
FINE_POSITIONS = 0.1625 + 0.00625 * np.arange(9)
JUDGED_PASSES = 4
MAX_JOBS = 4


class InChannelBench(train.Bench):
    """Both bands from ADC words to equalizer outputs with the in-channel loop."""

    def __init__(self, L, P, seed, dispersion, shape="cosine", step_offset=None, noise=NOISE_RMS):
        inchannel.check_period(P)
        self.L = L
        self.P = P
        self.frames = 1 << P
        self.bins = np.array(train.lane_bins(L) * 2)
        self.registers = inchannel.registers(L, P)
        self.offsets = inchannel.tone_offsets(P)
        self.target = self.registers[loop.TARGET_DELAY] / 65536.0

        self.front_ends = [FrontEnd(band, seed, dispersion=dispersion, shape=shape, step_offset=step_offset,
                                    noise_rms=noise) for band in range(2)]
        comb = inchannel.comb_samples(P)
        probes, self.probe_grid, self.probe_phase = train.probe_comb(P)
        words, grid, phase = train.probe_comb(P, train.dense_probe_offsets(P, self.offsets), train.DENSE_PHASE_DIVISOR)
        self.training = [AdcStream(fe, comb) for fe in self.front_ends]
        self.probes = [AdcStream(fe, probes) for fe in self.front_ends]
        self.dense = ([AdcStream(fe, words) for fe in self.front_ends], grid, phase)

        self.engine = inchannel.InChannelLoop(L, P, self.registers)
        channels = 2 * L
        default_i, default_q = inchannel.default_taps()
        self.delay = np.full(channels, inchannel.DEFAULT_DELTA >> 16, dtype=np.int64)
        self.fraction = np.zeros(channels, dtype=np.int64)
        self.taps_i = np.tile(default_i, (channels, 1))
        self.taps_q = np.tile(default_q, (channels, 1))
        self.untrained = np.ones(channels, dtype=bool)

    def lane_outputs(self, stream, band, channels, first_frame):
        count = self.frames + HISTORY
        x = stream.samples(train.FRAME * (first_frame - HISTORY), train.FRAME * count)
        bins_i, bins_q = filterbank(x, count)
        rows = np.array(channels)
        x_i = bins_i[:, self.bins[rows]].T.copy()
        x_q = bins_q[:, self.bins[rows]].T.copy()
        e_i, e_q = inchannel.lane_path(x_i, x_q, self.delay[rows], self.taps_i[rows], self.taps_q[rows])
        return e_i[:, HISTORY:], e_q[:, HISTORY:]

    def land(self, writes):
        for band, slot, sel, data in writes:
            c = band * self.L + slot
            if sel == 0:
                # the fraction stays in the engine, the lane takes whole frames only
                self.delay[c] = data >> 16
            else:
                self.taps_i[c, sel - 1], self.taps_q[c, sel - 1] = inchannel.unpack_tap(data)


# ----------------------------------------------------------------------------
# runs
# ----------------------------------------------------------------------------

def judged(history, passes=JUDGED_PASSES):
    return max(history[-passes:])


def first_pass_below(history, limit=train.TARGET_FRAMES):
    for index in range(len(history)):
        if all(v < limit for v in history[index:]):
            return index
    return None


def run(shape, seed, step_offset=None, L=26, P=13, passes=16, dispersion=64.0, noise=NOISE_RMS):
    start = time.time()
    bench = InChannelBench(L, P, seed, dispersion, shape, step_offset, noise)
    probe = [float(np.ptp(bench.probe_delays(0)))]
    dense = [float(np.ptp(bench.dense_delays(0)))]
    w = 0
    for _ in range(passes):
        for _ in range(3):
            bench.train_window(w)
            w += 1
        probe.append(float(np.ptp(bench.probe_delays(w))))
        dense.append(float(np.ptp(bench.dense_delays(w))))
    both = [max(a, b) for a, b in zip(probe, dense)]
    last_probe = judged(probe)
    last_dense = judged(dense)
    return {
        "shape": shape, "seed": seed, "step_offset": step_offset, "L": L, "P": P, "passes": passes,
        "noise_rms": noise, "target_frames": bench.target,
        "probe_spread": [round(v, 6) for v in probe],
        "dense_spread": [round(v, 6) for v in dense],
        "probe_judged": round(last_probe, 6), "dense_judged": round(last_dense, 6),
        "met": last_probe < train.TARGET_FRAMES and last_dense < train.TARGET_FRAMES,
        "pass_met": first_pass_below(both),
        "D": [int(bench.delay.min()), int(bench.delay.max())],
        "taps": [int(min(bench.taps_i.min(), bench.taps_q.min())), int(max(bench.taps_i.max(), bench.taps_q.max()))],
        "seconds": round(time.time() - start, 1),
    }


def sweep_jobs(name):
    if name == "fine":
        positions = np.concatenate([-FINE_POSITIONS[::-1], FINE_POSITIONS])
        return ([("step", seed, float(offset)) for offset in positions for seed in SEEDS]
                + [("step", seed, None) for seed in SEEDS])
    jobs = []
    if name in ("step", "all"):
        positions = np.linspace(-0.25, 0.25, STEP_POSITIONS)
        jobs += [("step", seed, float(offset)) for offset in positions for seed in SEEDS]
    if name in ("smooth", "all"):
        jobs += [(shape, seed, None) for shape in SMOOTH_SHAPES for seed in SEEDS]
    return jobs


def summarize(runs):
    probe = [r["probe_judged"] for r in runs]
    dense = [r["dense_judged"] for r in runs]
    worst = max(runs, key=lambda r: max(r["probe_judged"], r["dense_judged"]))
    figure = max(worst["probe_judged"], worst["dense_judged"])
    passes = [r["pass_met"] for r in runs]
    return {
        "runs": len(runs), "met": sum(1 for r in runs if r["met"]),
        "probe_max": max(probe), "dense_max": max(dense),
        "worst": {"shape": worst["shape"], "seed": worst["seed"], "step_offset": worst["step_offset"],
                  "frames": figure, "margin": round(1.0 - figure / train.TARGET_FRAMES, 4)},
        "pass_met_max": None if None in passes else max(passes),
    }


def describe(r):
    offset = "-" if r["step_offset"] is None else "%+.5f" % r["step_offset"]
    return ("%-6s seed %d offset %9s noise %4.1f  last four passes: probe %.5f dense %.5f  %s  met at pass %s  %.0f s"
            % (r["shape"], r["seed"], offset, r["noise_rms"], r["probe_judged"], r["dense_judged"],
               "met" if r["met"] else "MISSED", r["pass_met"], r["seconds"]))


def main(argv=None):
    parser = argparse.ArgumentParser(description="train the in-channel equalizer loop on the bit-exact path")
    parser.add_argument("--shape", choices=SMOOTH_SHAPES + ("step",), help="one run of this shape")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--step-offset", type=float, help="step position from the bin centre, channel rates")
    parser.add_argument("--noise", type=float, default=NOISE_RMS, help="ADC noise, LSB rms")
    parser.add_argument("--passes", type=int, default=16)
    parser.add_argument("--comb-period", type=int, default=13, dest="P")
    parser.add_argument("--lanes", type=int, default=26)
    parser.add_argument("--sweep", choices=("step", "smooth", "all", "fine"),
                        help="step: 17 offsets at seeds 1 to 5; smooth: four shapes at seeds 1 to 5; "
                             "fine: 0.1625 to 0.2125 either side and the drawn offsets")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--out", required=True, help="JSON file of the results")
    args = parser.parse_args(argv)
    if (args.shape is None) == (args.sweep is None):
        parser.error("give either --shape or --sweep")
    if not 1 <= args.jobs <= MAX_JOBS:
        parser.error("--jobs must be 1 to %d" % MAX_JOBS)

    options = dict(L=args.lanes, P=args.P, passes=args.passes, noise=args.noise)
    if args.shape:
        runs = [run(args.shape, args.seed, args.step_offset, **options)]
        print(describe(runs[0]), flush=True)
    else:
        with ProcessPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run, shape, seed, offset, **options) for shape, seed, offset in sweep_jobs(args.sweep)]
            runs = []
            for future in futures:
                runs.append(future.result())
                print(describe(runs[-1]), flush=True)

    result = {"command": "python3 -m model.inchannel_train " + " ".join(sys.argv[1:] if argv is None else argv),
              "summary": summarize(runs), "runs": runs}
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    summary = result["summary"]
    print("%d runs, %d met on both measures over the last %d passes; probe up to %.5f, dense up to %.5f; "
          "worst %.5f frame (%s seed %d offset %s), margin %.1f%%"
          % (summary["runs"], summary["met"], JUDGED_PASSES, summary["probe_max"], summary["dense_max"],
             summary["worst"]["frames"], summary["worst"]["shape"], summary["worst"]["seed"],
             summary["worst"]["step_offset"], 100 * summary["worst"]["margin"]))
    return 0 if summary["met"] == summary["runs"] else 1


if __name__ == "__main__":
    sys.exit(main())
