# ============================================================================
# gdstudy.py   in-channel group-delay study, tone sets and long equalizers
# ============================================================================

import argparse
import json
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from . import comb, loop, train
from .coefficients import round_half_up
from .fixed import rnd, sat, wrap
from .frontend import AdcStream

SMOOTH_SHAPES = ("cosine", "slope", "edge", "ripple")
SEEDS = (1, 2, 3, 4, 5)
STEP_POSITIONS = 17
FINE_POSITIONS = 0.1625 + 0.00625 * np.arange(9)
FIT_EDGE = 0.45
FIT_POINTS = 61
INNER_EDGE = 0.25
TAP_LIMIT = (1 << 17) - 1
NARROW = 17

# tones per bin, equalizer taps, Farrow fraction in use, bulk delay added to
# the equalizer in frames, weight of the tap fit outside the tones, and
# 17-bit equalizer operands (three multipliers for each complex product)
ATTEMPTS = {
    "release": dict(tones=4, taps=4, fraction=True, extra=0.0, outer=0.0, narrow=False),
    "tones": dict(tones=32, taps=4, fraction=True, extra=0.0, outer=0.0, narrow=False),
    "long": dict(tones=32, taps=12, fraction=True, extra=4.0, outer=0.03, narrow=False),
    "merged": dict(tones=32, taps=9, fraction=False, extra=2.0, outer=0.01, narrow=False),
    "merged12": dict(tones=32, taps=12, fraction=False, extra=3.5, outer=0.03, narrow=True),
}


# ----------------------------------------------------------------------------
# tone set
# ----------------------------------------------------------------------------

