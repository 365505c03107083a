# ============================================================================
# train.py   full-size calibration training run with probe tones
# ============================================================================

import argparse
import json
import os
import sys
import time

import numpy as np

from . import chip, comb, loop
from .coefficients import round_half_up
from .filterbank import filterbank
from .frontend import SHAPES, AdcStream, FrontEnd
from .lanes import equalizer_lanes, farrow_lanes

FRAME = 32
HISTORY = 32
LINK_RELEASE = 512
PROBE_FRACTIONS = (-0.2, -0.175, -0.125, -0.075, -0.025, 0.025, 0.075, 0.125, 0.175, 0.2)
DENSE_PROBES = 64
DENSE_PHASE_DIVISOR = 4096
TARGET_FRAMES = 0.01


def lane_bins(L):
    """Bins of the lanes of one band, spread over 0 to 31 so the band edges are trained."""
    return [int(b) for b in round_half_up(np.linspace(0, 31, L))]


def probe_offsets(P):
    return [int(v) for v in round_half_up(np.array(PROBE_FRACTIONS) * (1 << P))]


def dense_probe_offsets(P, training=None):
    """Offsets of the dense probes of one bin, grid steps; none may be a training tone."""
    if not 8 <= P <= 13:
        raise ValueError("comb period P = %r outside 8 to 13" % (P,))
    offsets = [(2 * j - DENSE_PROBES + 1) << (P - 8) for j in range(DENSE_PROBES)]
    clash = sorted(set(offsets) & set(training or []))
    if clash:
        raise ValueError("dense probes on training tones at offsets %s" % clash)
    return offsets


def phase_slope(grid, residual):
    """Least-squares slope, turns per grid step, of residual phases unwrapped along the probes."""
    grid = np.asarray(grid, dtype=np.float64)
    residual = np.asarray(residual, dtype=np.float64)
    if grid.ndim != 1 or grid.shape != residual.shape or grid.size < 3:
        raise ValueError("need one residual phase for each of at least three probes")
    if not np.all(np.isfinite(residual)):
        raise ValueError("residual phase not finite")
    if not np.all(np.diff(grid) > 0):
        raise ValueError("probe grid not in ascending order")
    residual = np.unwrap(residual * 2 * np.pi) / (2 * np.pi)
    return np.polyfit(grid, residual, 1)[0]


# ----------------------------------------------------------------------------
# probe comb
# ----------------------------------------------------------------------------

def probe_comb(P, offsets=None, divisor=256.0):
    """DAC probe comb on every bin, and the grid index and phase of every probe."""
    offsets = probe_offsets(P) if offsets is None else offsets
    grid = []
    phase = []
    for k in range(comb.BINS):
        for t, o in enumerate(offsets):
            i = len(offsets) * k + t
            grid.append(comb.bin_centre(k, P) + o)
            phase.append((i * i) / divisor)
    grid = np.array(grid)
    phase = np.array(phase)
    u = comb.synthesize(grid, phase, P)
    words = round_half_up(comb.PEAK * u / np.max(np.abs(u)))
    return words, grid.reshape(comb.BINS, -1), phase.reshape(comb.BINS, -1)


# ----------------------------------------------------------------------------
# bench
# ----------------------------------------------------------------------------

