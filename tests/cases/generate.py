# ============================================================================
# generate.py   writes the signal-path case definitions
# ============================================================================

import argparse
import json
import os
import re
import sys

import numpy as np

FRAME = 32
STROBE_PERIOD = 256 * FRAME
WRITE_SPACING = 64
READ_SPACING = 96
WRITE_LATENCY = 200
RESET_REPEAT = 64
ALIGN = 2 * STROBE_PERIOD
PIN_DELAY = 533
LANES = 26
FORMER_LANES = 24
HERE = os.path.dirname(os.path.abspath(__file__))

# STATUS and EVENT fields. PLL C is locked in every case, so STATUS bit 9
# reads 1 and EVENT bit 10, its loss, reads 0.
STATUS_FIELDS = 0x3FF
EVENT_FIELDS = 0x7FF
PLL_C_LOCKED = 0x200


def frame_time(frame, offset=24):
    """Pin time of an asynchronous event acting in the middle of `frame`."""
    return ALIGN + FRAME * frame + offset


def strobes(samples):
    return list(range(STROBE_PERIOD, samples - FRAME, STROBE_PERIOD))


class Writes:
    def __init__(self, start=256):
        self.time = start
        self.items = []
        self.reads = []

    def add(self, address, data):
        self.items.append([self.time, address, data])
        self.time += WRITE_SPACING

    def read(self, address, expected, mask=0xFFFFFFFF):
        if expected is None:
            self.reads.append([self.time, address, None])
        else:
            self.reads.append([self.time, address, expected & mask, mask])
        self.time += READ_SPACING

    def read_error(self, address):
        self.reads.append([self.time, address, "error"])
        self.time += READ_SPACING

    def at(self, time):
        self.time = max(self.time, time)


def table(writes, band, entries):
    for slot, (bin_number, enable) in enumerate(entries):
        writes.add(0x0100 + 0x20 * band + slot, bin_number | (enable << 8))


def shifts(writes, band, values):
    for slot, value in enumerate(values):
        writes.add(0x0200 + 0x20 * band + slot, value)


def standard_tables(lanes):
    band0 = [(t % 32, 1) for t in range(lanes)]
    rest = list(range(lanes, 32))
    band1 = [(rest[t], 1) if t < len(rest) else ((5 * t + 3) % 32, 1) for t in range(lanes)]
    band1[lanes - 1] = (band1[lanes - 1][0], 0)
    return band0, band1


def standard_shifts(lanes, seed):
    return [[(4 + (3 * t + 5 * band + seed) % 7) for t in range(lanes)] for band in range(2)]


def distinct_tables(lanes):
    """Every lane enabled, no bin twice in a band, so each of the 2L channels differs."""
    return [(t, 1) for t in range(lanes)], [((lanes + t) % 32, 1) for t in range(lanes)]


def setup(lanes, period_log=13, control=0, before_align=None, tables=None):
    # TRAIN_ENABLE is set with ALIGN_ENABLE, after the comb registers, which
    # the write gate refuses while training is enabled.
    writes = Writes()
    writes.add(0x0002, control & ~5)
    if period_log != 13:
        writes.add(0x0005, period_log)
    band0, band1 = (tables or distinct_tables)(lanes)
    table(writes, 0, band0)
    table(writes, 1, band1)
    for band, values in enumerate(standard_shifts(lanes, 0)):
        shifts(writes, band, values)
    writes.add(0x0006, 3)
    if before_align is not None:
        before_align(writes)
    writes.at(ALIGN - 1024)
    writes.add(0x0002, control | 1)
    return writes


def tones(seed):
    return {
        "adc0": [
            {"kind": "tone", "bin": 3.0, "amplitude": 2500.0, "phase": 0.1},
            {"kind": "tone", "bin": 10.3, "amplitude": 1500.0, "phase": 0.7},
            {"kind": "tone", "bin": 17.0, "amplitude": 900.0, "phase": 0.2},
            {"kind": "tone", "bin": 22.8, "amplitude": 1200.0, "phase": 0.5},
            {"kind": "tone", "bin": 30.0, "amplitude": 600.0, "phase": 0.9},
            {"kind": "tone", "bin": 2.3, "amplitude": 1200.0, "phase": 0.4},
            {"kind": "tone", "bin": 9.6, "amplitude": 1200.0, "phase": 0.8},
            {"kind": "noise", "rms": 250.0},
        ],
        "adc1": [
            {"kind": "tone", "bin": 0.0, "amplitude": 1800.0, "phase": 0.3},
            {"kind": "tone", "bin": 25.0, "amplitude": 2400.0, "phase": 0.6},
            {"kind": "tone", "bin": 28.4, "amplitude": 1100.0, "phase": 0.1},
            {"kind": "tone", "bin": 31.0, "amplitude": 1500.0, "phase": 0.4},
            {"kind": "tone", "bin": 6.2, "amplitude": 1200.0, "phase": 0.2},
            {"kind": "tone", "bin": 13.7, "amplitude": 1200.0, "phase": 0.7},
            {"kind": "noise", "rms": 250.0},
        ],
    }


