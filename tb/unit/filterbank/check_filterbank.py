#!/usr/bin/env python3
# ============================================================================
# check_filterbank.py   filterbank stimulus and bit-exact comparison
# ============================================================================

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import filterbank as fb  # noqa: E402
from model.fixed import rnd, sat  # noqa: E402

FULL_SCALE = 8191
LATENCY = 37


# ----------------------------------------------------------------------------
# stimulus
# ----------------------------------------------------------------------------

class Stimulus:
    def __init__(self):
        self.rows = []

    def reset(self, cycles):
        for _ in range(cycles):
            self.rows.append((1, 0, 0, 0, 0))

    def run(self, frame, slot, samples, bad):
        for sample, flag in zip(samples, bad):
            self.rows.append((0, slot, frame, int(sample), int(flag)))
            slot += 1
            if slot == 32:
                slot = 0
                frame = (frame + 1) & 0xFFFFFFFF
        return frame, slot

    def write(self, path):
        with open(path, "w") as handle:
            for rst, slot, frame, sample, bad in self.rows:
                handle.write("%x %x %x %x %x\n" % (rst, slot, frame, sample & 0x3FFF, bad))


def tone(count, k, amplitude, start=0):
    n = np.arange(start, start + count)
    return np.round(amplitude * np.cos(2 * np.pi * (k + 0.5) * n / 64)).astype(np.int64)