class Bench:
    """Both bands from ADC words to equalizer outputs, with the update loop."""

    def __init__(self, L, P, seed, dispersion, registers=None, shape="cosine", dense=False, step_offset=None):
        self.L = L
        self.P = P
        self.frames = 1 << P
        self.bins = np.array(lane_bins(L) * 2)
        self.registers = registers or loop.default_registers(L, P)
        self.offsets = comb.comb_registers_offsets(self.registers)
        self.target = self.registers[loop.TARGET_DELAY] / 65536.0

        self.front_ends = [FrontEnd(band, seed, dispersion=dispersion, shape=shape, step_offset=step_offset)
                           for band in range(2)]
        training = comb.dac_samples(self.offsets, P)
        probes, self.probe_grid, self.probe_phase = probe_comb(P)
        self.training = [AdcStream(fe, training) for fe in self.front_ends]
        self.probes = [AdcStream(fe, probes) for fe in self.front_ends]
        self.dense = None
        if dense:
            words, grid, phase = probe_comb(P, dense_probe_offsets(P, self.offsets), DENSE_PHASE_DIVISOR)
            self.dense = ([AdcStream(fe, words) for fe in self.front_ends], grid, phase)

        self.engine = loop.UpdateLoop(L, P, self.registers)
        channels = 2 * L
        default_i, default_q = loop.default_taps()
        self.delay = np.full(channels, loop.DEFAULT_DELTA >> 16, dtype=np.int64)
        self.fraction = np.zeros(channels, dtype=np.int64)
        self.taps_i = np.tile(default_i, (channels, 1))
        self.taps_q = np.tile(default_q, (channels, 1))
        self.untrained = np.ones(channels, dtype=bool)

    def lane_outputs(self, stream, band, channels, first_frame):
        """Equalizer outputs (rows, 2**P) of the given channels of one band."""
        count = self.frames + HISTORY
        x = stream.samples(FRAME * (first_frame - HISTORY), FRAME * count)
        bins_i, bins_q = filterbank(x, count)
        rows = np.array(channels)
        x_i = bins_i[:, self.bins[rows]].T.copy()
        x_q = bins_q[:, self.bins[rows]].T.copy()
        local = np.arange(count)
        y_i, y_q = farrow_lanes(x_i, x_q, local, self.delay[rows], self.fraction[rows])
        e_i, e_q = equalizer_lanes(y_i, y_q, local, self.taps_i[rows], self.taps_q[rows])
        return e_i[:, HISTORY:], e_q[:, HISTORY:]

    def state(self):
        return {"D": self.delay, "f": self.fraction, "taps_i": self.taps_i, "taps_q": self.taps_q,
                "untrained": self.untrained, "bin": self.bins}

    def train_window(self, w):
        channels = 2 * self.L
        eq_i = np.zeros((channels, self.frames), dtype=np.int64)
        eq_q = np.zeros((channels, self.frames), dtype=np.int64)
        subset = self.engine.subset(w)
        for band in range(2):
            rows = [c for c in subset if c // self.L == band]
            if rows:
                e_i, e_q = self.lane_outputs(self.training[band], band, rows, w * self.frames)
                eq_i[rows] = e_i
                eq_q[rows] = e_q
        writes, apply = self.engine.end_of_window(w, eq_i, eq_q, self.state())
        self.land(writes)
        if apply is not None:
            for band in range(2):
                for slot in range(self.L):
                    if apply["mask"][band] >> slot & 1:
                        self.untrained[band * self.L + slot] = False
        self.engine.commit(apply, True)

    def land(self, writes):
        """Coefficient port writes, taken as flipped at the apply frame."""
        for band, slot, sel, data in writes:
            c = band * self.L + slot
            if sel == 0:
                self.delay[c] = data >> 16
                self.fraction[c] = data & 0xFFFF
            else:
                self.taps_i[c, sel - 1] = loop.wrap(data >> 18, 18)
                self.taps_q[c, sel - 1] = loop.wrap(data & 0x3FFFF, 18)

    def probe_delays(self, w):
        """Group delay (frames) of every channel from the probe tones of window w."""
        return self.measure_delays(self.probes, self.probe_grid, self.probe_phase, w)

    def dense_delays(self, w):
        """Group delay (frames) of every channel from the dense probes of window w."""
        return self.measure_delays(*self.dense, w, spectrum=True)

    def measure_delays(self, streams, probe_grid, probe_phase, w, spectrum=False):
        delays = np.zeros(2 * self.L)
        m = np.arange(self.frames)
        bases = {}
        for band in range(2):
            rows = list(range(band * self.L, (band + 1) * self.L))
            e_i, e_q = self.lane_outputs(streams[band], band, rows, w * self.frames)
            e = e_i.astype(np.float64) + 1j * e_q
            transform = np.fft.fft(e, axis=1) if spectrum else None
            for n, c in enumerate(rows):
                k = self.bins[c]
                grid = probe_grid[k]
                offsets = grid - comb.bin_centre(k, self.P)
                if spectrum:
                    measured = np.angle(transform[n, offsets % self.frames]) / (2 * np.pi)
                else:
                    key = tuple(offsets)
                    if key not in bases:
                        bases[key] = np.exp(-2j * np.pi * np.outer(offsets, m) / self.frames)
                    measured = np.angle(bases[key] @ e[n]) / (2 * np.pi)
                residual = measured - probe_phase[k] + grid * self.target / self.frames
                delays[c] = self.target - phase_slope(grid, residual) * self.frames
        return delays

    def front_end_delays(self):
        """Front-end group delay (frames) at each channel's bin centre."""
        out = np.zeros(2 * self.L)
        for c in range(2 * self.L):
            f = (self.bins[c] + 0.5) / 64.0
            out[c] = self.front_ends[c // self.L].group_delay(f)[0] / FRAME
        return out

    def front_end_in_channel(self):
        """Peak-to-peak front-end group delay (frames) over each channel's probe band."""
        out = np.zeros(2 * self.L)
        offsets = np.linspace(PROBE_FRACTIONS[0], PROBE_FRACTIONS[-1], 161) / FRAME
        for c in range(2 * self.L):
            f = (self.bins[c] + 0.5) / 64.0 + offsets
            out[c] = np.ptp(self.front_ends[c // self.L].group_delay(f)) / FRAME
        return out

    def fit_disagreement(self):
        """Front-end group delay (frames) fitted over the probes minus that over the training tones.

        The loop zeroes the delay seen by the four training tones, so this
        difference is what the probe measurement keeps of the front end.
        """
        samples = FRAME << self.P
        out = np.zeros(2 * self.L)
        for c in range(2 * self.L):
            k = self.bins[c]
            front_end = self.front_ends[c // self.L]
            slopes = []
            for grid in (self.probe_grid[k], comb.bin_centre(k, self.P) + np.array(self.offsets)):
                grid = grid.astype(np.float64)
                slopes.append(-np.polyfit(grid, front_end.phase(grid / samples), 1)[0] * self.frames)
            out[c] = slopes[0] - slopes[1]
        return out

    def dense_disagreement(self):
        """Front-end group delay (frames) fitted over the dense probes minus that over the ten probes."""
        samples = FRAME << self.P
        offsets = np.array(dense_probe_offsets(self.P))
        out = np.zeros(2 * self.L)
        for c in range(2 * self.L):
            k = self.bins[c]
            front_end = self.front_ends[c // self.L]
            slopes = []
            for grid in (comb.bin_centre(k, self.P) + offsets, self.probe_grid[k]):
                grid = grid.astype(np.float64)
                slopes.append(-np.polyfit(grid, front_end.phase(grid / samples), 1)[0] * self.frames)
            out[c] = slopes[0] - slopes[1]
        return out


# ----------------------------------------------------------------------------
# run
# ----------------------------------------------------------------------------

def summarize(delays):
    spread = float(np.ptp(delays))
    return {"spread_frames": spread, "spread_ns": spread * 320.0,
            "min_frames": float(delays.min()), "max_frames": float(delays.max())}


def run(L, P, passes, seed, dispersion, report=print, overrides=None, shape="cosine", dense=False,
        step_offset=None):
    registers = loop.default_registers(L, P)
    registers.update(overrides or {})
    bench = Bench(L, P, seed, dispersion, registers, shape, dense, step_offset)
    front = bench.front_end_delays()
    in_channel = bench.front_end_in_channel()
    disagreement = bench.fit_disagreement()
    report("L=%d P=%d seed=%d shape=%s dispersion=%.1f samples, target %.6f frames"
           % (L, P, seed, shape, dispersion, bench.target))
    report("front-end group delay at bin centres: %.4f to %.4f frames, peak to peak %.4f and %.4f by band"
           % (front.min(), front.max(), np.ptp(front[:L]), np.ptp(front[L:])))
    report("front-end group delay within a probe band: up to %.4f frames peak to peak" % in_channel.max())
    report("probe fit minus tone fit of the front end: %+.5f to %+.5f frames, peak to peak %.5f"
           % (disagreement.min(), disagreement.max(), np.ptp(disagreement)))

    if dense:
        dense_front = bench.dense_disagreement()
        report("dense fit minus probe fit of the front end: %+.5f to %+.5f frames, peak to peak %.5f"
               % (dense_front.min(), dense_front.max(), np.ptp(dense_front)))

    history = []
    dense_history = []
    w = 0
    delays = bench.probe_delays(0)
    history.append(dict(pass_index=0, windows=0, **summarize(delays)))
    report("pass %2d  spread %.5f frames (%.3f ns)" % (0, history[-1]["spread_frames"], history[-1]["spread_ns"]))
    if dense:
        dense_delays = bench.dense_delays(0)
        dense_history.append(dict(pass_index=0, windows=0, **summarize(dense_delays)))
    for p in range(1, passes + 1):
        start = time.time()
        for _ in range(3):
            bench.train_window(w)
            w += 1
        delays = bench.probe_delays(w)
        history.append(dict(pass_index=p, windows=w, **summarize(delays)))
        line = ("pass %2d  spread %.5f frames (%.3f ns)  mean error %+.5f"
                % (p, history[-1]["spread_frames"], history[-1]["spread_ns"], float(np.mean(delays) - bench.target)))
        if dense:
            dense_delays = bench.dense_delays(w)
            dense_history.append(dict(pass_index=p, windows=w, **summarize(dense_delays)))
            line += "  dense %.5f" % dense_history[-1]["spread_frames"]
        report(line + "  %.0f s" % (time.time() - start))

    converter = delays - front
    pin_to_link = converter * FRAME + LINK_RELEASE
    result = {
        "L": L, "P": P, "seed": seed, "shape": shape, "dispersion_samples": dispersion, "passes": passes,
        "target_frames": bench.target,
        "registers": {"%04x" % a: v for a, v in sorted(bench.registers.items())},
        "history": history,
        "final": summarize(delays),
        "channel_delay_frames": [round(float(v), 6) for v in delays],
        "channel_D": [int(v) for v in bench.delay],
        "channel_f": [int(v) for v in bench.fraction],
        "front_end_frames": [round(float(v), 6) for v in front],
        "front_end_peak_to_peak_frames": {"band0": float(np.ptp(front[:L])), "band1": float(np.ptp(front[L:])),
                                          "all": float(np.ptp(front))},
        "front_end_in_channel_frames": [round(float(v), 6) for v in in_channel],
        "fit_disagreement_frames": [round(float(v), 6) for v in disagreement],
        "adc_to_equalizer_frames": {"min": float(converter.min()), "max": float(converter.max())},
        "pin_to_link_samples_without_capture": {"min": float(pin_to_link.min()), "max": float(pin_to_link.max())},
    }
    if step_offset is not None:
        result["step_offset"] = step_offset
    if dense:
        result["dense"] = {
            "history": dense_history,
            "final": summarize(dense_delays),
            "channel_delay_frames": [round(float(v), 6) for v in dense_delays],
            "front_end_dense_minus_probe_frames": [round(float(v), 6) for v in dense_front],
        }
    return result


# ----------------------------------------------------------------------------
# short testbench case
# ----------------------------------------------------------------------------

SHORT_WINDOWS = 7
WRITE_SPACING = 64
STROBE_SPACING = 256 * FRAME
WRITE_LATENCY = 200
CONTROL = 0x0002
ALIGN_ENABLE = 1 << 0
COMB_RUN = 1 << 1
TRAIN_ENABLE = 1 << 2
UNTRAINED_INVALID = 1 << 3
LANE_STATE_AFTER = 40
LANE_STATE_SPACING = 100


def short_case(L=26, P=8, seed=1, windows=SHORT_WINDOWS, late_comb=False, name="train_short", generator=""):
    """Training case for the top-level testbench: cold start, two passes at P = 8.

    With late_comb, training is enabled at the alignment and COMB_RUN lands in
    the middle of window 0, so the comb starts at the boundary of window 1.
    Every lane's LANE_STATE is read back after the last apply.
    """
    control = ALIGN_ENABLE | TRAIN_ENABLE | UNTRAINED_INVALID | (0 if late_comb else COMB_RUN)
    writes = [(0x0005, P)]
    for band, base in enumerate((0x0100, 0x0120)):
        writes += [(base + slot, bin_number | 0x100) for slot, bin_number in enumerate(lane_bins(L))]
    for base in (0x0200, 0x0220):
        writes += [(base + slot, 6) for slot in range(L)]
    writes += sorted(loop.default_registers(L, P).items())
    writes += [(0x0006, 3), (CONTROL, control)]
    timed = [[WRITE_SPACING * (n + 1), address, value] for n, (address, value) in enumerate(writes)]

    align = STROBE_SPACING * (1 + timed[-1][0] // STROBE_SPACING)
    period = 1 << P
    skip = []
    if late_comb:
        # in force half a frame ahead of the middle frame of window 0
        landing = period // 2
        timed.append([align + FRAME * landing - FRAME // 2 - WRITE_LATENCY, CONTROL, control | COMB_RUN])
        skip.append([landing - chip.SKIP_BEFORE_REQUANTIZER, landing + chip.SKIP_AFTER])

    # LANE_STATE after the last apply, and with late_comb also after the
    # apply of window 2, when one subset is still untrained
    lead = period >> 2
    last_apply = windows * period + lead
    applies = [3 * period + lead, last_apply] if late_comb else [last_apply]
    lane_state = [align + FRAME * (frame + LANE_STATE_AFTER) for frame in applies]
    reads_end = lane_state[-1] + LANE_STATE_SPACING * 2 * L
    last_frame = max(last_apply + 63, -(-(reads_end - align) // FRAME) + 8)
    samples = align + FRAME * (last_frame + 1) + 1024
    front_end = {"kind": "function", "module": "model.frontend", "name": "case_stimulus",
                 "args": {"seed": seed, "dispersion": 64.0}}
    compare = {"first_frame": 0, "last_frame": last_frame}
    if skip:
        compare["skip"] = skip
    return {
        "name": name,
        "generator": generator,
        "L": L, "P": P, "seed": seed, "samples": samples,
        "strobes": list(range(align, samples - 1024, STROBE_SPACING)),
        "writes": timed,
        "lane_state": lane_state,
        "stimulus": {"adc0": [front_end, {"kind": "noise", "rms": 1.0}],
                     "adc1": [front_end, {"kind": "noise", "rms": 1.0}]},
        "compare": compare,
    }


def build_parser():
    parser = argparse.ArgumentParser(description="train the calibration loop against the synthetic front end")
    parser.add_argument("--passes", type=int, default=10)
    parser.add_argument("--lanes", type=int, default=26)
    parser.add_argument("--comb-period", type=int, default=13, dest="P")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--dispersion", type=float, default=64.0, help="peak-to-peak group delay, samples")
    parser.add_argument("--shape", choices=sorted(SHAPES), default="cosine", help="front-end group-delay shape")
    parser.add_argument("--step-offset", type=float, help="step position from the bin centre, channel rates")
    parser.add_argument("--dense-probes", action="store_true",
                        help="both measures, the default, kept for the commands of earlier runs")
    parser.add_argument("--ten-probes-only", action="store_true",
                        help="measure and judge the ten probes only")
    parser.add_argument("--set", action="append", default=[], metavar="ADDRESS=VALUE",
                        help="override a comb-domain register, hex address")
    parser.add_argument("--short-case", metavar="PATH", help="write the short testbench case and stop")
    parser.add_argument("--full-case", metavar="PATH", help="write the full-length testbench case and stop")
    parser.add_argument("--out")
    return parser


def judges_dense(args):
    return not args.ten_probes_only


def main(argv=None):
    parser = build_parser()
    args = parser.parse_args(argv)
    if args.dense_probes and args.ten_probes_only:
        parser.error("--dense-probes and --ten-probes-only exclude each other")
    dense = judges_dense(args)
    if args.short_case or args.full_case:
        path = args.short_case or args.full_case
        option = "--short-case" if args.short_case else "--full-case"
        generator = "python3 -m model.train --lanes %d %s %s" % (args.lanes, option, path)
        if args.short_case:
            case = short_case(L=args.lanes, late_comb=True, generator=generator)
        else:
            case = short_case(L=args.lanes, P=13, windows=7, name="train_full", generator=generator)
        with open(path, "w") as handle:
            json.dump(case, handle, indent=1)
            handle.write("\n")
        return 0
    if not args.out:
        parser.error("--out is required")
    overrides = {}
    for item in args.set:
        address, value = item.split("=")
        overrides[int(address, 16)] = int(value, 0)

    os.makedirs(args.out, exist_ok=True)
    result = run(args.lanes, args.P, args.passes, args.seed, args.dispersion,
                 report=lambda line: print(line, flush=True), overrides=overrides, shape=args.shape,
                 dense=dense, step_offset=args.step_offset)
    with open(os.path.join(args.out, "result.json"), "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    final = result["final"]
    print("final spread %.5f frames (%.3f ns), target below 0.01 frame" % (final["spread_frames"], final["spread_ns"]))
    met = final["spread_frames"] < TARGET_FRAMES
    if dense:
        spread = result["dense"]["final"]["spread_frames"]
        print("final spread on the dense probes %.5f frames (%.3f ns)" % (spread, spread * 320.0))
        met = met and spread < TARGET_FRAMES
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
