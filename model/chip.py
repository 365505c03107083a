# ============================================================================
# chip.py   chip-level case runner, ADC samples to link frames
# ============================================================================

import importlib
from dataclasses import dataclass, field

import numpy as np

from . import lanes as lane_model
from .filterbank import filterbank
from .link import (PPS_NONE, STATUS_ADC0_LOST, STATUS_ADC1_LOST, STATUS_ALIGNED,
                   STATUS_FROZEN, STATUS_REF_LOST, build_frames)

FRAME = 32
WRITE_LATENCY = 200
EVENT_OFFSET = 8
MARGIN = 64
LOSS_THRESHOLD = 100
QUALIFY = 100000
STROBE_GRID = 256 * FRAME
TAG_MAX = (1 << 24) - 1

CONTROL = 0x0002
COMB_PERIOD = 0x0005
BIN_FLIP = 0x0006
RESET_REQUEST = 0x000F
DELAY_FIRST = 0x0020
DELAY_LAST = 0x0030
STROBE_DELAY = (0x0027, 0x002F)
DSP_STROBE_DELAY = 0x0030
BIN_TABLE = (0x0100, 0x0120)
REQ_SHIFT = (0x0200, 0x0220)
COMB_BLOCK = 0x1000
TONE_OFFSET = 0x1004
WINDOWS = 0x1010

# Reset values of the comb registers, which the engine uses until the host
# writes them: ENGINE_CONTROL 101h and zero elsewhere
COMB_RESET = {0x1000: 0x101, 0x1001: 0, **{address: 0 for address in range(0x1004, 0x1010)}}

ALIGN_ENABLE = 1 << 0
COMB_RUN = 1 << 1
TRAIN_ENABLE = 1 << 2
UNTRAINED_INVALID = 1 << 3
CONTROL_RESET = UNTRAINED_INVALID

RESET_DOMAINS = ("adc0", "adc1", "sram", "link", "comb")

# A RESET_REQUEST write at sample i reaches reset_ctrl in dsp cycle
# t = i + 34 of the testbench timeline, and the comb request holds the dsp
# ends of the comb crossings in cycles t + 1 to t + 88 at either comb clock.
RESET_HOLD = 64
COMB_REQUEST_START = 35
COMB_REQUEST_HOLD = 88

# Comb register writes are taken once TRAIN_ENABLE has been clear for 1024
# dsp cycles. Counted from the sample of the write that cleared it, a comb
# write is refused up to GATE_REFUSED samples later and taken from
# GATE_TAKEN on. Between the two the RTL is order free (the gate's
# synchronizer and the routed crossings), so the runner rejects the case.
GATE_REFUSED = 1025
GATE_TAKEN = 1032

# The distributor resolves the apply of frame F this many dsp cycles after
# sample 32 F enters the filterbank. A repeated global alignment at frame
# F + k reaches it 32 k - 90 cycles after the resolve, so one at F + 2 or
# earlier drops the apply and one at F + 3 or later leaves it in force.
RESOLVE_DELAY = 90

# Input delay steps (25 ps) against the strobe and data eye of half a bit
# period (2.5 ns). A strobe copy delayed past the eye is taken one ADC cycle
# late on the rising phase. Values near the edge of the eye are refused,
# because the capture there depends on the board. On the falling phase the
# edge stays within half a period of the rising capture edge at every
# delay, so the marker is on time. The delay line moves one step per four
# dsp cycles after the write latency.
EYE_ON_TIME = 80
EYE_LATE = 120
DELAY_SETTLE = WRITE_LATENCY + 4 * 128 + MARGIN
PHASE = 1 << 8

# The RTL takes a flip up to 9 frames before the model's write frame, and a
# REQ_SHIFT or CONTROL write up to 11, because the requantizer lags the
# crossbar. The skip ranges add one frame of margin.
SKIP_BEFORE_FLIP = 10
SKIP_BEFORE_REQUANTIZER = 12
SKIP_AFTER = 14


class CaseError(ValueError):
    pass


@dataclass
class ChipResult:
    frames: np.ndarray
    first_frame: int
    align_sample: int
    invalid: np.ndarray
    sample_i: np.ndarray
    sample_q: np.ndarray
    saturated: list
    epochs: list = field(default_factory=list)
    applies: list = field(default_factory=list)
    register_frames: list = field(default_factory=list)
    alignments: list = field(default_factory=list)
    checks: list = field(default_factory=list)
    lane_states: list = field(default_factory=list)
    refused: list = field(default_factory=list)
    modelled_frames: int = 0


# ----------------------------------------------------------------------------
# time helpers
# ----------------------------------------------------------------------------

def first_strobe_at_or_after(strobes, time):
    for strobe in strobes:
        if strobe >= time:
            return strobe
    return None


def guard_strobes(strobes, low, high, what):
    for strobe in strobes:
        if low <= strobe < high:
            raise CaseError("strobe at %d is too close to %s (%d..%d)" % (strobe, what, low, high))


