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
BIN_TABLE = (0x0100, 0x0120)
REQ_SHIFT = (0x0200, 0x0220)
COMB_BLOCK = 0x1000

ALIGN_ENABLE = 1 << 0
COMB_RUN = 1 << 1
TRAIN_ENABLE = 1 << 2
UNTRAINED_INVALID = 1 << 3
CONTROL_RESET = UNTRAINED_INVALID

RESET_DOMAINS = ("adc0", "adc1", "sram", "link", "comb")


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
    def __init__(self, align, frames):
        self.align = align
        self.frames = frames

    def event_frame(self, time, what):
        """Frame acted on by an asynchronous event at pin time `time`."""
        position = time - self.align - EVENT_OFFSET
        if not 8 <= position % FRAME < 24:
            raise CaseError("%s at %d lies within 8 samples of a frame boundary" % (what, time))
        return position // FRAME

    def strobe_frame(self, strobe):
        offset = strobe - self.align
        if offset % STROBE_GRID:
            raise CaseError("strobe at %d is off the 256-frame grid" % strobe)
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
        self.period = 13
        self.applied = []

        banks = [[np.zeros((2, 32), dtype=np.int64), np.zeros((2, 32), dtype=np.bool_)] for _ in range(2)]
        active = [0, 0]
        flip_frames = [[], []]
        for sample, address, data in writes:
            frame = timeline.write_frame(sample)
            self.applied.append((sample, address, data, frame))
            if address == CONTROL:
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
                    if (data >> bit) & 1:
                        self.reset_requests.append({"kind": "reset", "domain": domain,
                                                    "start": sample + WRITE_LATENCY, "length": 64})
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


# ----------------------------------------------------------------------------
# loss, return and band state
# ----------------------------------------------------------------------------

class BandState:
    def __init__(self, case, registers, timeline):
        frames = timeline.frames
        strobes = sorted(case["strobes"])
        period = 1 << case["P"]
        self.bad = [np.zeros(frames, dtype=np.bool_), np.zeros(frames, dtype=np.bool_)]
        self.zero = [[], []]
        self.adc_lost = [np.zeros(frames, dtype=np.bool_), np.zeros(frames, dtype=np.bool_)]
        self.ref_lost = np.zeros(frames, dtype=np.bool_)
        self.comb_reset = np.zeros(frames, dtype=np.bool_)
        self.link_reset = []

        for strobe in strobes:
            if strobe >= timeline.align:
                timeline.strobe_frame(strobe)

        def release_frame(ready, what):
            guard_strobes(strobes, ready - MARGIN, ready + MARGIN, what)
            strobe = first_strobe_at_or_after(strobes, ready)
            return timeline.frames if strobe is None else timeline.strobe_frame(strobe)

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
                release = release_frame(ready, "the ADC%d return" % band)
                self.bad[band][timeline.span(first, release)] = True
                self.zero[band].append((start - timeline.align, release * FRAME))
            elif kind == "ref_los":
                # Two consecutive passing strobe checks after the qualification
                first = timeline.event_frame(start, "REF_LOS assertion")
                guard_strobes(strobes, end + QUALIFY - MARGIN, end + QUALIFY + MARGIN,
                              "the reference qualification")
                check = first_strobe_at_or_after(strobes, end + QUALIFY)
                second = None if check is None else first_strobe_at_or_after(strobes, check + 1)
                release = timeline.frames if second is None else timeline.strobe_frame(second)
                for band in range(2):
                    self.bad[band][timeline.span(first, release)] = True
                self.ref_lost[timeline.span(first, release)] = True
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
            elif not playing and m % period == 0:
                playing = True
            self.comb_playing[m] = playing

    def timeline_samples(self, band, adc, align, frames):
        length = FRAME * frames
        x = np.zeros(length, dtype=np.int64)
        available = np.asarray(adc[align:align + length], dtype=np.int64)
        x[:available.size] = available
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
        elif 1 <= sel <= 4:
            self.taps_i[shadow, channel, sel - 1] = _signed18((data >> 18) & 0x3FFFF)
            self.taps_q[shadow, channel, sel - 1] = _signed18(data & 0x3FFFF)
        else:
            raise CaseError("coefficient select %d" % sel)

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