def tone_offsets(count, P):
    """Offsets of count tones evenly over +-0.25 of the channel rate, grid steps."""
    if count < 2 or (1 << (P - 1)) % count:
        raise ValueError("%d tones do not divide a bin spacing at P = %d" % (count, P))
    spacing = (1 << (P - 1)) // count
    if spacing % 2:
        raise ValueError("tone spacing of %d grid steps is odd at P = %d" % (spacing, P))
    return [(2 * t - count + 1) * spacing // 2 for t in range(count)]


def tone_phase_turns(i, count):
    """Comb phase of tone i with count tones per bin, i*i / (64 count) turns."""
    return (np.asarray(i, dtype=np.float64) ** 2) / (64.0 * count)


def tone_weights(offsets, P):
    """Fit and centre weights of the engine's fit for any number of tones."""
    o = np.asarray(offsets, dtype=np.float64)
    centred = o - o.mean()
    spread = np.sum(centred ** 2)
    slope = round_half_up(-(2.0 ** (P + 15)) * centred / spread)
    centre = round_half_up((2.0 ** 17) * (1.0 / o.size - o.mean() * centred / spread))
    return [int(v) for v in slope], [int(v) for v in centre]


def training_comb(offsets, P):
    """DAC words of a comb with the given offsets on every bin."""
    count = len(offsets)
    grid = []
    index = []
    for k in range(comb.BINS):
        for t, o in enumerate(offsets):
            grid.append(comb.bin_centre(k, P) + o)
            index.append(count * k + t)
    u = comb.synthesize(np.array(grid), tone_phase_turns(np.array(index), count), P)
    return round_half_up(comb.PEAK * u / np.max(np.abs(u)))


def correlate_tones(e_i, e_q, offsets, P):
    """Correlator accumulators (lanes, tones), the arithmetic of loop.correlate for any tone count."""
    e_i = np.atleast_2d(np.asarray(e_i, dtype=np.int64))
    e_q = np.atleast_2d(np.asarray(e_q, dtype=np.int64))
    a = np.zeros((e_i.shape[0], len(offsets)), dtype=np.int64)
    b = np.zeros_like(a)
    for t, offset in enumerate(offsets):
        p = loop.phase_index(offset, P)
        c = loop.cos13(p)
        s = loop.sin13(p)
        a[:, t] = wrap((e_i * c + e_q * s).sum(axis=1), 48)
        b[:, t] = wrap((e_q * c - e_i * s).sum(axis=1), 48)
    return a, b


def reference_phases(k, offsets, target_delay, P):
    """rho_t of bin k for any tone count, turns x 2**20."""
    count = len(offsets)
    rho = []
    for t, o in enumerate(offsets):
        i = count * k + t
        n = comb.bin_centre(k, P) + o
        rho.append(wrap(((i * i) << 14) // count - rnd(n * target_delay, P - 4), 20))
    return np.array(rho, dtype=np.int64)


def unwrap_tones(p):
    p = np.asarray(p, dtype=np.int64)
    q = np.empty_like(p)
    q[..., 0] = p[..., 0]
    for t in range(1, p.shape[-1]):
        q[..., t] = q[..., t - 1] + wrap(p[..., t] - p[..., t - 1], 20)
    return q


# ----------------------------------------------------------------------------
# long equalizer
# ----------------------------------------------------------------------------

def equalize(y_i, y_q, frames, taps_i, taps_q, narrow=False):
    """K-tap form of the lane equalizer, taps (lanes, K) in units of 2**-16.

    With narrow, samples and taps have 17 bits (taps in units of 2**-15), so
    the sums of the three-multiplier complex product fit 18-bit operands.
    """
    if narrow:
        y_i = sat(rnd(np.asarray(y_i, dtype=np.int64), 1), NARROW)
        y_q = sat(rnd(np.asarray(y_q, dtype=np.int64), 1), NARROW)
    taps_i = np.asarray(taps_i, dtype=np.int64)
    taps_q = np.asarray(taps_q, dtype=np.int64)
    lanes = np.arange(y_i.shape[0])[:, None]
    acc_i = 0
    acc_q = 0
    for j in range(taps_i.shape[1]):
        index = frames[None, :] - j
        valid = index >= 0
        h_i = np.where(valid, y_i[lanes, np.clip(index, 0, None)], 0)
        h_q = np.where(valid, y_q[lanes, np.clip(index, 0, None)], 0)
        g_i = taps_i[:, j, None]
        g_q = taps_q[:, j, None]
        acc_i = acc_i + g_i * h_i - g_q * h_q
        acc_q = acc_q + g_i * h_q + g_q * h_i
    shift = 14 if narrow else 16
    return sat(rnd(acc_i, shift), 18), sat(rnd(acc_q, shift), 18)


class TapDesign:
    """Least-squares taps for a response set by the loop state and an in-channel phase correction."""

    def __init__(self, taps, fraction, extra, tone_fractions, outer, narrow=False):
        self.scale = 32768.0 if narrow else 65536.0
        self.limit = (1 << (NARROW - 1)) - 1 if narrow else TAP_LIMIT
        self.taps = taps
        self.fraction = fraction
        self.extra = extra
        self.tones = np.asarray(tone_fractions, dtype=np.float64)

        # the tones inside, a light hold on the response outside
        beyond = np.linspace(-FIT_EDGE, FIT_EDGE, FIT_POINTS)
        beyond = beyond[np.abs(beyond) > INNER_EDGE]
        self.grid = np.concatenate([self.tones, beyond])
        weight = np.concatenate([np.ones(self.tones.size), np.full(beyond.size, outer)])
        basis = np.exp(-2j * np.pi * np.outer(self.grid, np.arange(taps)))
        self.solve = np.linalg.pinv(weight[:, None] * basis) * weight[None, :]
        self.table = np.asarray(loop.tap_table()[0], dtype=np.float64) / 65536.0

    def base(self, f, delta):
        """Response that the loop's delay asks of the equalizer at f (channel rates)."""
        f = np.asarray(f, dtype=np.float64)
        mu = (int(delta) & 0xFFFF) / 65536.0
        if self.fraction:
            entry = self.table[(int(delta) & 0xFFFF) >> 8]
            response = np.exp(-2j * np.pi * np.outer(f, np.arange(4))) @ entry
            return response * np.exp(-2j * np.pi * f * self.extra)
        return np.exp(-2j * np.pi * f * (mu + loop.EQ_DELAY + self.extra))

    def correction(self, f, shape):
        return np.exp(-2j * np.pi * np.interp(f, self.tones, shape))

    def design(self, delta, psi, shape):
        """Taps (I, Q) of one lane and the in-channel correction they realize at the tones."""
        rotation = np.exp(-2j * np.pi * int(psi) / 2.0 ** 20)
        goal = self.base(self.grid, delta) * rotation * self.correction(self.grid, shape)
        g = self.solve @ goal
        taps_i = np.clip(round_half_up(self.scale * g.real), -self.limit - 1, self.limit)
        taps_q = np.clip(round_half_up(self.scale * g.imag), -self.limit - 1, self.limit)
        g = (taps_i + 1j * taps_q) / self.scale
        response = np.exp(-2j * np.pi * np.outer(self.tones, np.arange(self.taps))) @ g
        realized = -np.angle(response / (self.base(self.tones, delta) * rotation)) / (2 * np.pi)
        realized = np.unwrap(realized * 2 * np.pi) / (2 * np.pi)
        return taps_i, taps_q, remove_line(self.tones, realized)


def remove_line(f, values):
    fit = np.polyfit(f, values, 1)
    return values - np.polyval(fit, f)


# ----------------------------------------------------------------------------
# update loop with a tone set
# ----------------------------------------------------------------------------

class StudyLoop(loop.UpdateLoop):
    """The engine of model.loop with any tone set and, for a long equalizer, an in-channel correction."""

    def __init__(self, L, P, registers, offsets, taps=4, fraction=True, extra=0.0, outer=0.0, narrow=False):
        super().__init__(L, P, registers)
        self.offsets = list(offsets)
        self.slope_weights, self.centre_weights = tone_weights(self.offsets, P)
        self.taps = taps
        self.long = taps != 4 or not fraction
        self.tone_fractions = np.array(self.offsets, dtype=np.float64) / (1 << P)
        self.shape = np.zeros((self.channels, len(self.offsets)))
        self.designer = TapDesign(taps, fraction, extra, self.tone_fractions, outer, narrow) if self.long else None

    def default_taps(self):
        if not self.long:
            return loop.default_taps()
        taps_i, taps_q, _ = self.designer.design(loop.DEFAULT_DELTA, 0, np.zeros(len(self.offsets)))
        return taps_i, taps_q

    def measure(self, e_i, e_q, bins):
        target = self.registers[loop.TARGET_DELAY] & 0xFFFFFF
        a, b = correlate_tones(e_i, e_q, self.offsets, self.P)
        phase = loop.cordic_phase(a, b)
        reference = np.array([reference_phases(int(k), self.offsets, target, self.P) for k in bins])
        return wrap(phase - reference, 20)

    def end_of_window(self, w, eq_i, eq_q, state):
        control = self.registers[loop.ENGINE_CONTROL]
        gain_shift, phase_loop = control & 7, bool(control & 0x100)
        untrained = np.asarray(state.get("untrained", np.zeros(self.channels, dtype=bool)), dtype=bool)
        channels = self.subset(w)
        self.windows_completed += 1
        self.pending = None

        rows = np.array(channels)
        bins = np.asarray(state["bin"])[rows]
        residual = self.measure(np.asarray(eq_i)[rows], np.asarray(eq_q)[rows], bins)
        q = unwrap_tones(residual)
        delay_error, phase_error = loop.fit(q, self.slope_weights, self.centre_weights)
        old_delta = np.where(untrained[rows], loop.DEFAULT_DELTA, self.delta[rows])
        old_psi = np.where(untrained[rows], 0, self.psi[rows])
        delta, psi = loop.loop_filter(old_delta, old_psi, delay_error, phase_error, gain_shift, phase_loop)

        shape = np.where(untrained[rows, None], 0.0, self.shape[rows])
        if self.long:
            taps_i = np.zeros((rows.size, self.taps), dtype=np.int64)
            taps_q = np.zeros_like(taps_i)
            for n in range(rows.size):
                # only the part of the residual that no delay and phase explain goes to the shape
                left = remove_line(self.tone_fractions, q[n] / 2.0 ** 20)
                goal = shape[n] + left / 2.0 ** gain_shift
                taps_i[n], taps_q[n], shape[n] = self.designer.design(delta[n], psi[n], goal)
        else:
            taps_i, taps_q = loop.compute_taps(delta, psi)

        writes = []
        mask = [0, 0]
        for n, c in enumerate(channels):
            band, slot = divmod(c, self.L)
            writes.append((band, slot, 0, int(delta[n])))
            for u in range(taps_i.shape[1]):
                data = ((int(taps_i[n, u]) & 0x3FFFF) << 18) | (int(taps_q[n, u]) & 0x3FFFF)
                writes.append((band, slot, 1 + u, data))
            mask[band] |= 1 << slot

        frame = (w + 1) * (1 << self.P) + (1 << (self.P - 2))
        apply = {"frame": frame, "mask": mask}
        self.pending = {"apply": apply, "channels": rows, "delta": delta, "psi": psi, "shape": shape}
        return writes, apply

    def commit(self, apply, applied):
        pending = self.pending
        super().commit(apply, applied)
        if applied and pending is not None and apply is not None:
            for n, c in enumerate(pending["channels"]):
                band, slot = divmod(int(c), self.L)
                if apply["mask"][band] >> slot & 1:
                    self.shape[c] = pending["shape"][n]


# ----------------------------------------------------------------------------
# bench
# ----------------------------------------------------------------------------

class StudyBench(train.Bench):

    def __init__(self, L, P, seed, dispersion, shape, step_offset, attempt):
        spec = ATTEMPTS[attempt]
        registers = loop.default_registers(L, P)
        registers[loop.TARGET_DELAY] += int(round_half_up(65536 * spec["extra"]))
        super().__init__(L, P, seed, dispersion, registers, shape, dense=True, step_offset=step_offset)
        self.attempt = attempt
        self.fraction_in_use = spec["fraction"]
        self.narrow = False
        if attempt == "release":
            return

        self.offsets = tone_offsets(spec["tones"], P)
        train.dense_probe_offsets(P, self.offsets)
        words = training_comb(self.offsets, P)
        self.training = [AdcStream(fe, words) for fe in self.front_ends]
        self.engine = StudyLoop(L, P, self.registers, self.offsets, spec["taps"], spec["fraction"], spec["extra"],
                                spec["outer"], spec["narrow"])
        self.narrow = spec["narrow"]
        default_i, default_q = self.engine.default_taps()
        channels = 2 * L
        self.taps_i = np.tile(np.asarray(default_i, dtype=np.int64).reshape(-1), (channels, 1))
        self.taps_q = np.tile(np.asarray(default_q, dtype=np.int64).reshape(-1), (channels, 1))

    def lane_outputs(self, stream, band, channels, first_frame):
        if self.taps_i.shape[1] == 4 and not self.narrow:
            return super().lane_outputs(stream, band, channels, first_frame)
        count = self.frames + train.HISTORY
        x = stream.samples(train.FRAME * (first_frame - train.HISTORY), train.FRAME * count)
        bins_i, bins_q = train.filterbank(x, count)
        rows = np.array(channels)
        x_i = bins_i[:, self.bins[rows]].T.copy()
        x_q = bins_q[:, self.bins[rows]].T.copy()
        local = np.arange(count)
        y_i, y_q = train.farrow_lanes(x_i, x_q, local, self.delay[rows], self.fraction[rows])
        e_i, e_q = equalize(y_i, y_q, local, self.taps_i[rows], self.taps_q[rows], self.narrow)
        return e_i[:, train.HISTORY:], e_q[:, train.HISTORY:]

    def land(self, writes):
        super().land(writes)
        if not self.fraction_in_use:
            # the equalizer carries the fraction, so the Farrow only delays by whole frames
            self.fraction[:] = 0


# ----------------------------------------------------------------------------
# runs
# ----------------------------------------------------------------------------

def first_pass_below(history, limit=train.TARGET_FRAMES):
    """First pass from which the spread stays below the limit, or None."""
    for index, entry in enumerate(history):
        if all(later < limit for later in history[index:]):
            return entry
    return None


def equalizer_gain(bench):
    """Largest and smallest equalizer gain in dB over all lanes, inside and outside +-0.25 of the channel rate."""
    scale = 32768.0 if bench.narrow else 65536.0
    taps = (bench.taps_i + 1j * bench.taps_q) / scale
    f = np.linspace(-0.5, 0.5, 513)
    gain = 20 * np.log10(np.abs(taps @ np.exp(-2j * np.pi * np.outer(np.arange(taps.shape[1]), f))))
    inside = np.abs(f) <= INNER_EDGE
    return {"inside_db": [round(float(gain[:, inside].min()), 3), round(float(gain[:, inside].max()), 3)],
            "outside_db": [round(float(gain[:, ~inside].min()), 3), round(float(gain[:, ~inside].max()), 3)]}


def study_run(attempt, shape, seed, step_offset=None, L=26, P=13, passes=16, dispersion=64.0):
    bench = StudyBench(L, P, seed, dispersion, shape, step_offset, attempt)
    start = time.time()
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
    settled = first_pass_below(both)
    return {
        "attempt": attempt, "shape": shape, "seed": seed, "step_offset": step_offset, "L": L, "P": P,
        "passes": passes, "target_frames": bench.registers[loop.TARGET_DELAY] / 65536.0,
        "probe_spread": [round(v, 6) for v in probe],
        "dense_spread": [round(v, 6) for v in dense],
        "pass_met": None if settled is None else both.index(settled),
        "D": [int(bench.delay.min()), int(bench.delay.max())],
        "equalizer_gain": equalizer_gain(bench),
        "seconds": round(time.time() - start, 1),
    }


def sweep_jobs(step_only=False, smooth_only=False, fine=False):
    if fine:
        # around the worst offsets of the coarse sweep, and the offsets the seeds draw
        positions = np.concatenate([-FINE_POSITIONS[::-1], FINE_POSITIONS])
        return ([("step", seed, float(offset)) for offset in positions for seed in SEEDS]
                + [("step", seed, None) for seed in SEEDS])
    jobs = []
    if not step_only:
        jobs += [(shape, seed, None) for shape in SMOOTH_SHAPES for seed in SEEDS]
    if not smooth_only:
        positions = np.linspace(-0.25, 0.25, STEP_POSITIONS)
        jobs += [("step", seed, float(offset)) for offset in positions for seed in SEEDS]
    return jobs


def summarize(runs):
    out = {}
    for group, keep in (("smooth", lambda r: r["shape"] != "step"), ("step", lambda r: r["shape"] == "step")):
        chosen = [r for r in runs if keep(r)]
        if not chosen:
            continue
        probe = [r["probe_spread"][-1] for r in chosen]
        dense = [r["dense_spread"][-1] for r in chosen]
        passes = [r["pass_met"] for r in chosen]
        out[group] = {
            "runs": len(chosen),
            "probe_max": max(probe), "dense_max": max(dense),
            "met_both": sum(1 for a, b in zip(probe, dense) if a < train.TARGET_FRAMES and b < train.TARGET_FRAMES),
            "pass_met_max": None if None in passes else max(passes),
        }
    return out


def main(argv=None):
    parser = argparse.ArgumentParser(description="in-channel group-delay study on the bit-exact path")
    parser.add_argument("--attempt", choices=sorted(ATTEMPTS), required=True)
    parser.add_argument("--shape", choices=SMOOTH_SHAPES + ("step",), help="one run of this shape")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--step-offset", type=float)
    parser.add_argument("--passes", type=int, default=16)
    parser.add_argument("--sweep", choices=("all", "step", "smooth", "fine"),
                        help="smooth shapes and seeds 1 to 5, and the step at 17 positions and seeds 1 to 5; "
                             "fine is the step at 0.1625 to 0.2125 either side and at the drawn offsets")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True, help="JSON file of the results")
    args = parser.parse_args(argv)
    if (args.shape is None) == (args.sweep is None):
        parser.error("give either --shape or --sweep")

    if args.shape:
        runs = [study_run(args.attempt, args.shape, args.seed, args.step_offset, passes=args.passes)]
    else:
        jobs = sweep_jobs(args.sweep == "step", args.sweep == "smooth", args.sweep == "fine")
        with ProcessPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
            futures = [pool.submit(study_run, args.attempt, shape, seed, offset, passes=args.passes)
                       for shape, seed, offset in jobs]
            runs = []
            for future in futures:
                runs.append(future.result())
                r = runs[-1]
                print("%-7s %-6s seed %d offset %6s  probe %.5f  dense %.5f  met at pass %s"
                      % (r["attempt"], r["shape"], r["seed"], "-" if r["step_offset"] is None else "%+.4f" % r["step_offset"],
                         r["probe_spread"][-1], r["dense_spread"][-1], r["pass_met"]), flush=True)
    result = {"attempt": args.attempt, "settings": ATTEMPTS[args.attempt],
              "command": "python3 -m model.gdstudy " + " ".join(sys.argv[1:] if argv is None else argv),
              "summary": summarize(runs), "runs": runs}
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    for group, figures in result["summary"].items():
        print("%s: %d runs, probe spread up to %.5f, dense up to %.5f, %d met on both, met by pass %s"
              % (group, figures["runs"], figures["probe_max"], figures["dense_max"], figures["met_both"],
                 figures["pass_met_max"]))
    met = all(r["probe_spread"][-1] < train.TARGET_FRAMES and r["dense_spread"][-1] < train.TARGET_FRAMES
              for r in runs)
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