class Timeline:
    """Frames counted from the first global alignment, with the frame counter of each.

    A repeated global alignment resets the frame counter, so the frames of
    the link are numbered from the last alignment while the runner keeps one
    axis from the first.
    """

    def __init__(self, alignments, frames):
        self.align = alignments[0]
        self.frames = frames
        self.starts = [(strobe - self.align) // FRAME for strobe in alignments]
        self.offset = self.starts[-1]
        self.counter = np.arange(frames, dtype=np.int64)
        for start in self.starts[1:]:
            self.counter[start:] = np.arange(frames - start)

    def counter_at(self, frame):
        start = max(s for s in self.starts if s <= frame)
        return frame - start

    def restarts_at(self, frame):
        return frame in self.starts[1:]

    def next_boundary(self, frame, period):
        """First frame after `frame` at which a comb period starts or the counter restarts."""
        start = max(s for s in self.starts if s <= frame)
        boundary = start + ((frame - start) // period + 1) * period
        later = [s for s in self.starts if frame < s < boundary]
        return min(later) if later else boundary

    def event_frame(self, time, what):
        """Frame acted on by an asynchronous event at pin time `time`."""
        position = time - self.align - EVENT_OFFSET
        if not 8 <= position % FRAME < 24:
            raise CaseError("%s at %d lies within 8 samples of a frame boundary" % (what, time))
        return position // FRAME

    def strobe_frame(self, strobe):
        offset = strobe - self.align
        if offset % FRAME:
            raise CaseError("strobe at %d is off the frame grid" % strobe)
        return offset // FRAME

    def write_frame(self, sample):
        """First frame that sees a host write issued at `sample`."""
        in_force = sample + WRITE_LATENCY
        if in_force <= self.align - MARGIN:
            return 0
        if in_force < self.align + MARGIN:
            raise CaseError("write at %d takes effect too close to the alignment strobe" % sample)
        return -(-(in_force - self.align) // FRAME)

    def span(self, first, last):
        first = max(0, min(self.frames, first))
        last = max(0, min(self.frames, last))
        return slice(first, last)


# ----------------------------------------------------------------------------
# alignment
# ----------------------------------------------------------------------------

def host_writes(case):
    blocked = [(fault["start"], fault["start"] + fault["length"]) for fault in case.get("faults", [])
               if fault["kind"] == "reset" and fault["domain"] == "host"]
    writes = []
    for sample, address, data in case.get("writes", []):
        if any(start <= sample < end for start, end in blocked):
            continue
        writes.append((int(sample), int(address), int(data) & 0xFFFFFFFF))
    return writes


def alignment_sample(case, writes=None):
    """Strobe of the first global alignment."""
    writes = host_writes(case) if writes is None else writes
    strobes = sorted(case["strobes"])
    control = CONTROL_RESET
    for sample, address, data in writes:
        if address != CONTROL:
            continue
        enabled = not (control & ALIGN_ENABLE) and (data & ALIGN_ENABLE)
        control = data
        if enabled:
            guard_strobes(strobes, sample, sample + WRITE_LATENCY + MARGIN, "the ALIGN_ENABLE write")
            align = first_strobe_at_or_after(strobes, sample + WRITE_LATENCY)
            if align is None:
                raise CaseError("no strobe after ALIGN_ENABLE")
            return align
    raise CaseError("ALIGN_ENABLE is never written")


def global_alignments(case, writes=None):
    """Strobes of every global alignment, the first one and each repetition.

    A strobe off the 256-frame grid of the frame counter fails the
    frame-counter check and repeats the alignment there. One off the frame
    grid would fail the commutator check as well, which the runner does not
    model.
    """
    writes = host_writes(case) if writes is None else writes
    alignments = [alignment_sample(case, writes)]
    for strobe in sorted(case["strobes"]):
        if strobe <= alignments[0]:
            continue
        offset = strobe - alignments[-1]
        if offset % STROBE_GRID == 0:
            continue
        if offset % FRAME:
            raise CaseError("strobe at %d fails the commutator check, which the case runner does not model"
                            % strobe)
        alignments.append(strobe)
    return alignments


def final_alignment(case, writes=None):
    """Strobe from which the frames of the link are numbered."""
    return global_alignments(case, writes)[-1]


# ----------------------------------------------------------------------------
# host registers at frame level
# ----------------------------------------------------------------------------

class Registers:
    def __init__(self, case, writes, timeline):
        lanes = case["L"]
        frames = timeline.frames
        self.control = np.full(frames, CONTROL_RESET, dtype=np.int64)
        self.lane_bin = [np.zeros((frames, lanes), dtype=np.int64) for _ in range(2)]
        self.lane_enable = [np.zeros((frames, lanes), dtype=np.bool_) for _ in range(2)]
        self.shift = [np.zeros((frames, lanes), dtype=np.int64) for _ in range(2)]
        self.untrained_from = [[] for _ in range(2)]
        self.comb_registers = {}
        self.comb_writes = []
        self.reset_requests = []
        self.refused = []
        self.delay_writes = []
        self.period = 13
        self.applied = []

        banks = [[np.zeros((2, 32), dtype=np.int64), np.zeros((2, 32), dtype=np.bool_)] for _ in range(2)]
        active = [0, 0]
        flip_frames = [[], []]
        training = False
        cleared = None
        for sample, address, data in writes:
            frame = timeline.write_frame(sample)

            # comb register write gate
            if COMB_BLOCK <= address < COMB_BLOCK + 0x1000 and address != WINDOWS:
                if training or (cleared is not None and sample - cleared <= GATE_REFUSED):
                    self.refused.append((sample, address, data))
                    continue
                if cleared is not None and sample - cleared < GATE_TAKEN:
                    raise CaseError("comb register write at %d lies %d samples after TRAIN_ENABLE was "
                                    "cleared, where the write gate is order free" % (sample, sample - cleared))
            if address == CONTROL:
                if training and not data & TRAIN_ENABLE:
                    cleared = sample
                training = bool(data & TRAIN_ENABLE)

            self.applied.append((sample, address, data, frame))
            if address == CONTROL:
                if frame > 0 and not data & ALIGN_ENABLE:
                    raise CaseError("ALIGN_ENABLE cleared after the alignment, which the case runner "
                                    "does not model")
                self.control[frame:] = data
            elif address == COMB_PERIOD:
                if frame > 0:
                    raise CaseError("COMB_PERIOD written after the alignment")
                self.period = data & 0xF
            elif address == BIN_FLIP:
                for band in range(2):
                    if not (data >> band) & 1:
                        continue
                    if flip_frames[band] and flip_frames[band][-1] >= frame:
                        raise CaseError("two flips of band %d in frame %d" % (band, frame))
                    flip_frames[band].append(frame)
                    old_bin = banks[band][0][active[band], :lanes].copy()
                    old_enable = banks[band][1][active[band], :lanes].copy()
                    active[band] ^= 1
                    new_bin = banks[band][0][active[band], :lanes]
                    new_enable = banks[band][1][active[band], :lanes]
                    self.lane_bin[band][frame:] = new_bin
                    self.lane_enable[band][frame:] = new_enable
                    changed = new_enable & (~old_enable | (new_bin != old_bin))
                    # every lane is untrained from reset until the alignment anyway
                    if changed.any() and sample + WRITE_LATENCY > timeline.align:
                        self.untrained_from[band].append((frame, changed.copy()))
            elif address == RESET_REQUEST:
                for bit, domain in enumerate(RESET_DOMAINS):
                    if not (data >> bit) & 1:
                        continue
                    if domain == "comb":
                        start, length = sample + COMB_REQUEST_START, COMB_REQUEST_HOLD
                    else:
                        start, length = sample + WRITE_LATENCY, RESET_HOLD
                    self.reset_requests.append({"kind": "reset", "domain": domain, "start": start,
                                                "length": length})
            elif DELAY_FIRST <= address <= DELAY_LAST:
                falling = address in STROBE_DELAY + (DSP_STROBE_DELAY,) and bool(data & PHASE)
                self.delay_writes.append((sample, address, data & 0x7F, falling))
            elif address >= COMB_BLOCK:
                if frame == 0:
                    self.comb_registers[address] = data
                else:
                    self.comb_writes.append((frame, address, data))
            else:
                for band in range(2):
                    if BIN_TABLE[band] <= address < BIN_TABLE[band] + 32:
                        slot = address - BIN_TABLE[band]
                        shadow = active[band] ^ 1
                        banks[band][0][shadow, slot] = data & 0x1F
                        banks[band][1][shadow, slot] = bool((data >> 8) & 1)
                    if REQ_SHIFT[band] <= address < REQ_SHIFT[band] + 32:
                        slot = address - REQ_SHIFT[band]
                        if slot < lanes:
                            self.shift[band][frame:, slot] = data & 0xF

    def bit(self, mask):
        return (self.control & mask) != 0

    def markers_late(self, strobes):
        """Per strobe, whether the marker of each band is taken one ADC cycle late."""
        for sample, address, steps, falling in self.delay_writes:
            if steps <= EYE_ON_TIME or falling:
                continue
            if address == DSP_STROBE_DELAY:
                raise CaseError("dsp strobe delay of %d steps moves the strobe cycle, which the case "
                                "runner does not model" % steps)
            if address not in STROBE_DELAY:
                raise CaseError("data pair delay of %d steps at %04Xh lies outside the eye" % (steps, address))
            if steps < EYE_LATE:
                raise CaseError("strobe delay of %d steps lies at the edge of the eye" % steps)
        late = []
        for strobe in strobes:
            flags = []
            for address in STROBE_DELAY + (DSP_STROBE_DELAY,):
                taken_late = False
                for sample, written, value, falling in self.delay_writes:
                    if written != address:
                        continue
                    if sample <= strobe < sample + DELAY_SETTLE:
                        raise CaseError("strobe at %d meets the delay write at %d" % (strobe, sample))
                    if sample + DELAY_SETTLE <= strobe:
                        taken_late = value >= EYE_LATE and not falling
                if address != DSP_STROBE_DELAY:
                    flags.append(taken_late)
            late.append(flags)
        return late


# ----------------------------------------------------------------------------
# loss, return, strobe checks and band state
# ----------------------------------------------------------------------------

class BandState:
    def __init__(self, case, registers, timeline):
        frames = timeline.frames
        strobes = [strobe for strobe in sorted(case["strobes"]) if strobe >= timeline.align]
        period = 1 << case["P"]
        self.bad = [np.zeros(frames, dtype=np.bool_), np.zeros(frames, dtype=np.bool_)]
        self.bad_start = [np.zeros(frames, dtype=np.bool_), np.zeros(frames, dtype=np.bool_)]
        self.zero = [[], []]
        self.adc_lost = [np.zeros(frames, dtype=np.bool_), np.zeros(frames, dtype=np.bool_)]
        self.ref_lost = np.zeros(frames, dtype=np.bool_)
        self.comb_reset = np.zeros(frames, dtype=np.bool_)
        self.link_reset = []
        self.checks = []
        self.shifts = [[], []]

        # band faults: (pin time, first bad frame, first bad timeline sample, ready time)
        downs = []
        references = []
        faults = list(case.get("faults", [])) + registers.reset_requests
        sram_down = []
        for fault in faults:
            kind = fault["kind"]
            start = int(fault["start"])
            end = start + int(fault["length"])
            if start < timeline.align + MARGIN:
                raise CaseError("fault at %d starts before the alignment has settled" % start)
            if kind == "adc_gap" or (kind == "reset" and fault["domain"] in ("adc0", "adc1")):
                band = fault["band"] if kind == "adc_gap" else int(fault["domain"][-1])
                first = timeline.event_frame(start, "ADC%d gap start" % band)
                ready = end
                if kind == "adc_gap" and fault["length"] >= LOSS_THRESHOLD:
                    ready = end + QUALIFY
                    lost_from = timeline.event_frame(start + LOSS_THRESHOLD, "ADC%d loss" % band)
                    lost_to = timeline.event_frame(ready, "ADC%d qualification" % band)
                    self.adc_lost[band][timeline.span(lost_from, lost_to)] = True
                guard_strobes(strobes, ready - MARGIN, ready + MARGIN, "the ADC%d return" % band)
                downs.append((start, band, first, start - timeline.align, ready))
            elif kind == "ref_los":
                first = timeline.event_frame(start, "REF_LOS assertion")
                guard_strobes(strobes, end + QUALIFY - MARGIN, end + QUALIFY + MARGIN,
                              "the reference qualification")
                references.append((first, end + QUALIFY))
            elif kind == "reset" and fault["domain"] == "comb":
                first = timeline.event_frame(start, "comb reset")
                last = timeline.event_frame(end, "comb reset release")
                self.comb_reset[timeline.span(first, last + 1)] = True
            elif kind == "reset" and fault["domain"] == "sram":
                first = timeline.event_frame(start, "sram reset")
                last = timeline.event_frame(end, "sram reset release")
                sram_down.append((first, last))
            elif kind == "reset" and fault["domain"] == "link":
                self.link_reset.append((start, end))
            elif kind == "reset" and fault["domain"] == "host":
                pass
            else:
                raise CaseError("unknown fault %r" % fault)

        self.run_checks(strobes, registers.markers_late(strobes), sorted(downs), timeline)

        # The reference counts as lost until the second of two consecutive
        # passing checks after its qualification.
        for first, qualified in references:
            release = frames
            passes = 0
            for check in self.checks:
                if check["strobe"] < qualified or not check["aligned"]:
                    continue
                passes = passes + 1 if check["passed"] else 0
                if passes == 2:
                    release = check["frame"]
                    break
            for band in range(2):
                self.bad[band][timeline.span(first, release)] = True
                self.bad_start[band][timeline.span(first + 1, release)] = True
            self.ref_lost[timeline.span(first, release)] = True

        # comb play-out starts only on a comb-period boundary
        self.comb_playing = np.zeros(frames, dtype=np.bool_)
        run = registers.bit(COMB_RUN)
        down = np.zeros(frames, dtype=np.bool_)
        for first, last in sram_down:
            down[timeline.span(first, last + 1)] = True
        playing = False
        for m in range(frames):
            if not run[m] or down[m]:
                playing = False
            elif not playing and timeline.counter[m] % period == 0:
                playing = True
            self.comb_playing[m] = playing

    def run_checks(self, strobes, late, downs, timeline):
        """Release, strobe checks and global alignments, strobe by strobe.

        A released band whose marker is not at its FIFO head at t_s + R fails
        its check and is re-armed from that frame. A strobe off the grid of
        the frame counter repeats the global alignment, which re-arms both
        bands and releases at once every band whose marker is in place.
        """
        released = [False, False]
        shift = [0, 0]
        down_frame = [0, 0]
        down_sample = [0, 0]
        ready = [timeline.align, timeline.align]
        current = timeline.align
        queued = list(downs)

        # A fault inside a frame leaves that frame's first sample good, while
        # a failed check flags the band from the first sample of its frame.
        def mark(band, frame):
            first = down_frame[band]
            self.bad[band][timeline.span(first, frame)] = True
            first += 1 if down_sample[band] > first * FRAME else 0
            self.bad_start[band][timeline.span(first, frame)] = True
            self.zero[band].append((down_sample[band], frame * FRAME))

        def go_down(band, frame, sample, until):
            if released[band]:
                released[band] = False
                down_frame[band] = frame
                down_sample[band] = sample
                ready[band] = until
            else:
                ready[band] = max(ready[band], until)

        for strobe, marker_late in zip(strobes, late):
            while queued and queued[0][0] < strobe:
                _, band, frame, sample, until = queued.pop(0)
                go_down(band, frame, sample, until)

            frame = timeline.strobe_frame(strobe)
            aligned = strobe != timeline.align
            realign = aligned and (strobe - current) % STROBE_GRID != 0
            if realign:
                current = strobe
            failed = [False, False]
            for band in range(2):
                late = int(marker_late[band])
                if released[band] and aligned and late < shift[band]:
                    raise CaseError("marker of band %d comes early at %d, which the case runner does not model"
                                    % (band, strobe))
                if released[band] and aligned and late > shift[band]:
                    failed[band] = not realign
                    go_down(band, frame, frame * FRAME, strobe + 1)
                elif not released[band] and strobe >= ready[band]:
                    # A late marker becomes sample 0, so the band runs one
                    # sample behind its strobe from here on.
                    mark(band, frame)
                    released[band] = True
                    if late != shift[band]:
                        shift[band] = late
                        self.shifts[band].append((frame * FRAME, late))
            self.checks.append({"strobe": strobe, "frame": frame, "aligned": aligned, "realign": realign,
                                "band_failed": failed, "passed": aligned and not realign and not any(failed)})

        for _, band, frame, sample, until in queued:
            go_down(band, frame, sample, until)
        for band in range(2):
            if not released[band]:
                mark(band, timeline.frames)

    def timeline_samples(self, band, adc, align, frames):
        length = FRAME * frames
        x = np.zeros(length, dtype=np.int64)
        available = np.asarray(adc[align:align + length], dtype=np.int64)
        x[:available.size] = available
        for first, late in self.shifts[band]:
            moved = np.asarray(adc[align + first + late:align + length + late], dtype=np.int64)
            x[first:first + moved.size] = moved
            x[first + moved.size:] = 0
        for first, last in self.zero[band]:
            x[max(0, first):max(0, last)] = 0
        return x


# ----------------------------------------------------------------------------
# lane coefficients and training
# ----------------------------------------------------------------------------

class LaneCoefficients:
    def __init__(self, channels):
        self.bank = np.zeros(channels, dtype=np.int64)
        self.delay = np.full((2, channels), lane_model.DEFAULT_DELAY, dtype=np.int64)
        self.fraction = np.full((2, channels), lane_model.DEFAULT_FRACTION, dtype=np.int64)
        default_i, default_q = lane_model.default_taps()
        self.taps_i = np.tile(default_i, (2, channels, 1))
        self.taps_q = np.tile(default_q, (2, channels, 1))
        self.untrained = np.ones(channels, dtype=np.bool_)
        self.written = np.zeros((2, channels), dtype=np.bool_)

    def active(self):
        lanes = np.arange(self.bank.size)
        return (self.delay[self.bank, lanes], self.fraction[self.bank, lanes],
                self.taps_i[self.bank, lanes], self.taps_q[self.bank, lanes])

    def effective(self):
        delay, fraction, taps_i, taps_q = self.active()
        default = self.untrained
        delay = np.where(default, lane_model.DEFAULT_DELAY, delay)
        fraction = np.where(default, lane_model.DEFAULT_FRACTION, fraction)
        default_i, default_q = lane_model.default_taps()
        taps_i = np.where(default[:, None], default_i, taps_i)
        taps_q = np.where(default[:, None], default_q, taps_q)
        return delay, fraction, taps_i, taps_q

    def state(self):
        delay, fraction, taps_i, taps_q = self.active()
        return {"D": delay.copy(), "f": fraction.copy(), "taps_i": taps_i.copy(),
                "taps_q": taps_q.copy(), "untrained": self.untrained.copy()}

    def write(self, channel, sel, data):
        shadow = self.bank[channel] ^ 1
        if sel == 0:
            self.delay[shadow, channel] = (data >> 16) & 7
            self.fraction[shadow, channel] = data & 0xFFFF
            self.written[shadow, channel] = True
        elif 1 <= sel <= 4:
            self.taps_i[shadow, channel, sel - 1] = _signed18((data >> 18) & 0x3FFFF)
            self.taps_q[shadow, channel, sel - 1] = _signed18(data & 0x3FFFF)
        else:
            raise CaseError("coefficient select %d" % sel)

    def lane_state(self):
        """LANE_STATE word of every channel. A Farrow bank never written since reset reads zero."""
        lanes = np.arange(self.bank.size)
        written = self.written[self.bank, lanes]
        delay = np.where(written, self.delay[self.bank, lanes], 0)
        fraction = np.where(written, self.fraction[self.bank, lanes], 0)
        return fraction | delay << 16 | self.untrained.astype(np.int64) << 24 | self.bank << 25

    def flip(self, channels):
        self.bank[channels] ^= 1
        self.untrained[channels] = False


def _signed18(value):
    return value - (1 << 18) if value & (1 << 17) else value


def load_loop():
    try:
        return importlib.import_module(__package__ + ".loop")
    except ModuleNotFoundError as error:
        if error.name != __package__ + ".loop":
            raise
        return None


# ----------------------------------------------------------------------------
# runner
# ----------------------------------------------------------------------------

def run(case, adc, late_applies=()):
    """Link frames first_frame .. last_frame of a case; adc is (adc0, adc1) sample arrays.

    late_applies lists windows, numbered by the frame counter in force, whose
    APPLY reaches the distributor after frame F has started and before the
    next window ends. No case input can slow the engine, so only the model
    tests use it.
    """
    lanes = case["L"]
    channels = 2 * lanes
    period_log = case["P"]
    period = 1 << period_log
    lead = period >> 2
    first_frame = case["compare"]["first_frame"]
    last_frame = case["compare"]["last_frame"]

    writes = host_writes(case)
    alignments = global_alignments(case, writes)
    align = alignments[0]
    final = alignments[-1]
    offset = (final - align) // FRAME
    frames = offset + last_frame + 1
    if final + FRAME * (last_frame + 1) + 1024 > case["samples"]:
        raise CaseError("the ADC files end before frame %d has left the chip" % last_frame)
    timeline = Timeline(alignments, frames)
    registers = Registers(case, writes, timeline)
    if registers.period != period_log:
        raise CaseError("COMB_PERIOD %d differs from P = %d" % (registers.period, period_log))
    bands = BandState(case, registers, timeline)
    check_write_skips(case, registers, period, timeline)

    # filterbank and crossbar
    x_i = np.zeros((channels, frames), dtype=np.int64)
    x_q = np.zeros((channels, frames), dtype=np.int64)
    for band in range(2):
        x = bands.timeline_samples(band, adc[band], align, frames)
        bins_i, bins_q = filterbank(x, frames, counters=timeline.counter)
        rows = slice(band * lanes, (band + 1) * lanes)
        x_i[rows], x_q[rows] = lane_model.crossbar(bins_i, bins_q, registers.lane_bin[band],
                                                    registers.lane_enable[band])

    # untrained marks from crossbar flips
    flip_untrain = {}
    for band in range(2):
        for frame, changed in registers.untrained_from[band]:
            mask = flip_untrain.setdefault(frame, np.zeros(channels, dtype=np.bool_))
            mask[band * lanes:(band + 1) * lanes] |= changed

    train = registers.bit(TRAIN_ENABLE)
    training_wanted = bool((train & registers.bit(COMB_RUN)).any())
    loop_module = load_loop() if training_wanted else None
    if training_wanted and loop_module is None:
        raise CaseError("the case enables training but model/loop.py is absent")
    loop = None
    if loop_module is not None:
        loop = loop_module.UpdateLoop(lanes, period_log, {**COMB_RESET, **registers.comb_registers})

    coefficients = LaneCoefficients(channels)
    y_i = np.zeros((channels, frames), dtype=np.int64)
    y_q = np.zeros((channels, frames), dtype=np.int64)
    e_i = np.zeros((channels, frames), dtype=np.int64)
    e_q = np.zeros((channels, frames), dtype=np.int64)
    untrained = np.zeros((frames, channels), dtype=np.bool_)
    epoch = np.zeros(frames, dtype=np.int64)
    epoch_count = 0
    pending = None
    applies = []
    any_bad = [np.concatenate([[0], np.cumsum(bands.bad[b])]) for b in range(2)]
    late_applies = set(late_applies)
    lane_states = [(0, coefficients.lane_state())]

    def bad_in(band, first, last):
        first = max(0, first)
        last = min(frames, last)
        return last > first and any_bad[band][last] - any_bad[band][first] > 0

    frame = 0
    while frame < frames:
        # An apply due at a flip frame lands before the flip marks the lane
        # untrained. A repeated alignment that reaches the distributor before
        # the resolve drops it, although its strobe comes after F.
        if pending is not None and pending["target"] == frame:
            if any(check["realign"] and 0 < FRAME * (check["frame"] - frame) < RESOLVE_DELAY
                   for check in bands.checks):
                applies.append(drop_apply(pending, loop))
            else:
                applies.append(resolve_apply(pending, coefficients, bands, train, flip_untrain, lanes, bad_in,
                                             loop, late_applies))
            if applies[-1]["applied"]:
                epoch_count += 1
            pending = None
        if frame in flip_untrain:
            coefficients.untrained |= flip_untrain[frame]
        state = coefficients.lane_state()
        if (state != lane_states[-1][1]).any():
            lane_states.append((frame, state))

        stops = [frames]
        stops += [f for f in flip_untrain if f > frame]
        if loop is not None:
            stops.append(timeline.next_boundary(frame, period))
        if pending is not None:
            stops.append(pending["target"])
        stop = min(stops)

        span = np.arange(frame, stop)
        delay, fraction, taps_i, taps_q = coefficients.effective()
        y_i[:, frame:stop], y_q[:, frame:stop] = lane_model.farrow_lanes(x_i, x_q, span, delay, fraction)
        e_i[:, frame:stop], e_q[:, frame:stop] = lane_model.equalizer_lanes(y_i, y_q, span, taps_i, taps_q)
        untrained[frame:stop] = coefficients.untrained
        epoch[frame:stop] = epoch_count

        # A repeated global alignment drops the open window and a pending
        # apply, and the windows restart with the frame counter.
        if loop is not None and timeline.restarts_at(stop):
            if pending is not None:
                applies.append(drop_apply(pending, loop))
                pending = None
            loop.discard_window(timeline.counter_at(stop - 1) // period)
        elif loop is not None and stop > 0 and timeline.counter_at(stop) % period == 0:
            window = timeline.counter_at(stop) // period - 1
            pending = end_of_window(loop, window, stop - period, stop, lead, e_i, e_q, coefficients, registers,
                                    bands, train, bad_in, lanes, timeline)
        frame = stop

    # requantizer
    sample_i = np.zeros((frames, channels), dtype=np.int64)
    sample_q = np.zeros((frames, channels), dtype=np.int64)
    saturated = []
    shown = slice(offset + first_frame, frames)
    for band in range(2):
        rows = slice(band * lanes, (band + 1) * lanes)
        shift = registers.shift[band]
        sample_i[:, rows], sat_i = lane_model.requantize(e_i[rows].T, shift)
        sample_q[:, rows], sat_q = lane_model.requantize(e_q[rows].T, shift)
        saturated.append(int(sat_i[offset:].sum() + sat_q[offset:].sum()))

    # channel flags
    invalid = np.zeros((frames, channels), dtype=np.bool_)
    untrained_invalid = registers.bit(UNTRAINED_INVALID)
    for band in range(2):
        rows = slice(band * lanes, (band + 1) * lanes)
        invalid[:, rows] = lane_model.channel_invalid(lane_model.recent_bad(bands.bad[band]),
                                                      ~registers.lane_enable[band], untrained[:, rows],
                                                      untrained_invalid)

    # status, time tag, frames
    # Status is sampled as sample 32m enters the filterbank, so an event in
    # the middle of frame m shows from frame m + 1. Strobe releases and
    # failed checks fall on frame boundaries and show in their own frame.
    ref_shown = bands.ref_lost & np.concatenate(([False], bands.ref_lost[:-1]))
    adc_shown = [np.concatenate(([False], lost[:-1])) for lost in bands.adc_lost]
    status = np.full(frames, STATUS_ALIGNED, dtype=np.int64)
    status |= np.where(ref_shown, STATUS_REF_LOST, 0)
    status |= np.where(adc_shown[0], STATUS_ADC0_LOST, 0)
    status |= np.where(adc_shown[1], STATUS_ADC1_LOST, 0)
    loss = ref_shown | adc_shown[0] | adc_shown[1] | bands.bad_start[0] | bands.bad_start[1]
    frozen = train & (loss | ~bands.comb_playing)
    status |= np.where(frozen, STATUS_FROZEN, 0)

    tag = pps_tags(case, timeline)
    words = build_frames(timeline.counter[shown], status[shown], invalid[shown],
                         sample_i[shown], sample_q[shown], tag[shown], epoch[shown], lanes)
    for record in applies:
        record["sample"] = align + FRAME * record.pop("target")
    return ChipResult(frames=words, first_frame=first_frame, align_sample=final, invalid=invalid[shown],
                      sample_i=sample_i[shown], sample_q=sample_q[shown], saturated=saturated,
                      epochs=epoch[shown].tolist(), applies=applies, register_frames=registers.applied,
                      alignments=alignments, checks=bands.checks, lane_states=lane_states,
                      refused=[list(write) for write in registers.refused], modelled_frames=frames)


def end_of_window(loop, window, start, end, lead, e_i, e_q, coefficients, registers, bands, train, bad_in, lanes,
                  timeline):
    """Window end at the distributor: band good bits, then the engine."""
    last = end - 1
    while registers.comb_writes and registers.comb_writes[0][0] <= end:
        _, address, data = registers.comb_writes.pop(0)
        loop.write_register(address, data)
    good_all = train[start:end].all() and bands.comb_playing[start:end].all() \
        and not bands.comb_reset[start:end].any()
    good = [good_all and not bad_in(band, start, end) for band in range(2)]
    enabled = np.concatenate([registers.lane_enable[band][last] & good[band] for band in range(2)])
    state = coefficients.state()
    state["bin"] = np.concatenate([registers.lane_bin[band][last] for band in range(2)])
    state["enabled"] = enabled
    writes, apply = loop.end_of_window(window, e_i[:, start:end], e_q[:, start:end], state)
    for band, slot, sel, data in writes:
        if slot < lanes:
            coefficients.write(band * lanes + slot, sel, int(data))
    if apply is None:
        return None
    target = timeline.counter_at(end) + lead
    if apply["frame"] != target:
        raise CaseError("apply of window %d names frame %d, not %d" % (window, apply["frame"], target))
    return dict(apply, window=window, start=start, end=end, target=end + lead, good=good)


def check_write_skips(case, registers, period, timeline):
    """Writes that change the data path after the alignment need their frames in skip.

    Frames are counted on the runner's axis and compared with the skip ranges
    in the numbering of the last alignment.
    """
    first = case["compare"]["first_frame"]
    last = case["compare"]["last_frame"]
    skips = case["compare"].get("skip", [])
    control = CONTROL_RESET
    for sample, address, data, frame in registers.applied:
        changes = address == BIN_FLIP or any(base <= address < base + 32 for base in REQ_SHIFT)
        before = SKIP_BEFORE_FLIP if address == BIN_FLIP else SKIP_BEFORE_REQUANTIZER
        if address == CONTROL:
            changes = data != control
            if (data & COMB_RUN) and not (control & COMB_RUN) and frame > 0:
                probe = frame - 8
                boundary = probe
                if probe > 0 and timeline.counter_at(probe) % period:
                    boundary = timeline.next_boundary(probe, period)
                if boundary <= frame + 2:
                    raise CaseError("COMB_RUN write at %d lands too close to comb-period boundary %d"
                                    % (sample, boundary))
            control = data
        # The RTL correlates part of a window with the old offsets, which the
        # model does not, so no window that the write can reach may train.
        if TONE_OFFSET <= address < TONE_OFFSET + 4 and frame > 0:
            low = max(0, (frame - 32) // period * period)
            high = ((frame + 2) // period + 1) * period
            if (registers.control[low:high] & TRAIN_ENABLE).any():
                raise CaseError("TONE_OFFSET write at %d meets a window with TRAIN_ENABLE set" % sample)
        if not changes or frame == 0:
            continue
        low = max(first, frame - before - timeline.offset)
        high = min(last, frame + SKIP_AFTER - timeline.offset)
        for m in range(low, high + 1):
            if not any(a <= m <= b for a, b in skips):
                raise CaseError("frame %d follows the write at %d and must be skipped" % (m, sample))


def last_check_before_resolve(checks, frame):
    # The check at the strobe of F is decided about 90 dsp cycles before the
    # distributor resolves F, so it counts when F lies on the strobe grid.
    before = [check for check in checks if check["aligned"] and check["frame"] <= frame]
    return before[-1] if before else None


def drop_apply(pending, loop):
    """Apply of a window whose records a repeated global alignment dropped."""
    loop.commit(None, False)
    issued = [int(pending["mask"][0]), int(pending["mask"][1])]
    return {"window": pending["window"], "frame": pending["frame"], "target": pending["target"],
            "requested": issued, "mask": [0, 0], "applied": False, "reason": "global alignment",
            "overrun": False, "cancelled": True}


def resolve_apply(pending, coefficients, bands, train, flip_untrain, lanes, bad_in, loop, late_applies=()):
    """Cancel rules of the distributor, then the bank flips at the target frame."""
    start, end, target = pending["start"], pending["end"], pending["target"]
    issued = [int(pending["mask"][0]), int(pending["mask"][1])]
    masks = [issued[band] if pending["good"][band] else 0 for band in range(2)]
    check = last_check_before_resolve(bands.checks, target)
    reason = None
    if bands.comb_reset[start:target].any():
        reason = "crossing reset"
    elif pending["window"] in late_applies:
        reason = "overrun"
    elif not (train[end:target].all() and bands.comb_playing[end:target].all()):
        reason = "training stopped"
    elif check is not None and not check["passed"]:
        reason = "strobe check"
    cancelled = reason in ("training stopped", "strobe check") and any(masks)
    if reason is not None:
        masks = [0, 0]
    for band in range(2):
        if bad_in(band, end, target):
            cancelled = cancelled or masks[band] != 0
            masks[band] = 0
    for frame, changed in flip_untrain.items():
        if start <= frame < target:
            for band in range(2):
                lost = sum(1 << lane for lane in range(lanes) if changed[band * lanes + lane])
                masks[band] &= ~lost

    channels = [band * lanes + lane for band in range(2) for lane in range(lanes) if (masks[band] >> lane) & 1]
    if channels:
        coefficients.flip(np.array(channels))
    applied = any(masks)
    effective = {"frame": pending["frame"], "mask": masks}
    loop.commit(effective, applied)
    return {"window": pending["window"], "frame": pending["frame"], "target": target, "requested": issued,
            "mask": masks, "applied": applied, "reason": reason, "overrun": reason == "overrun",
            "cancelled": cancelled}


def pps_tags(case, timeline):
    frames = timeline.frames
    tag = np.full(frames, PPS_NONE, dtype=np.int64)
    m = np.arange(frames)
    for edge in sorted(case.get("pps", [])):
        if edge < timeline.align + MARGIN:
            raise CaseError("PPS edge at %d precedes the alignment" % edge)
        frame = timeline.event_frame(edge, "PPS edge") + 1
        after = m >= frame
        tag[after] = np.minimum(m[after] - frame, TAG_MAX)
    return tag