def case(name, lanes, last_frame, writes, first_frame=0, faults=(), skip=(), drift=None, seed=1, pps=None,
         period_log=13):
    samples = ALIGN + FRAME * (last_frame + 1) + 2048
    item = {
        "name": name,
        "generator": "python3 tests/cases/generate.py",
        "L": lanes,
        "P": period_log,
        "samples": samples,
        "seed": seed,
        "strobes": strobes(samples),
        "writes": writes.items,
        "pps": pps if pps is not None else [frame_time(40), frame_time(40 + 31250 // FRAME)],
        "faults": list(faults),
        "drift": drift or {"adc0_ns": 0.0, "adc1_ns": 0.0, "period_samples": 0},
        "compare": {"first_frame": first_frame, "last_frame": last_frame, "skip": [list(s) for s in skip]},
        "stimulus": tones(seed),
    }
    if writes.reads:
        item["reads"] = writes.reads
    return item


def write_frame(sample):
    return -(-(sample + WRITE_LATENCY - ALIGN) // FRAME)


def wire_frame(sample):
    """Frame whose word 0 was the last to reach the pins by `sample`."""
    return (sample - ALIGN - PIN_DELAY) // FRAME


def smoke_case():
    return case("smoke", LANES, 399, setup(LANES))


def smoke24_case():
    item = case("smoke24", FORMER_LANES, 399, setup(FORMER_LANES, tables=standard_tables))
    item["channels"] = ("48 channels only, because the case runs the 24-lane build, which has no lanes 24 and 25. "
                        "It keeps the tables of release 1.2, in which band 1 repeats bin 31 and disables its "
                        "last lane.")
    return item


def all_cases():
    cases = []
    cases.append(smoke_case())
    cases.append(smoke24_case())
    cases.append(case("drift", LANES, 399, setup(LANES), seed=3,
                      drift={"adc0_ns": 2.5, "adc1_ns": 1.5, "period_samples": 6000}))

    gap_start = frame_time(150)
    gap_short = case("adc_gap_short", LANES, 399, setup(LANES), seed=4,
                     faults=[{"kind": "adc_gap", "band": 0, "start": gap_start, "length": 50}])
    gap_short["changed"] = {"e57fe29": RESTART_CHANGE}
    cases.append(gap_short)

    los_start = frame_time(150)
    cases.append(case("ref_los", LANES, 3450, setup(LANES), seed=5, first_frame=100,
                      faults=[{"kind": "ref_los", "start": los_start, "length": 500}]))

    # flip at frame 200 with a new shadow table written around frame 100
    # Band 0 moves up seven bins and disables lane 5, band 1 runs its bins in
    # reverse, so every lane changes its bin at the flip.
    lanes = LANES
    writes = setup(lanes)
    writes.at(ALIGN + FRAME * 100)
    band0, band1 = distinct_tables(lanes)
    band0 = [((b + 7) % 32, e) for b, e in band0]
    band0[5] = (band0[5][0], 0)
    band1 = band1[::-1]
    table(writes, 0, band0)
    table(writes, 1, band1)
    writes.at(ALIGN + FRAME * 200 - 200)
    flip_sample = writes.time
    writes.add(0x0006, 3)
    flip = write_frame(flip_sample)
    cases.append(case("bin_flip", lanes, 399, writes, seed=6, skip=[(flip - 10, flip + 14)]))

    # The frames lost are those on the wire from the reset request until the
    # last request has expired, one frame more on each side.
    link_start = frame_time(200)
    link_length = 640
    link_release = link_start + link_length + WRITE_LATENCY + RESET_REPEAT
    cases.append(case("reset_link", LANES, 399, setup(LANES), seed=7,
                      faults=[{"kind": "reset", "domain": "link", "start": link_start, "length": link_length}],
                      skip=[(wire_frame(link_start) - 1, wire_frame(link_release) + 1)]))

    comb_start = frame_time(200)
    cases.append(case("reset_comb", LANES, 399, setup(LANES, control=2), seed=8,
                      faults=[{"kind": "reset", "domain": "comb", "start": comb_start, "length": 640}]))
    cases.append(strobe_fail_case())
    cases.append(strobe_fail_case("strobe_late", restore=False))
    cases.append(realign_case())
    cases.append(realign_after_apply_case())
    cases.append(realign_after_apply_case("realign_drop", step=2))
    cases.append(strobe_at_target_case())
    cases.append(register_case())
    cases.append(comb_case())
    cases.append(adc_loss_case())
    cases.append(ref_return_case())
    cases += [short_gap_case(length) for length in SHORT_GAPS]
    return cases


# ----------------------------------------------------------------------------
# Strobe check and realignment cases
# ----------------------------------------------------------------------------
# The cases train at P = 8 on a comb of every bin, so a failed check or a
# repeated alignment meets open windows and pending applies. The counters
# that depend on training are filled in from the model's strobe checks and
# apply records.
TRAIN_CONTROL = 0x6
ADC0_STROBE_DELAY = 0x0027
LATE_STEPS = 120
STATUS_TRAINING = PLL_C_LOCKED | 0x187
STATUS_BAND0_DOWN = PLL_C_LOCKED | 0x1C5
COUNTERS = {"strobes": 0x000C, "epoch": 0x000A, "errors": 0x000B, "windows": 0x1010}


def comb_stimulus(period_log=8):
    sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))
    from model import loop

    comb = {"kind": "comb", "amplitude": 60.0, "offsets": loop.default_offsets(period_log)}
    return {adc: [comb, {"kind": "noise", "rms": 30.0}] for adc in ("adc0", "adc1")}


def training_setup(lanes, period_log):
    sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))
    from model import loop

    def comb_registers(writes):
        for address, value in sorted(loop.default_registers(lanes, period_log).items()):
            writes.add(address, value)

    return setup(lanes, period_log=period_log, control=TRAIN_CONTROL, before_align=comb_registers)


class CounterReads:
    """Reads of STROBES, EPOCH, APPLY_ERRORS and WINDOWS whose values come from the model."""

    def __init__(self, writes):
        self.writes = writes
        self.pending = []

    def read(self, *kinds):
        for kind in kinds:
            self.pending.append((len(self.writes.reads), kind, self.writes.time))
            self.writes.read(COUNTERS[kind], 0)

    def resolve(self, item):
        sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))
        from model import cases as vectors
        from model import chip

        result = chip.run(item, vectors.stimulus(item))
        for index, kind, sample in self.pending:
            checks = [check for check in result.checks if check["strobe"] < sample]
            failed = sum(1 for check in checks if check["aligned"] and not check["passed"])
            done = [record for record in result.applies if record["sample"] < sample]
            landed = sum(1 for record in done if record["applied"])
            overruns = sum(1 for record in done if record["overrun"])
            cancelled = sum(1 for record in done if record["cancelled"])
            value = {"strobes": len(checks) | (failed << 16),
                     "epoch": (landed & 0xFF) | (landed << 16),
                     "errors": overruns | (cancelled << 16),
                     "windows": len(done) & 0xFFFF}[kind]
            # Only the completed count of WINDOWS is compared, because the
            # model does not count the discarded windows.
            mask = 0xFFFF if kind == "windows" else 0xFFFFFFFF
            item["reads"][index][2:] = [value, mask]
        return result


