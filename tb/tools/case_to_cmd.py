#!/usr/bin/env python3
# ============================================================================
# case_to_cmd.py   case.json to testbench command file
# ============================================================================

import argparse
import json
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

CONTROL = 0x0002
STATUS = 0x0003
RESET_REQUEST = 0x000F
ENGINE_CONTROL = 0x1000
ALIGN_ENABLE = 1
WRITE_LATENCY = 200
RESET_DOMAINS = ("adc0", "adc1", "sram", "link", "comb")

# A write takes 14 SCK cycles of 20 ns plus half a cycle to CS_N high, so it
# is issued 29 samples early to finish at the fault's start sample.
WRITE_SAMPLES = 29
RESET_REPEAT = 64
RESET_CHECK = 100


class CaseError(ValueError):
    pass


def need(record, key, where):
    if key not in record:
        raise CaseError("%s: field %r is missing" % (where, key))
    return record[key]


def integer(value, where):
    if isinstance(value, bool) or not isinstance(value, int):
        raise CaseError("%s: %r is not an integer" % (where, value))
    return value


def alignment_sample(case):
    derived = case.get("derived", {})
    if "align_sample" in derived:
        return integer(derived["align_sample"], "derived.align_sample")
    strobes = sorted(case["strobes"])
    control = 1 << 3
    for sample, address, data in case["writes"]:
        if address != CONTROL:
            continue
        enabled = not (control & ALIGN_ENABLE) and (data & ALIGN_ENABLE)
        control = data
        if enabled:
            for strobe in strobes:
                if strobe >= sample + WRITE_LATENCY:
                    return strobe
            raise CaseError("no strobe after the ALIGN_ENABLE write")
    raise CaseError("ALIGN_ENABLE is never written")


def convert(case, loop=None, loop_path=None):
    name = need(case, "name", "case")
    lanes = integer(need(case, "L", "case"), "L")
    period = integer(need(case, "P", "case"), "P")
    samples = integer(need(case, "samples", "case"), "samples")
    compare = need(case, "compare", "case")
    first = integer(need(compare, "first_frame", "compare"), "compare.first_frame")
    last = integer(need(compare, "last_frame", "compare"), "compare.last_frame")
    drift = case.get("drift", {"adc0_ns": 0.0, "adc1_ns": 0.0, "period_samples": 0})
    if samples <= 0 or not 0 <= first <= last:
        raise CaseError("samples or compare range out of order")
    if any(c.isspace() for c in name):
        raise CaseError("case name %r holds white space" % name)

    header = [
        "0 name %s" % name,
        "0 case %d %d %d" % (lanes, period, samples),
        "0 align %d" % alignment_sample(case),
        "0 compare %d %d" % (first, last),
    ]
    if loop is not None:
        header.append("0 dac_loop %d %s" % (loop.size, loop_path))
    for index, span in enumerate(compare.get("skip", [])):
        if len(span) != 2:
            raise CaseError("compare.skip[%d] is not [first, last]" % index)
        header.append("0 skip %d %d" % (integer(span[0], "skip"), integer(span[1], "skip")))

    drift_period = integer(need(drift, "period_samples", "drift"), "drift.period_samples")
    for adc in range(2):
        amplitude = float(need(drift, "adc%d_ns" % adc, "drift"))
        if amplitude != 0.0 and drift_period <= 0:
            raise CaseError("drift amplitude without a period")
        header.append("0 drift %d %d %d" % (adc, round(amplitude * 1000.0), max(drift_period, 1)))

    # Events, kept in case order within one sample
    events = []

    def add(sample, text):
        if 0 <= sample < samples:
            events.append((sample, len(events), "%d %s" % (sample, text)))

    for sample in need(case, "strobes", "case"):
        add(integer(sample, "strobes"), "strobe")
    for sample in case.get("pps", []):
        add(integer(sample, "pps"), "pps")
    for index, write in enumerate(case.get("writes", [])):
        if len(write) != 3:
            raise CaseError("writes[%d] is not [sample, address, data]" % index)
        sample, address, data = (integer(v, "writes[%d]" % index) for v in write)
        add(sample, "write %04x %08x" % (address & 0xFFFF, data & 0xFFFFFFFF))

    # A read without an expected value checks the status byte only, and one
    # that expects "error" checks for the error status and zero data
    for index, read in enumerate(case.get("reads", [])):
        where = "reads[%d]" % index
        if len(read) not in (3, 4):
            raise CaseError("%s is not [sample, address, expected] or [sample, address, expected, mask]" % where)
        sample = integer(read[0], where)
        address = integer(read[1], where)
        if read[2] == "error":
            if len(read) != 3:
                raise CaseError("%s: a mask with an expected error" % where)
            if not 0 <= sample < samples:
                raise CaseError("%s: sample %d lies outside the case" % (where, sample))
            add(sample, "read_error %04x" % (address & 0xFFFF))
            continue
        if read[2] is None:
            if len(read) == 4 and read[3] not in (0, None):
                raise CaseError("%s: a mask without an expected value" % where)
            expected, mask = 0, 0
        else:
            expected = integer(read[2], where)
            mask = integer(read[3], where) if len(read) == 4 else 0xFFFFFFFF
        if expected & ~mask & 0xFFFFFFFF:
            raise CaseError("%s: expected value %08x has bits outside mask %08x" % (where, expected, mask))
        if not 0 <= sample < samples:
            raise CaseError("%s: sample %d lies outside the case" % (where, sample))
        add(sample, "read %04x %08x %08x" % (address & 0xFFFF, expected & 0xFFFFFFFF, mask & 0xFFFFFFFF))

    for index, fault in enumerate(case.get("faults", [])):
        where = "faults[%d]" % index
        kind = need(fault, "kind", where)
        start = integer(need(fault, "start", where), where + ".start")
        length = integer(need(fault, "length", where), where + ".length")
        end = start + length
        if length <= 0:
            raise CaseError("%s: length must be positive" % where)
        if kind == "adc_gap":
            band = integer(need(fault, "band", where), where + ".band")
            if band not in (0, 1):
                raise CaseError("%s: band %d" % (where, band))
            add(start, "gap_begin %d" % band)
            add(end, "gap_end %d" % band)
        elif kind == "ref_los":
            add(start, "ref_los_begin")
            add(end, "ref_los_end")
        elif kind == "reset":
            domain = need(fault, "domain", where)
            if domain not in RESET_DOMAINS:
                raise CaseError("%s: no pin or register resets the %s domain alone" % (where, domain))
            bit = 1 << RESET_DOMAINS.index(domain)
            for offset in range(0, length, RESET_REPEAT):
                add(start + offset - WRITE_SAMPLES, "reset_begin %04x %08x" % (RESET_REQUEST, bit))
            check = ENGINE_CONTROL if domain == "comb" else STATUS
            add(end + RESET_CHECK, "reset_end %04x" % check)

            # A link reset may cut the frame on the wire. The window runs to
            # the point where the last request has been in force and expired.
            if domain == "link":
                add(start, "link_reset %d" % (end + WRITE_LATENCY + RESET_REPEAT))
        else:
            raise CaseError("%s: unknown fault kind %r" % (where, kind))

    for index, window in enumerate(case.get("measure", [])):
        where = "measure[%d]" % index
        if len(window) != 3 or not isinstance(window[2], str) or not window[2].isidentifier():
            raise CaseError("%s is not [first, last, label]" % where)
        first_sample, last_sample = integer(window[0], where), integer(window[1], where)
        if not 0 <= first_sample < last_sample < samples:
            raise CaseError("%s: samples out of order or outside the case" % where)
        add(first_sample, "measure_begin %s" % window[2])
        add(last_sample, "measure_end %s" % window[2])

    for sample, text in dac_events(case):
        add(sample, text)

    events.sort()
    return header + [text for _, _, text in events]