def worst_case(count):
    # Frames 16 apart see the sign pattern of their own branch coefficients
    # at full scale, which drives the branch sums into saturation.
    sign = np.where(np.arange(512) // 64 % 2 == 0, 1, -1) * np.sign(fb.H)
    pattern = np.where(sign[::-1] >= 0, FULL_SCALE, -FULL_SCALE - 1)
    return np.resize(pattern, count)


def build(seed, frames):
    rng = np.random.default_rng(seed)
    stim = Stimulus()
    stim.reset(4)

    # Random input, starting mid-frame, with bad samples
    count = 32 * frames + 13
    samples = rng.integers(-FULL_SCALE - 1, FULL_SCALE + 1, count)
    bad = rng.random(count) < 0.002
    frame, slot = stim.run(0xFFFFFFF0, 19, samples, bad)

    # Tone at a bin centre, then saturating pattern, no break in the timeline
    samples = np.concatenate([tone(32 * frames, 5, FULL_SCALE), worst_case(32 * 40)])
    frame, slot = stim.run(frame, slot, samples, np.zeros(samples.size, dtype=int))

    # Timeline jump without reset
    samples = tone(32 * 40, 22, 4000) + rng.integers(-2000, 2000, 32 * 40)
    frame, slot = stim.run(77, 3, samples, np.zeros(samples.size, dtype=int))

    # Reset in mid-frame, then a fresh timeline from frame 0
    stim.reset(7)
    count = 32 * frames
    samples = tone(count, 0, FULL_SCALE) // 2 + rng.integers(-4096, 4096, count)
    stim.run(0, 0, samples, np.zeros(count, dtype=int))
    return stim


# ----------------------------------------------------------------------------
# reference
# ----------------------------------------------------------------------------

def reference_frames(rows, mutate=None):
    """Expected frames, each as (last-slot cycle, frame, bad, checked, bins)."""
    history = []
    found = []
    last_slot = None
    run = False
    bad_seen = False
    for cycle, (rst, slot, frame, sample, bad) in enumerate(rows):
        if rst:
            history = []
            last_slot = None
            run = False
            bad_seen = False
            continue
        history.append(sample)
        step = last_slot is not None and slot == (last_slot + 1) % 32
        run = slot == 0 or (run and step)
        bad_seen = bool(bad) or (slot != 0 and bad_seen)
        last_slot = slot
        if slot == 31 and run:
            taps = np.zeros(512, dtype=np.int64)
            recent = np.asarray(history[-512:][::-1], dtype=np.int64)
            taps[:recent.size] = recent
            found.append([cycle, frame, bad_seen, True, taps])

    # The frame is lost if a reset or the end of the run cuts its output, and
    # bad without a data check if the timeline breaks in the next 16 cycles.
    expected = []
    for entry in found:
        cycle = entry[0]
        window = rows[cycle + 1:cycle + LATENCY + 32]
        if len(window) < LATENCY + 31 or any(r[0] for r in window):
            continue
        tail = rows[cycle:cycle + 17]
        if any(tail[n + 1][1] != (tail[n][1] + 1) % 32 for n in range(16)):
            entry[2] = True
            entry[3] = False
        expected.append(entry)

    taps = np.array([e[4] for e in expected]).reshape(-1, 512)
    frames = np.array([e[1] for e in expected], dtype=np.int64)
    bins_i, bins_q = transform(taps, frames, mutate)
    return [(e[0], e[1], e[2], e[3], bins_i[n], bins_q[n]) for n, e in enumerate(expected)]


def reset_windows(rows):
    cut = set()
    for cycle, row in enumerate(rows):
        if row[0]:
            cut.update(range(cycle - 32, cycle + LATENCY + 32))
    cut.update(range(len(rows) - 32, len(rows) + 1))
    return cut


def transform(taps, frames, mutate):
    u = fb.polyphase(taps)
    if mutate == "branch_round":
        u = sat(rnd(polyphase_accumulators(taps), 13), 18)
    v_i, v_q = fb.fold(u)
    z_i, z_q = fb.pretwiddle(v_i, v_q)
    zn_i, zn_q = fb.fft32(z_i, z_q)
    y_i, y_q = fb.bin_map(zn_i, zn_q)
    if mutate == "conj_order":
        y_q = -y_q
    return fb.commutator(y_i, y_q, frames)


def polyphase_accumulators(taps):
    sign = np.where(np.arange(8) % 2 == 0, 1, -1)
    coef = fb.H.reshape(8, 64) * sign[:, None]
    return sum(taps[:, 64 * p:64 * (p + 1)] * coef[p] for p in range(8))


# ----------------------------------------------------------------------------
# comparison
# ----------------------------------------------------------------------------

def read_response(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            cycle, k, i, q, frame, bad = (int(x) for x in line.split())
            rows.append((cycle, k, i, q, frame, bad))
    return rows


def compare(stim_rows, response, mutate):
    errors = []
    expected = reference_frames(stim_rows, mutate)
    got = {}
    for row in response:
        got.setdefault(row[0], []).append(row)
    if any(len(v) != 1 for v in got.values()):
        errors.append("more than one bin in a cycle")

    checked = 0
    flagged = 0
    covered = set()
    for last, frame, bad, check, want_i, want_q in expected:
        first = last + LATENCY
        cycles = list(range(first, first + 32))
        rows = [got.get(c, [None])[0] for c in cycles]
        if any(r is None for r in rows):
            errors.append("frame %d (last slot at cycle %d): bins missing" % (frame, last))
            continue
        covered.update(cycles)
        if sorted(r[1] for r in rows) != list(range(32)):
            errors.append("frame %d: bins not once each" % frame)
        flagged += not check
        for cycle, k, i, q, out_frame, out_bad in rows:
            if out_frame != frame or out_bad != int(bad):
                errors.append("frame %d bin %d: tag %d/%d, want %d/%d"
                              % (frame, k, out_frame, out_bad, frame, bad))
            if check and (i != want_i[k] or q != want_q[k]):
                errors.append("frame %d bin %d: (%d, %d), want (%d, %d)"
                              % (frame, k, i, q, want_i[k], want_q[k]))
            checked += check
    extra = sorted(set(got) - covered - reset_windows(stim_rows))
    if extra:
        errors.append("%d bins outside any expected frame, first at cycle %d" % (len(extra), extra[0]))
    return errors, checked, len(expected), flagged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--frames", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutate", choices=["branch_round", "conj_order"])
    args = parser.parse_args()

    stim = build(args.seed, args.frames)
    stimulus_path = os.path.join(args.build, "stimulus.hex")
    response_path = os.path.join(args.build, "response.txt")
    stim.write(stimulus_path)
    # A stop on an assertion is a failed test, a signal is a crash
    code = subprocess.run([args.simulator, "+stimulus=" + stimulus_path, "+response=" + response_path],
                          stdout=subprocess.DEVNULL).returncode
    if code < 0:
        print("filterbank: simulator killed by signal %d" % -code)
        return 4
    if code > 0:
        print("FAIL filterbank: simulator stopped with exit %d" % code)
        return 1

    response = read_response(response_path)
    errors, checked, frames, flagged = compare(stim.rows, response, args.mutate)

    for line in errors[:20]:
        print("MISMATCH " + line)
    print("filterbank: %d frames, %d bins compared, %d frames flagged only, %d errors"
          % (frames, checked, flagged, len(errors)))
    return 1 if errors or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