def strobe_fail_case(name="strobe_fail", restore=True, period_log=8):
    """ADC0 strobe copy delayed past the eye for the last strobe at or before F of window 1.

    Band 0 fails its check there (frame 512 at P = 8, F itself from P = 10),
    so the apply of window 1 is cancelled. With the delay restored, band 0 is
    released again at the next strobe. Without it, band 0 is released there
    on its late marker and runs one sample late.
    """
    lanes = LANES
    period = 1 << period_log
    target1 = 2 * period + (period >> 2)
    target2 = 3 * period + (period >> 2)
    grid = STROBE_PERIOD // FRAME
    failing = target1 - target1 % grid
    writes = training_setup(lanes, period_log)
    counters = CounterReads(writes)
    writes.at(sample_at(40, 100))
    writes.add(0x0007, 0x3FF)
    writes.read(0x0003, STATUS_TRAINING, STATUS_FIELDS)
    writes.at(sample_at(failing - 112))
    writes.add(ADC0_STROBE_DELAY, LATE_STEPS)
    writes.read(ADC0_STROBE_DELAY, LATE_STEPS)

    # From P = 10 the failed check is the one at F, so the cancel of that
    # apply (EVENT bit 7) is already set at the first read.
    writes.at(sample_at(failing + 28))
    writes.read(0x0003, STATUS_BAND0_DOWN, STATUS_FIELDS)
    writes.read(0x0007, 0x081 if failing == target1 else 0x001, EVENT_FIELDS)
    counters.read("strobes")
    writes.at(sample_at(failing + 88))
    if restore:
        writes.add(ADC0_STROBE_DELAY, 0)
    writes.at(sample_at(max(target1 + 64, failing + 128)))
    writes.read(0x0007, 0x081, EVENT_FIELDS)
    counters.read("errors", "epoch")

    writes.at(sample_at(failing + grid + 32))
    writes.read(0x0003, STATUS_TRAINING, STATUS_FIELDS)
    counters.read("strobes")
    writes.at(sample_at(target2 + 38))
    counters.read("epoch", "errors")

    item = case(name, lanes, target2 + 67, writes, seed=10, pps=[frame_time(40)], period_log=period_log)
    item["stimulus"] = comb_stimulus(period_log)
    result = counters.resolve(item)
    failed = [check["frame"] for check in result.checks if any(check["band_failed"])]
    if failed != [failing]:
        raise ValueError("%s: band checks failed at frames %s, not at %d" % (name, failed, failing))
    cancelled = [record for record in result.applies if record["sample"] == sample_at(target1)]
    if not cancelled or cancelled[0]["reason"] != "strobe check":
        raise ValueError("%s: the strobe check does not cancel the apply of frame %d" % (name, target1))
    return item


def realign_case(period_log=8):
    """Strobe nine frames after the alignment, so the frame-counter check fails and the alignment repeats.

    The link framer sends no frame of the first timeline, because it waits 16
    frames after each restart. The odd offset changes the commutator phase.
    """
    lanes = LANES
    period = 1 << period_log
    target = period + (period >> 2)
    realign = ALIGN + 9 * FRAME
    writes = training_setup(lanes, period_log)
    counters = CounterReads(writes)
    writes.at(realign + FRAME * 40 + 100)
    writes.add(0x0007, 0x3FF)
    writes.read(0x0003, STATUS_TRAINING, STATUS_FIELDS)
    counters.read("strobes")
    writes.at(realign + FRAME * 66)
    writes.read(0x0004, *block_of(66, 8))
    writes.at(realign + FRAME * (target + 60))
    writes.read(0x0007, 0, EVENT_FIELDS)
    counters.read("epoch", "errors")

    item = case("realign", lanes, target + 99, writes, seed=11, pps=[realign + FRAME * 40 + 24],
                period_log=period_log)
    item["strobes"] = [STROBE_PERIOD, ALIGN] + list(range(realign, item["samples"] - FRAME, STROBE_PERIOD))
    item["stimulus"] = comb_stimulus(period_log)
    result = counters.resolve(item)
    if result.alignments != [ALIGN, realign]:
        raise ValueError("realign: global alignments at %s" % result.alignments)
    return item


# A strobe off the 256-frame grid at timeline frame F + k of the first apply
# reaches the distributor 32 k - 90 dsp cycles after it resolves F, and the
# lane path flips F in the crossbar 12 to 37 cycles and in the equalizer 39 to
# 64 cycles after the resolve (Coefficient Update Protocol, section 5.1). At
# k = 3 the realign comes 6 cycles after the resolve, before the crossbar
# reads slot 0 of F, where the former distributor dropped the whole apply. At
# k = 4 (38 cycles) the crossbar has read every slot of F, so only the apply
# port is cut short, and k = 5 (70 cycles) comes after the equalizer's last
# flip. The case reads every LANE_STATE after the repeat, when the lanes of
# the first subset must hold the trained bank. At k = 2 (realign_drop) the
# realign comes 26 cycles before the resolve, so they must stay on bank 0.
LANE_STATE_SPACING = 100