# ----------------------------------------------------------------------------
# DAC play-out
# ----------------------------------------------------------------------------
# Runs start where the model's comb_playing rises, on a comb-period boundary.
# A run that COMB_RUN ends stops within the write latency of that write.
def dac_loop(case):
    from model import comb

    dac = case.get("dac")
    if dac is None:
        return None
    period = integer(need(dac, "P", "dac"), "dac.P")
    offsets = need(dac, "offsets", "dac")
    if period != case["P"] or len(offsets) != 4:
        raise CaseError("dac: P differs from the case or offsets are not four")
    return np.asarray(comb.dac_samples([integer(o, "dac.offsets") for o in offsets], period), dtype=np.int64)


def dac_events(case):
    from model import chip

    if case.get("dac") is None:
        return []
    try:
        writes = chip.host_writes(case)
        alignments = chip.global_alignments(case, writes)
        align = alignments[0]
        frames = (alignments[-1] - align) // chip.FRAME + case["compare"]["last_frame"] + 1
        timeline = chip.Timeline(alignments, frames)
        registers = chip.Registers(case, writes, timeline)
        playing = chip.BandState(case, registers, timeline).comb_playing
    except chip.CaseError as error:
        raise CaseError("dac: %s" % error)

    stops = {}
    control = chip.CONTROL_RESET
    for sample, address, data, frame in registers.applied:
        if address == chip.CONTROL:
            if control & chip.COMB_RUN and not data & chip.COMB_RUN:
                stops[frame] = sample
            control = data

    events = []
    for frame in range(playing.size):
        was = frame > 0 and playing[frame - 1]
        if playing[frame] and not was:
            events.append((align + chip.FRAME * frame, "dac_start"))
        elif was and not playing[frame]:
            if frame not in stops:
                raise CaseError("dac: the comb stops at frame %d without a COMB_RUN write" % frame)
            events.append((stops[frame], "dac_stop"))
    return events


def main(argv):
    parser = argparse.ArgumentParser(description="convert a case.json into a testbench command file")
    parser.add_argument("case", help="case.json or a case directory")
    parser.add_argument("output", help="command file to write")
    args = parser.parse_args(argv)

    path = os.path.join(args.case, "case.json") if os.path.isdir(args.case) else args.case
    loop_path = os.path.join(os.path.dirname(os.path.abspath(args.output)), "dac.hex")
    try:
        with open(path) as handle:
            case = json.load(handle)
        loop = dac_loop(case)
        if any(c.isspace() for c in loop_path):
            raise CaseError("output folder %r holds white space" % os.path.dirname(loop_path))
        lines = convert(case, loop, loop_path)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("case_to_cmd: %s: %s" % (path, error), file=sys.stderr)
        return 1

    if loop is not None:
        with open(loop_path, "w") as handle:
            handle.write("\n".join("%04x" % (int(v) & 0x3FFF) for v in loop) + "\n")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
