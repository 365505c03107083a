# ============================================================================
# cases.py   test-vector generator for the top-level testbench
# ============================================================================

import importlib
import json
import os
import sys
import time

import numpy as np

from . import chip
from .coefficients import round_half_up

ADC_BITS = 14

LANE_STATE = 0x0300
READ_SPACING = 100
# A bank flip of frame F reaches LANE_STATE as frame F passes the lane path,
# within 20 frames of sample 32F entering the filterbank, so the reads keep
# 32 frames clear of the last change.
LANE_SETTLE = 32


# ----------------------------------------------------------------------------
# stimulus
# ----------------------------------------------------------------------------

def tone(n, component):
    cycles = (component["bin"] + 0.5) / 64.0
    return component["amplitude"] * np.cos(2.0 * np.pi * (cycles * n + component.get("phase", 0.0)))


def comb(n, component, case):
    period_log = case["P"]
    grid = 32 << period_log
    offsets = component.get("offsets", [-1501, -500, 500, 1501])
    bins = component.get("bins", list(range(32)))
    out = np.zeros(n.size)
    phase_index = np.mod(n, grid)
    for k in bins:
        centre = (2 * k + 1) << (period_log - 2)
        for t, offset in enumerate(offsets):
            index = 4 * k + t
            theta = (index * index % 256) / 256.0
            step = np.mod((centre + offset) * phase_index, grid) / grid
            out += np.cos(2.0 * np.pi * (step + theta))
    return component["amplitude"] * out


def adc_stimulus(case, adc_index, align):
    samples = case["samples"]
    n = np.arange(samples, dtype=np.int64)
    total = np.zeros(samples)
    rng = np.random.default_rng([case["seed"], adc_index])
    for component in case["stimulus"].get("adc%d" % adc_index, []):
        kind = component["kind"]
        if kind == "tone":
            total += tone(n, component)
        elif kind == "noise":
            total += component["rms"] * rng.standard_normal(samples)
        elif kind == "comb":
            total += comb(n - align, component, case)
        elif kind == "function":
            module = importlib.import_module(component["module"])
            function = getattr(module, component["name"])
            total += function(case, adc_index, n, align, **component.get("args", {}))
        else:
            raise chip.CaseError("unknown stimulus %r" % kind)
    limit = 1 << (ADC_BITS - 1)
    return np.clip(round_half_up(total), -limit, limit - 1)


def stimulus(case):
    align = chip.final_alignment(case)
    return adc_stimulus(case, 0, align), adc_stimulus(case, 1, align)


# ----------------------------------------------------------------------------
# files
# ----------------------------------------------------------------------------

def write_lines(path, values, digits):
    text = np.char.zfill(np.char.mod("%x", np.asarray(values, dtype=np.int64)), digits)
    with open(path, "w") as handle:
        handle.write("\n".join(text.tolist()))
        handle.write("\n")


# ----------------------------------------------------------------------------
# LANE_STATE read-back
# ----------------------------------------------------------------------------

def lane_state_reads(case, result):
    """Reads of every channel's LANE_STATE from each sample of case["lane_state"], one per READ_SPACING."""
    reads = []
    channels = 2 * case["L"]
    align = result.alignments[0]
    for first in case.get("lane_state", []):
        samples = [first + READ_SPACING * c for c in range(channels)]
        end = samples[-1] + READ_SPACING
        if end > case["samples"]:
            raise chip.CaseError("LANE_STATE reads end at sample %d, after the case" % end)
        low = (first - align) // chip.FRAME - LANE_SETTLE
        high = (end - align) // chip.FRAME + 1
        if low < 0 or high >= result.modelled_frames:
            raise chip.CaseError("LANE_STATE reads over frames %d to %d lie outside the modelled frames"
                                 % (low, high))
        changes = [frame for frame, _ in result.lane_states if low < frame <= high]
        if changes:
            raise chip.CaseError("lane state changes at frame %d, within the LANE_STATE reads" % changes[0])
        state = [words for frame, words in result.lane_states if frame <= low][-1]
        reads += [[sample, LANE_STATE + c, int(state[c]), 0xFFFFFFFF] for c, sample in enumerate(samples)]
    return reads


def build(case, outdir):
    os.makedirs(outdir, exist_ok=True)
    adc = stimulus(case)
    result = chip.run(case, adc)
    lane_reads = lane_state_reads(case, result)
    write_lines(os.path.join(outdir, "adc0.hex"), adc[0] & 0x3FFF, 4)
    write_lines(os.path.join(outdir, "adc1.hex"), adc[1] & 0x3FFF, 4)
    write_lines(os.path.join(outdir, "frames.hex"), result.frames.reshape(-1).astype(np.int64), 8)
    record = dict(case)
    if lane_reads:
        record["reads"] = case.get("reads", []) + lane_reads
    record["derived"] = {
        "align_sample": result.align_sample,
        "frames": int(result.frames.shape[0]),
        "saturated": result.saturated,
        "applies": result.applies,
        "lane_state_reads": len(lane_reads),
        "refused": result.refused,
    }
    with open(os.path.join(outdir, "case.json"), "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")
    return result


def main(argv):
    if len(argv) != 3:
        print("usage: python3 -m model.cases tests/cases/NAME.json OUTDIR", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        case = json.load(handle)
    started = time.time()
    result = build(case, argv[2])
    print("%s: %d frames, alignment at sample %d, %.1f s" % (
        case["name"], result.frames.shape[0], result.align_sample, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