def realign_after_apply_case(name="realign_apply", period_log=8, step=3):
    """Training at P = period_log with a host-less realignment at frame F + step of the first apply."""
    lanes = LANES
    period = 1 << period_log
    target = period + (period >> 2)
    realign = sample_at(target + step)
    writes = training_setup(lanes, period_log)
    counters = CounterReads(writes)
    writes.at(realign + FRAME * 20)
    writes.add(0x0007, 0x3FF)
    counters.read("strobes", "epoch", "errors")
    lane_state = realign + FRAME * 40
    last_frame = 40 + -(-LANE_STATE_SPACING * 2 * lanes // FRAME) + 8

    item = case(name, lanes, last_frame, writes, seed=14, pps=[realign + FRAME * 30 + 24], period_log=period_log)
    item["samples"] += realign - ALIGN
    item["strobes"] = ([STROBE_PERIOD] + list(range(ALIGN, realign, STROBE_PERIOD))
                       + list(range(realign, item["samples"] - FRAME, STROBE_PERIOD)))
    item["lane_state"] = [lane_state]
    item["stimulus"] = comb_stimulus(period_log)
    result = counters.resolve(item)
    if result.alignments != [ALIGN, realign]:
        raise ValueError("%s: global alignments at %s" % (name, result.alignments))
    first = result.applies[0]
    if first["sample"] != sample_at(target) or first["applied"] != (step >= 3):
        raise ValueError("%s: the apply of frame %d %s" % (name, target, "did not land" if step >= 3 else "landed"))
    if step >= 3:
        item["changed"] = {"e57fe29": "release 2.0 drops a resolved apply at a realignment after its resolve, "
                                      "so its lanes keep the old coefficients from frame %d" % target}
    return item


# At P >= 10 every F lies on the 256-frame strobe grid. The ADC0 strobe copy
# is delayed past the eye after the check one strobe before F (the check at E
# for P = 10), so band 0 fails its check at the strobe of F itself, 90 dsp
# cycles before the resolve of F.
def strobe_at_target_case(name="strobe_at_target", period_log=10):
    """Training at P = period_log with a failed band 0 check at the strobe of F of window 0."""
    lanes = LANES
    period = 1 << period_log
    target = period + (period >> 2)
    writes = training_setup(lanes, period_log)
    counters = CounterReads(writes)
    writes.at(sample_at(40, 100))
    writes.add(0x0007, 0x3FF)
    writes.at(sample_at(target - STROBE_PERIOD // FRAME + 64))
    writes.add(ADC0_STROBE_DELAY, LATE_STEPS)
    writes.at(sample_at(target + 20))
    counters.read("strobes", "epoch", "errors")

    item = case(name, lanes, target + 40, writes, seed=15, pps=[frame_time(40)], period_log=period_log)
    item["stimulus"] = comb_stimulus(period_log)
    result = counters.resolve(item)
    failed = [check["frame"] for check in result.checks if any(check["band_failed"])]
    if failed != [target]:
        raise ValueError("%s: band checks failed at frames %s, not at %d" % (name, failed, target))
    if not [record for record in result.applies if record["sample"] == sample_at(target)]:
        raise ValueError("%s: no apply for frame %d" % (name, target))
    return item


# ----------------------------------------------------------------------------
# Register case
# ----------------------------------------------------------------------------
# Band 0 carries a tone on the centre of every bin that holds a lane, so each
# of its channels holds one value in every frame once the filters have
# settled. Band 1 repeats every 32 samples, so every snapshot frame holds the
# same samples, and its tones therefore sit on bin edges, which turns each
# channel by a quarter cycle per frame. Bin 31 of band 1 has no edge tone
# within reach and holds zero, so channel L + 5 is the band 1 channel that a
# capture can hold. Both make the captured words independent of the frame at
# which a capture starts. Each tone is sized to the requantizer shift of its
# lanes, so that no two channels carry the same samples.
CAPTURE_FRAMES = 24
SNAPSHOT_FRAMES = 8
RING_BASE = 0x020000
CONFINED_BASE = 0x1F0000
HOST_WORD = 0x180000
DELAY_FIRST = 0x0020
DELAY_COUNT = 17
STROBE_ENTRIES = (7, 15, 16)
STROBE_PHASE = 1 << 8
STROBE_EDGES = 0x0014
# Every strobe copy reaches its IDDRX1F a quarter period before a rising
# capture edge, so each copy is classed early.
EARLY_EDGES = 0x15
STATUS_RUNNING = PLL_C_LOCKED | 0x107


def capture_channels(lanes):
    """Eight selects: band 0 lanes 24 and 25, the held band 1 channel, and two values that name no channel."""
    return [2 * lanes, 2, 6, 25, 20, 63, lanes + 5, 24]


def unlisted_lane_states(lanes):
    first = 0x0300 + 2 * lanes
    return sorted({first, first + 1, 0x0300 + lanes + 31, 0x0300 + lanes + 32, 0x0340, 0x0340 + lanes,
                   0x0380, 0x03C0, 0x03FE, 0x03FF})


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def register_stimulus(lanes):
    band0, band1 = distinct_tables(lanes)
    shift0, shift1 = standard_shifts(lanes, 0)
    bin_shift0 = {entry[0]: shift0[slot] for slot, entry in enumerate(band0)}
    bin_shift1 = {entry[0]: shift1[slot] for slot, entry in enumerate(band1)}
    tones = {"adc0": [], "adc1": []}
    for k in sorted(bin_shift0):
        amplitude = min(1000.0, 100.0 * 2 ** (bin_shift0[k] - 4))
        tones["adc0"].append({"kind": "tone", "bin": float(k), "amplitude": amplitude,
                              "phase": round(0.037 * k * k % 1.0, 3)})
    for k in range(0, 32, 2):
        shifts = [bin_shift1[b] for b in (k - 1, k) if b in bin_shift1]
        if shifts:
            amplitude = min(900.0, 80.0 * 2 ** (sum(shifts) / len(shifts) - 4))
            tones["adc1"].append({"kind": "tone", "bin": k - 0.5, "amplitude": amplitude,
                                  "phase": round(0.053 * k * k % 1.0, 3)})
    return tones


def block_of(value, size):
    """Expected value and mask that accept every value of an aligned block."""
    return value - value % size, (0xFFFFFFFF & ~(size - 1))


def sample_at(frame, offset=0):
    return ALIGN + FRAME * frame + offset


def static_registers(writes, lanes):
    writes.read(0x0001, 0x00000D00 | lanes, 0x0000FFFF)
    writes.read(0x0002, 0)
    writes.read(0x0005, 13)
    writes.read(0x0010, 0x1C, 0x1FF)
    writes.read(0x0011, 0)
    for index in range(DELAY_COUNT):
        writes.read(DELAY_FIRST + index, 0)
    writes.read(0x0400, 0)
    writes.read(0x0404, 0)
    writes.read(0x0405, 64)
    writes.read(0x0408, RING_BASE)
    writes.read(0x0409, 0)
    for select in range(8):
        writes.read(0x0410 + select, select)
    writes.read(0x0418, 118784)
    writes.read(0x1000, 0x101)
    writes.read(0x1001, 0)
    for band, values in enumerate(standard_shifts(lanes, 0)):
        for slot in (0, 7, lanes - 1):
            writes.read(0x0200 + 0x20 * band + slot, values[slot])
    for channel in (0, lanes - 1, lanes, 2 * lanes - 1):
        writes.read(0x0300 + channel, 0x01000000)


def register_case():
    sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))
    from model import cases as vectors
    from model import chip

    lanes = LANES
    last_frame = 899
    writes = setup(lanes, before_align=lambda early: static_registers(early, lanes))
    strobe_list = strobes(ALIGN + FRAME * (last_frame + 1) + 2048)

    # Strobes are counted only while ALIGN_ENABLE is set
    def strobes_before(sample):
        return sum(1 for strobe in strobe_list if ALIGN <= strobe < sample)

    # Running state and counters
    writes.at(sample_at(40, 100))
    writes.read(0x0003, STATUS_RUNNING, STATUS_FIELDS)
    writes.read(0x0007, 0x004, EVENT_FIELDS & ~0x063)
    writes.add(0x0007, 0x3FF)
    writes.add(0x0008, 0)
    writes.add(0x0009, 0)
    writes.read(0x0002, 1)
    writes.read(0x000A, 0)
    writes.read(0x000B, 0)
    writes.read(0x0012, 40)
    writes.read(0x0013, 0, 0xFFFF)
    writes.read(0x0006, 0, 0x3)
    writes.read(0x000D, 12500, 0xFFFFFFF8)
    writes.read(0x000E, 12500, 0xFFFFFFF8)
    writes.at(sample_at(72))
    writes.read(0x0004, *block_of(72, 16))
    writes.read(0x000C, strobes_before(writes.time))
    writes.read(STROBE_EDGES, EARLY_EDGES, 0x3F)
    writes.add(STROBE_EDGES, 0)

    # Front-end port
    writes.add(0x0010, 0x0B)
    writes.read(0x0010, 0x0B, 0x1FF)
    writes.add(0x0010, 0x1C)
    writes.add(0x0011, 0xA)
    writes.read(0x0011, 0xA)
    writes.add(0x0011, 0)

    # LANE_STATE past the last channel reads zero with the error bit. The
    # addresses include band 1 slots 26, 27, 31 and 32 and the wraps of a 5,
    # 6 and 7-bit channel decode.
    last_state = 0x0300 + 2 * lanes - 1
    for address in unlisted_lane_states(lanes):
        writes.read_error(address)
    writes.read(last_state, 0x01000000)

    # Input delays up, within the eye of every pair, with the strobe copies
    # on the falling phase, which marks the same samples at this strobe timing
    up = [6 + index % 5 | (STROBE_PHASE if index in STROBE_ENTRIES else 0) for index in range(DELAY_COUNT)]
    for index, value in enumerate(up):
        writes.add(DELAY_FIRST + index, value)
    for index, value in enumerate(up):
        writes.read(DELAY_FIRST + index, value)

    # Shadow crossbar bank and comb registers
    for slot, entry in enumerate([0x105, 0x11E, 0x009]):
        writes.add(0x0100 + slot, entry)
        writes.read(0x0100 + slot, entry)
    writes.add(0x0121, 0x11F)
    writes.read(0x0121, 0x11F)
    writes.add(0x1001, 0x123456)
    writes.read(0x1001, 0x123456, 0xFFFFFF)
    comb_values = {0x1004: [-1501, -500, 500, 1501], 0x1008: [70000, -3, 12, -131072],
                   0x100C: [1, -2, 65535, -65536]}
    comb_bits = {0x1004: 14, 0x1008: 18, 0x100C: 18}
    for base, values in comb_values.items():
        for entry, value in enumerate(values):
            writes.add(base + entry, value & ((1 << comb_bits[base]) - 1))
        for entry, value in enumerate(values):
            writes.read(base + entry, value, (1 << comb_bits[base]) - 1)
    writes.read(0x1010, None)

    # Selects that name no channel are held and read back
    for value in range(2 * lanes, 64):
        writes.add(0x0410 + value % 8, value)
        writes.read(0x0410 + value % 8, value, 0x3F)

    # Eight-channel capture with the comb stopped
    selects = capture_channels(lanes)
    for select, channel in enumerate(selects):
        writes.add(0x0410 + select, channel)
    for select, channel in enumerate(selects):
        writes.read(0x0410 + select, channel, 0x3F)
    enable = writes.time
    writes.add(0x0400, 1)
    writes.at(enable + FRAME * CAPTURE_FRAMES)
    writes.add(0x0400, 0)
    writes.read(0x0400, 0, 0x101)
    writes.read(0x0408, *block_of(RING_BASE + 4 * CAPTURE_FRAMES, 64))
    writes.read(0x0409, 0)
    ring_start = len(writes.reads)
    writes.add(0x0420, RING_BASE)
    ring_words = 8
    for word in range(ring_words):
        writes.read(0x0423, None)
        writes.read(0x0424, None)
    writes.read(0x0420, RING_BASE + ring_words, 0x1FFFFF)

    # Host words through the data window
    writes.add(0x0420, HOST_WORD)
    host_words = [(0x5, 0x12345678), (0xA, 0x9ABCDEF0)]
    for high, low in host_words:
        writes.add(0x0421, high)
        writes.add(0x0422, low)
    writes.read(0x0421, host_words[-1][0], 0xF)
    writes.read(0x0420, HOST_WORD + len(host_words), 0x1FFFFF)
    writes.add(0x0420, HOST_WORD)
    for high, low in host_words:
        writes.read(0x0423, high, 0xF)
        writes.read(0x0424, low)
    writes.read(0x0420, HOST_WORD + len(host_words), 0x1FFFFF)

    # Refused snapshot, then a raw snapshot of band 1
    writes.add(0x0403, 0x1FF)
    writes.add(0x0418, 0)
    writes.add(0x0401, 1)
    writes.read(0x0403, 0x004, 0x1FF)
    writes.read(0x0408, *block_of(RING_BASE + 4 * CAPTURE_FRAMES, 64))
    writes.add(0x0418, SNAPSHOT_FRAMES)
    writes.read(0x0418, SNAPSHOT_FRAMES)
    writes.add(0x0400, 0x100)
    writes.read(0x0400, 0x100, 0x101)
    frame = -(-(writes.time - ALIGN) // FRAME)
    frame += (4 - frame) % 16
    writes.at(sample_at(frame))
    writes.add(0x0401, 1)
    writes.add(0x0401, 1)
    writes.read(0x0402, 0x2C, 0x7F)
    writes.at(writes.time + FRAME * (SNAPSHOT_FRAMES + 4))
    writes.read(0x0402, 0x34, 0x7F)
    writes.read(0x0403, 0x01C, 0x1FF)
    writes.read(0x0408, CONFINED_BASE, 0x1FFFFF)
    writes.read(0x0409, 0)
    writes.read(0x0419, RING_BASE + 16 * SNAPSHOT_FRAMES, 0x1FFFFF)
    writes.read(0x041A, *block_of(frame, 16))
    snapshot_start = len(writes.reads)
    writes.add(0x0420, RING_BASE)
    snapshot_words = 16
    for word in range(snapshot_words):
        writes.read(0x0423, None)
        writes.read(0x0424, None)

    # Region release, ring restart and event clear
    writes.add(0x0401, 2)
    writes.read(0x0402, 0x20, 0x7F)
    writes.read(0x0408, RING_BASE, 0x1FFFFF)
    writes.read(0x0403, 0x03C, 0x1FF)
    writes.add(0x0401, 4)
    writes.read(0x0408, RING_BASE, 0x1FFFFF)
    writes.add(0x0403, 0x1FF)
    writes.read(0x0403, 0, 0x1FF)
    writes.add(0x0405, 0)
    writes.read(0x0405, 64, 0x7F)
    writes.read(0x0404, 0)

    # Input delays down again, after any strobe that would meet the writes to
    # the strobe copies (timing rule 9)
    span = WRITE_SPACING * DELAY_COUNT + 776
    for strobe in strobe_list:
        if writes.time <= strobe < writes.time + span:
            writes.at(strobe + FRAME)
    down = [2 + index % 3 for index in range(DELAY_COUNT)]
    for index, value in enumerate(down):
        writes.add(DELAY_FIRST + index, value)
    for index, value in enumerate(down):
        writes.read(DELAY_FIRST + index, value)

    # Counters after the run
    writes.read(STROBE_EDGES, EARLY_EDGES, 0x3F)
    writes.read(0x0007, 0, EVENT_FIELDS)
    writes.read(0x0008, 0)
    writes.read(0x0009, 0)
    writes.read(0x0003, STATUS_RUNNING, STATUS_FIELDS)
    writes.read(0x000C, strobes_before(writes.time))
    if writes.time > sample_at(last_frame - 16):
        raise ValueError("register case: host schedule runs past the compared frames")

    item = case("registers", lanes, last_frame, writes, seed=9, pps=[frame_time(40)])
    item["stimulus"] = register_stimulus(lanes)
    item["channels"] = ("51 distinct channels. Channel %d (band 1 lane 5) holds zero, because the capture needs "
                        "a band 1 channel that holds one value in every frame, and band 1 must repeat every 32 "
                        "samples for the snapshot, which leaves only a bin without signal." % (lanes + 5))

    # Captured words from the model, which holds one value per channel in
    # the settled frames
    adc = vectors.stimulus(item)
    result = chip.run(item, adc)
    if any(result.saturated):
        raise ValueError("register case: the requantizer saturates")
    settled = slice(100, None)
    values = []
    for channel in selects:
        if channel >= 2 * lanes:
            values.append(None)
            continue
        sample_i = result.sample_i[settled, channel]
        sample_q = result.sample_q[settled, channel]
        if (sample_i != sample_i[0]).any() or (sample_q != sample_q[0]).any():
            raise ValueError("register case: channel %d changes from frame to frame" % channel)
        invalid = bool(result.invalid[100, channel])
        values.append((((int(sample_i[0]) & 0xFF) << 8) | (int(sample_q[0]) & 0xFF), invalid))
    # The half-word and the flag of a select that names no channel are not
    # defined, so they are left out of the compare.
    reads = item["reads"]
    for word in range(ring_words):
        k = word % 4
        low, high = values[2 * k], values[2 * k + 1]
        flags = 0xC | (0x1 if low else 0) | (0x2 if high else 0)
        mask = (0x0000FFFF if low and not low[1] else 0) | (0xFFFF0000 if high and not high[1] else 0)
        flag_bits = (k << 2) | ((high[1] << 1) if high else 0) | (low[1] if low else 0)
        halves = ((high[0] << 16) if high else 0) | (low[0] if low else 0)
        reads[ring_start + 2 * word][2:] = [flag_bits, flags]
        reads[ring_start + 2 * word + 1][2:] = [halves & mask, mask]

    # Snapshot words from the band 1 samples of any frame
    for word in range(snapshot_words):
        first = int(adc[1][ALIGN + 2 * word])
        second = int(adc[1][ALIGN + 2 * word + 1])
        packed = ((sign_extend(second, 14) & 0x3FFFF) << 18) | (sign_extend(first, 14) & 0x3FFFF)
        reads[snapshot_start + 2 * word][2:] = [packed >> 32, 0xF]
        reads[snapshot_start + 2 * word + 1][2:] = [packed & 0xFFFFFFFF, 0xFFFFFFFF]
    return item


# ----------------------------------------------------------------------------
# Comb play-out case
# ----------------------------------------------------------------------------
# The model's comb loop (P = 8 in the case of this release) is written word
# by word through the host window and played twice, with the eight-channel
# capture running, and the player is stopped for a snapshot in between. Bits
# [35:32] of the loop words are never played, so HOST_WDATA_HIGH keeps its
# reset value. The first run starts on the next multiple of 40 frames after
# the load, and the last run plays 420 frames from its boundary.
COMB_P = 8
LOAD_SPACING = 50
COMB_SNAPSHOT_FRAMES = 256
LAST_RUN_FRAMES = 420


def comb_case(period_log=COMB_P):
    sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))
    from model import chip, comb

    lanes = LANES
    period_frames = 1 << period_log
    offsets = comb.default_offsets(period_log)
    image = comb.loop_image(comb.dac_samples(offsets, period_log))
    writes = setup(lanes, period_log=period_log)
    skip = []

    def comb_run(on):
        writes.add(0x0002, 3 if on else 1)
        frame = write_frame(writes.items[-1][0])
        position = frame % period_frames
        if position <= 8 or position >= period_frames - 2:
            raise ValueError("comb case: COMB_RUN write lands next to a comb-period boundary")
        skip.append((frame - chip.SKIP_BEFORE_REQUANTIZER, frame + chip.SKIP_AFTER))

    # Loop image through the host window
    writes.at(sample_at(20))
    writes.add(0x0420, 0)
    for word in image:
        writes.items.append([writes.time, 0x0422, int(word) & 0xFFFFFFFF])
        writes.time += LOAD_SPACING
    writes.read(0x0420, len(image), 0x1FFFFF)

    # First play-out with the capture running
    writes.add(0x0400, 1)
    writes.at(sample_at(-(-(writes.time - ALIGN) // (40 * FRAME)) * 40))
    comb_run(True)
    first_start = -(-write_frame(writes.items[-1][0]) // period_frames) * period_frames
    measure = [[sample_at(first_start + 32), sample_at(first_start + 32 + 2 * period_frames),
                "playout_capture"]]
    writes.at(sample_at(first_start + 40 + 2 * period_frames))
    writes.read(0x0402, 0x1, 0x3)
    writes.add(0x0401, 1)
    writes.read(0x0403, 0x002, 0x00E)
    writes.add(0x0403, 0x1FF)

    # Stop, snapshot of band 0, release
    writes.at(sample_at(first_start + 3 * period_frames - 120))
    comb_run(False)
    writes.add(0x0418, COMB_SNAPSHOT_FRAMES)
    writes.add(0x0401, 1)
    snapshot_start = write_frame(writes.items[-1][0])
    measure.append([sample_at(snapshot_start + 8), sample_at(snapshot_start + COMB_SNAPSHOT_FRAMES - 24),
                    "snapshot_capture"])
    writes.at(sample_at(snapshot_start + COMB_SNAPSHOT_FRAMES + 8))
    writes.read(0x0403, 0x008, 0x00E)
    writes.add(0x0401, 2)
    writes.add(0x0403, 0x1FF)

    # Restart at the next boundary and play to the end
    last_start = -(-(snapshot_start + COMB_SNAPSHOT_FRAMES + 40) // period_frames) * period_frames
    last_frame = last_start + LAST_RUN_FRAMES - 1
    writes.at(sample_at(last_start - 40))
    comb_run(True)
    writes.at(sample_at(last_frame - 200))
    writes.read(0x0404, 0x00020000, 0xFFFFFFFF)
    writes.read(0x0403, 0, 0x041)
    if writes.time > sample_at(last_frame - 16):
        raise ValueError("comb case: host schedule runs past the compared frames")

    item = case("comb_dac", lanes, last_frame, writes, seed=10, skip=skip, period_log=period_log)
    item["dac"] = {"P": period_log, "offsets": offsets}
    item["measure"] = measure
    return item


# ----------------------------------------------------------------------------
# Realignment cases
# ----------------------------------------------------------------------------
# Strobes at the longest period that the specification allows, so that the
# realignment after an ADC1 clock loss or a reference loss waits as long as
# it can for its strobes.
LONG_STROBE_PERIOD = 2048 * FRAME

# Frames of a band restarted after an ADC clock gap or loss, flagged in both
# versions, whose samples differ from those of release 2.0
RESTART_CHANGE = ("release 2.0 decodes the band FIFO's write pointer one synchronizer flop earlier, "
                  "so the samples of a restarted band differ in frames that flag all of its channels")


def long_strobe_case(name, last_frame, seed, fault):
    align = LONG_STROBE_PERIOD
    samples = align + FRAME * (last_frame + 1) + 2048
    fault = dict(fault, start=align + FRAME * fault["start"] + 24)
    pps = [align + FRAME * frame + 24 for frame in (40, 40 + 31250 // FRAME)]
    item = case(name, LANES, last_frame, setup(LANES), seed=seed, faults=[fault], pps=pps)
    item["samples"] = samples
    item["strobes"] = list(range(LONG_STROBE_PERIOD, samples - FRAME, LONG_STROBE_PERIOD))
    return item


def adc_loss_case():
    item = long_strobe_case("adc_loss", 4299, 11, {"kind": "adc_gap", "band": 1, "start": 150, "length": 2012})
    item["changed"] = {"e57fe29": RESTART_CHANGE}
    return item


def ref_return_case():
    return long_strobe_case("ref_return", 6299, 12, {"kind": "ref_los", "start": 150, "length": 500})


# ----------------------------------------------------------------------------
# Short clock gap cases
# ----------------------------------------------------------------------------
# A gap shorter than the FIFO level at the release leaves words in the FIFO,
# so only the level tells that samples are missing. Each case stops the ADC0
# clock in frame 100 and the ADC1 clock in frame 170, and both bands are
# released again at the strobe of frame 256.
SHORT_GAPS = (1, 4, 8)
GAP_FRAMES = (100, 170)
STATUS_BAND1_DOWN = PLL_C_LOCKED | 0x103
STATUS_BOTH_DOWN = PLL_C_LOCKED | 0x101


def short_gap_case(length):
    lanes = LANES
    writes = setup(lanes)
    faults = [{"kind": "adc_gap", "band": band, "start": frame_time(frame), "length": length}
              for band, frame in enumerate(GAP_FRAMES)]
    writes.at(sample_at(40, 100))
    writes.add(0x0007, 0x3FF)
    writes.read(0x0007, 0, EVENT_FIELDS)
    writes.read(0x0003, STATUS_RUNNING, STATUS_FIELDS)

    # Band 0 down, then band 1 with band 0 still down
    writes.at(sample_at(GAP_FRAMES[0] + 8))
    writes.read(0x0007, 0x001, EVENT_FIELDS)
    writes.read(0x0003, STATUS_BAND0_DOWN & ~0x0C0, STATUS_FIELDS)
    writes.add(0x0007, 0x001)
    writes.at(sample_at(GAP_FRAMES[1] + 8))
    writes.read(0x0007, 0x002, EVENT_FIELDS)
    writes.read(0x0003, STATUS_BOTH_DOWN, STATUS_FIELDS)
    writes.add(0x0007, 0x002)

    # Both released at the strobe of frame 256
    writes.at(sample_at(STROBE_PERIOD // FRAME + 8))
    writes.read(0x0003, STATUS_RUNNING, STATUS_FIELDS)
    writes.read(0x0007, 0, EVENT_FIELDS)
    item = case("adc_gap_%d" % length, lanes, 319, writes, seed=16 + length, faults=faults)
    item["changed"] = {"e57fe29": "release 2.0 flags no band on an ADC clock gap shorter than the FIFO "
                                  "level, so its frames after each gap carry clear flags"}
    return item


# ----------------------------------------------------------------------------
# Alignment phase cases
# ----------------------------------------------------------------------------
# COMB_PERIOD is written as 8 before the alignment, which changes the comb
# period from 13 to 8 in the cycle of the global alignment. The alignment
# strobe S takes each sample phase of a frame, and of the reference period,
# in turn, and training starts in the middle of window 0, so that windows 1
# to 3 apply at their frames F and train every lane once. Each case runs on
# both images, whose frames must be equal.
PHASE_FIRST = 14001
PHASE_EXTRA = (14034,)
PHASE_P = 8
PHASE_WINDOWS = (1, 2, 3)
COUNTER_LAG = 24


def align_phase_case(align):
    sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))
    from model import chip, loop

    lanes = LANES
    period = 1 << PHASE_P
    lead = period >> 2
    writes = Writes()
    writes.add(0x0002, 0)
    writes.add(0x0005, PHASE_P)
    band0, band1 = distinct_tables(lanes)
    table(writes, 0, band0)
    table(writes, 1, band1)
    for band, values in enumerate(standard_shifts(lanes, 0)):
        shifts(writes, band, values)
    writes.add(0x0006, 3)
    for address, value in sorted(loop.default_registers(lanes, PHASE_P).items()):
        writes.add(address, value)
    if writes.time > align - 1024:
        raise ValueError("align_%d: set-up writes run past the alignment" % align)
    writes.at(align - 1024)
    writes.add(0x0002, 1)

    # COMB_RUN and TRAIN_ENABLE in force half a frame ahead of the middle
    # frame of window 0
    landing = period // 2
    writes.at(align + FRAME * landing - FRAME // 2 - WRITE_LATENCY)
    writes.add(0x0002, 1 | TRAIN_CONTROL)
    skip = [(landing - chip.SKIP_BEFORE_REQUANTIZER, landing + chip.SKIP_AFTER)]

    counters = CounterReads(writes)
    targets = [(window + 1) * period + lead for window in PHASE_WINDOWS]
    for target in targets:
        writes.at(align + FRAME * (target + COUNTER_LAG))
        counters.read("epoch", "errors", "windows")
        if writes.time >= align + FRAME * (target + period - lead):
            raise ValueError("align_%d: counter reads reach the next window end" % align)

    last_frame = targets[-1] + COUNTER_LAG + 16
    item = case("align_%d" % align, lanes, last_frame, writes, seed=align % 97, skip=skip,
                pps=[align + FRAME * 40 + 24], period_log=PHASE_P)
    item["samples"] = align + FRAME * (last_frame + 1) + 2048
    item["strobes"] = list(range(align, item["samples"] - FRAME, STROBE_PERIOD))
    item["stimulus"] = comb_stimulus(PHASE_P)
    item["generator"] = "python3 tests/cases/generate.py --align-phases"
    result = counters.resolve(item)
    if result.alignments != [align]:
        raise ValueError("align_%d: global alignments at %s" % (align, result.alignments))
    landed = [record["sample"] for record in result.applies if record["applied"]]
    if landed != [align + FRAME * target for target in targets]:
        raise ValueError("align_%d: applies landed at samples %s" % (align, landed))
    return item


def align_phase_cases():
    return [align_phase_case(align) for align in list(range(PHASE_FIRST, PHASE_FIRST + FRAME)) + list(PHASE_EXTRA)]


# ----------------------------------------------------------------------------
# Release cases
# ----------------------------------------------------------------------------
# A snapshot of the full 118,784 frames of band 0, with the capture ring
# confined and running. Capture starts only after the snapshot has been
# accepted, so every write below 1F0000h belongs to the snapshot.
SNAPSHOT_FULL_FRAMES = 118784


def snapshot_full_case():
    lanes = LANES
    writes = setup(lanes)
    writes.at(sample_at(20))
    writes.read(0x0418, SNAPSHOT_FULL_FRAMES)
    writes.add(0x0401, 1)
    start = write_frame(writes.items[-1][0])
    writes.add(0x0400, 1)
    writes.read(0x0402, 0x0C, 0x1C)
    end = start + SNAPSHOT_FULL_FRAMES
    writes.at(sample_at(end + 16))
    writes.read(0x0402, 0x14, 0x1C)
    writes.read(0x0403, 0x018, 0x01E)
    writes.read(0x0419, CONFINED_BASE, 0x1FFFFF)
    last_frame = end + 60
    item = case("snapshot_full", lanes, last_frame, writes, seed=13)
    item["measure"] = [[sample_at(start - 8), sample_at(end + 16), "snapshot_full"]]
    return item


def release_cases():
    return [snapshot_full_case()]


# ----------------------------------------------------------------------------
# Channel check
# ----------------------------------------------------------------------------
# A lane that is swapped with another or dropped must change a compared
# frame. Each channel is reduced to its sample in the compared frames, or a
# mark where its flag hides the sample, and every channel must differ from
# every other one and carry a sample other than zero. A case that cannot
# meet this says why in its "channels" entry, and at 26 lanes its last two
# lanes of each band must still meet it.
def channel_faults(item, result, focus=None):
    compare = item["compare"]
    first, last = compare["first_frame"], compare["last_frame"]
    kept = np.ones(last - first + 1, dtype=bool)
    for low, high in compare.get("skip", []):
        kept[max(low - first, 0):max(high - first + 1, 0)] = False
    shown = slice(0, last - first + 1)
    samples = ((result.sample_i[shown] & 0xFF) << 8) | (result.sample_q[shown] & 0xFF)
    code = np.where(result.invalid[shown], -1, samples)[kept]
    channels = 2 * item["L"]
    focus = range(channels) if focus is None else focus
    faults = ["channel %d carries no sample other than zero" % c for c in focus if not (code[:, c] > 0).any()]
    for a in range(channels):
        for b in range(a + 1, channels):
            if (a in focus or b in focus) and np.array_equal(code[:, a], code[:, b]):
                faults.append("channels %d and %d carry the same samples" % (a, b))
    return faults


def check_channels(item):
    sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))
    from model import cases as vectors
    from model import chip

    lanes = item["L"]
    focus = None
    if "channels" in item:
        if lanes != LANES:
            return
        focus = [lanes - 2, lanes - 1, 2 * lanes - 2, 2 * lanes - 1]
    faults = channel_faults(item, chip.run(item, vectors.stimulus(item)), focus)
    if faults:
        raise ValueError("%s: %s" % (item["name"], "; ".join(faults[:6])))


# ----------------------------------------------------------------------------
# Cases at a longer comb period
# ----------------------------------------------------------------------------
# The cases that run below P = 12 in tests/cases are made again at the given
# period, with their events at the same offsets from the window ends E and
# the apply frames F, and written into tests/cases/pP.
def period_cases(period_log):
    sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))
    from model import train

    generator = "python3 tests/cases/generate.py --period %d" % period_log
    cases = [train.short_case(L=LANES, P=period_log, late_comb=True, name="train_short"),
             strobe_fail_case(period_log=period_log),
             strobe_fail_case("strobe_late", restore=False, period_log=period_log),
             realign_case(period_log),
             realign_after_apply_case(period_log=period_log),
             realign_after_apply_case("realign_drop", period_log=period_log, step=2),
             strobe_at_target_case(period_log=period_log),
             comb_case(period_log)]
    for item in cases:
        item["generator"] = generator
    return cases


def write_case(folder, item):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, item["name"] + ".json")
    text = json.dumps(item, indent=1)
    text = re.sub(r"\[\s+([-\d]+),\s+([-\d]+),\s+([-\d]+|null),\s+([-\d]+)\s+\]", r"[\1, \2, \3, \4]", text)
    text = re.sub(r"\[\s+([-\d]+),\s+([-\d]+),\s+([-\d]+|null)\s+\]", r"[\1, \2, \3]", text)
    text = re.sub(r"\[\s+([-\d]+),\s+([-\d]+)\s+\]", r"[\1, \2]", text)
    with open(path, "w") as handle:
        handle.write(text + "\n")
    print(path)


def main(argv):
    parser = argparse.ArgumentParser(description="write the case definitions")
    parser.add_argument("--period", type=int, choices=(12, 13),
                        help="write the training cases at this comb period into tests/cases/pP instead")
    parser.add_argument("--align-phases", action="store_true",
                        help="write the alignment phase cases into tests/cases/align instead")
    args = parser.parse_args(argv)
    if args.align_phases:
        items = align_phase_cases()
        for item in items:
            check_channels(item)
        for item in items:
            write_case(os.path.join(HERE, "align"), item)
        return 0
    if args.period is not None:
        items = period_cases(args.period)
        for item in items:
            check_channels(item)
        for item in items:
            write_case(os.path.join(HERE, "p%d" % args.period), item)
        return 0

    listed = [(HERE, item) for item in all_cases()]
    for _, item in listed:
        check_channels(item)
    listed += [(os.path.join(HERE, "release"), item) for item in release_cases()]
    for folder, item in listed:
        write_case(folder, item)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