def run(case, adc):
    """Link frames first_frame .. last_frame of a case; adc is (adc0, adc1) sample arrays."""
    lanes = case["L"]
    channels = 2 * lanes
    period_log = case["P"]
    period = 1 << period_log
    lead = period >> 2
    first_frame = case["compare"]["first_frame"]
    last_frame = case["compare"]["last_frame"]
    frames = last_frame + 1

    writes = host_writes(case)
    align = alignment_sample(case, writes)
    if align + FRAME * frames + 1024 > case["samples"]:
        raise CaseError("the ADC files end before frame %d has left the chip" % last_frame)
    timeline = Timeline(align, frames)
    registers = Registers(case, writes, timeline)
    if registers.period != period_log:
        raise CaseError("COMB_PERIOD %d differs from P = %d" % (registers.period, period_log))
    bands = BandState(case, registers, timeline)
    check_write_skips(case, registers, period)

    # filterbank and crossbar
    x_i = np.zeros((channels, frames), dtype=np.int64)
    x_q = np.zeros((channels, frames), dtype=np.int64)
    for band in range(2):
        x = bands.timeline_samples(band, adc[band], align, frames)
        bins_i, bins_q = filterbank(x, frames)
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
        loop = loop_module.UpdateLoop(lanes, period_log, dict(registers.comb_registers))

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

    def bad_in(band, first, last):
        first = max(0, first)
        last = min(frames, last)
        return last > first and any_bad[band][last] - any_bad[band][first] > 0

    frame = 0
    while frame < frames:
        # an apply due at a flip frame lands before the flip marks the lane untrained
        if pending is not None and pending["frame"] == frame:
            applies.append(resolve_apply(pending, coefficients, bands, train, flip_untrain, lanes, bad_in, loop))
            if applies[-1]["applied"]:
                epoch_count += 1
            pending = None
        if frame in flip_untrain:
            coefficients.untrained |= flip_untrain[frame]

        stops = [frames]
        stops += [f for f in flip_untrain if f > frame]
        if loop is not None:
            stops.append((frame // period + 1) * period)
        if pending is not None:
            stops.append(pending["frame"])
        stop = min(stops)

        span = np.arange(frame, stop)
        delay, fraction, taps_i, taps_q = coefficients.effective()
        y_i[:, frame:stop], y_q[:, frame:stop] = lane_model.farrow_lanes(x_i, x_q, span, delay, fraction)
        e_i[:, frame:stop], e_q[:, frame:stop] = lane_model.equalizer_lanes(y_i, y_q, span, taps_i, taps_q)
        untrained[frame:stop] = coefficients.untrained
        epoch[frame:stop] = epoch_count

        if loop is not None and stop % period == 0 and stop > 0:
            window = stop // period - 1
            pending = end_of_window(loop, window, period, lead, e_i, e_q, coefficients, registers, bands,
                                    train, bad_in, lanes)
        frame = stop

    # requantizer
    sample_i = np.zeros((frames, channels), dtype=np.int64)
    sample_q = np.zeros((frames, channels), dtype=np.int64)
    saturated = []
    for band in range(2):
        rows = slice(band * lanes, (band + 1) * lanes)
        shift = registers.shift[band]
        sample_i[:, rows], sat_i = lane_model.requantize(e_i[rows].T, shift)
        sample_q[:, rows], sat_q = lane_model.requantize(e_q[rows].T, shift)
        saturated.append(int(sat_i.sum() + sat_q.sum()))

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
    # the middle of frame m shows from frame m + 1. Strobe releases fall on
    # frame boundaries and clear in their own frame.
    ref_shown = bands.ref_lost & np.concatenate(([False], bands.ref_lost[:-1]))
    adc_shown = [np.concatenate(([False], lost[:-1])) for lost in bands.adc_lost]
    status = np.full(frames, STATUS_ALIGNED, dtype=np.int64)
    status |= np.where(ref_shown, STATUS_REF_LOST, 0)
    status |= np.where(adc_shown[0], STATUS_ADC0_LOST, 0)
    status |= np.where(adc_shown[1], STATUS_ADC1_LOST, 0)
    # A band counts as bad for the frozen bit when it is bad as sample 32m
    # enters, so a band that goes bad inside frame m freezes from m + 1.
    def previous(flags):
        return np.concatenate(([False], flags[:-1]))

    loss = ref_shown | adc_shown[0] | adc_shown[1]
    loss = loss | (bands.bad[0] & previous(bands.bad[0])) | (bands.bad[1] & previous(bands.bad[1]))
    frozen = train & (loss | ~bands.comb_playing)
    status |= np.where(frozen, STATUS_FROZEN, 0)

    tag = pps_tags(case, timeline)
    shown = slice(first_frame, frames)
    words = build_frames(np.arange(first_frame, frames), status[shown], invalid[shown],
                         sample_i[shown], sample_q[shown], tag[shown], epoch[shown], lanes)
    return ChipResult(frames=words, first_frame=first_frame, align_sample=align, invalid=invalid[shown],
                      sample_i=sample_i[shown], sample_q=sample_q[shown], saturated=saturated,
                      epochs=epoch[shown].tolist(), applies=applies, register_frames=registers.applied)


def end_of_window(loop, window, period, lead, e_i, e_q, coefficients, registers, bands, train, bad_in, lanes):
    """Window end at the distributor: band good bits, then the engine."""
    start = window * period
    end = start + period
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
    target = end + lead
    if apply["frame"] != target:
        raise CaseError("apply of window %d names frame %d, not %d" % (window, apply["frame"], target))
    return dict(apply, window=window, start=start, end=end, good=good)


def check_write_skips(case, registers, period):
    """Writes that change the data path after the alignment need their frames in skip."""
    first = case["compare"]["first_frame"]
    last = case["compare"]["last_frame"]
    skips = case["compare"].get("skip", [])
    control = CONTROL_RESET
    for sample, address, data, frame in registers.applied:
        changes = address == BIN_FLIP or any(base <= address < base + 32 for base in REQ_SHIFT)
        if address == CONTROL:
            changes = data != control
            if (data & COMB_RUN) and not (control & COMB_RUN) and frame > 0:
                boundary = -(-(frame - 8) // period) * period
                if boundary <= frame + 2:
                    raise CaseError("COMB_RUN write at %d lands too close to comb-period boundary %d"
                                    % (sample, boundary))
            control = data
        if not changes or frame == 0:
            continue
        low = max(first, frame - 8)
        high = min(last, frame + 14)
        for m in range(low, high + 1):
            if not any(a <= m <= b for a, b in skips):
                raise CaseError("frame %d follows the write at %d and must be skipped" % (m, sample))


def resolve_apply(pending, coefficients, bands, train, flip_untrain, lanes, bad_in, loop):
    """Cancel rules of the distributor, then the bank flips at the target frame."""
    start, end, target = pending["start"], pending["end"], pending["frame"]
    issued = [int(pending["mask"][0]), int(pending["mask"][1])]
    masks = [issued[band] if pending["good"][band] else 0 for band in range(2)]
    reason = None
    if bands.comb_reset[start:target].any():
        reason = "crossing reset"
    elif not (train[end:target].all() and bands.comb_playing[end:target].all()):
        reason = "training stopped"
    if reason is not None:
        masks = [0, 0]
    for band in range(2):
        if bad_in(band, end, target):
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
    effective = {"frame": target, "mask": masks}
    loop.commit(effective, applied)
    return {"window": pending["window"], "frame": target, "requested": issued, "mask": masks,
            "applied": applied, "reason": reason}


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
