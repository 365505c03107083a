#!/usr/bin/env python3
# ============================================================================
# lanes_vectors.py   lane path stimulus, reference and log check
# ============================================================================

import argparse
import os
import random
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import lanes as lane_model  # noqa: E402
from model import loop as loop_model   # noqa: E402

SLOTS = 32

# Cycle offsets from the first bin of a frame (see doc/units/lane_path.rst)
FLIP_DECISION = 33    # frame complete, crossbar bank flips
READ_START = 34       # crossbar reads slot 0, apply and untrained mask sampled
XB_OUT = 38           # xb slot 0 leaves the crossbar
FARROW_FLIP = 38      # Farrow bank of slot t flips in cycle FARROW_FLIP + t
FR_OUT = 61           # fr slot 0
EQ_OUT = 70           # eq slot 0
SHIFT_SAMPLE = 70     # requantizer reads the shift of slot t
FLAG_SAMPLE = 71      # requantizer reads UNTRAINED_INVALID for slot t
RQ_OUT = 75           # rq slot 0

FIELDS = ("rst fb_valid fb_bin fb_i fb_q fb_frame fb_bad rb_wr rb_rd rb_addr rb_wdata "
          "flip_request sat_clear untrained_invalid coef_we coef_band coef_slot coef_sel "
          "coef_data apply_valid apply_frame apply_mask u_load u_value probe").split()
WIDTHS = dict(fb_i=18, fb_q=18, coef_data=36)


def to_word(value, bits):
    return int(value) & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

class Scenario:
    """Cycle-by-cycle stimulus with a record of every event for the reference."""

    def __init__(self, band, lanes, seed):
        self.band = band
        self.L = lanes
        self.rng = random.Random(seed)
        self.lines = {}
        self.frames = []          # dict(W, number, bins_i, bins_q, bad)
        self.bus = []             # dict(cycle, write, addr, data)
        self.coef = []            # dict(cycle, band, slot, sel, data)
        self.flips = []           # request cycles
        self.applies = []         # dict(first, last, frame, mask)
        self.clears = []
        self.probes = []
        self.resets = []          # (first, last) cycles with rst high
        self.u_loads = []         # (cycle, value)
        self.bus_busy = set()
        self.invalid_level = []   # (cycle, value) changes of UNTRAINED_INVALID

    def put(self, cycle, **fields):
        self.lines.setdefault(cycle, {}).update(fields)

    def bus_op(self, cycle, write, addr, data=0):
        for c in range(cycle - 5, cycle + 6):
            if c in self.bus_busy:
                raise ValueError("bus ops too close at %d" % cycle)
        self.bus_busy.add(cycle)
        self.put(cycle, rb_wr=int(write), rb_rd=int(not write), rb_addr=addr, rb_wdata=data)
        self.bus.append(dict(cycle=cycle, write=write, addr=addr, data=data))

    def coef_write(self, cycle, slot, sel, data, band=None):
        band = self.band if band is None else band
        self.put(cycle, coef_we=1, coef_band=band, coef_slot=slot, coef_sel=sel,
                 coef_data=to_word(data, 36))
        self.coef.append(dict(cycle=cycle, band=band, slot=slot, sel=sel, data=to_word(data, 36)))

    def reset(self, first, last, u_value):
        for c in range(first, last + 1):
            self.put(c, rst=1)
        self.put(first + 2, u_load=1, u_value=u_value)
        self.resets.append((first, last))
        self.u_loads.append((first + 2, u_value))

    def frame(self, start, number, bad_bin=None):
        order = list(range(SLOTS))
        self.rng.shuffle(order)
        bins_i = [self.sample() for _ in range(SLOTS)]
        bins_q = [self.sample() for _ in range(SLOTS)]
        for k, b in enumerate(order):
            self.put(start + k, fb_valid=1, fb_bin=b, fb_i=to_word(bins_i[b], 18),
                     fb_q=to_word(bins_q[b], 18), fb_frame=number & 0xFFFFFFFF,
                     fb_bad=int(bad_bin == b))
        self.frames.append(dict(W=start, number=number & 0xFFFFFFFF, bins_i=bins_i,
                                bins_q=bins_q, bad=bad_bin is not None))

    def sample(self):
        kind = self.rng.random()
        if kind < 0.05:
            return self.rng.choice([-(1 << 17), (1 << 17) - 1])
        if kind < 0.5:
            return self.rng.randint(-(1 << 17), (1 << 17) - 1)
        return self.rng.randint(-3000, 3000)

    def write_lines(self, path):
        last = max(self.lines) + 200
        with open(path, "w") as handle:
            for c in range(last + 1):
                f = self.lines.get(c, {})
                words = []
                for name in FIELDS:
                    value = f.get(name, 0)
                    words.append("%x" % to_word(value, WIDTHS.get(name, 32)))
                handle.write(" ".join(words) + "\n")


def random_taps(rng):
    kind = rng.random()
    if kind < 0.1:
        return [rng.choice([-(1 << 17), (1 << 17) - 1]) for _ in range(8)]
    return [rng.randint(-40000, 70000) if rng.random() < 0.5 else rng.randint(-9000, 9000)
            for _ in range(8)]


def build(band, lanes, seed, frames_a=150, frames_b=80):
    s = Scenario(band, lanes, seed)
    rng = s.rng
    table_base = 0x0100 + 0x20 * band
    shift_base = 0x0200 + 0x20 * band
    state_base = 0x0300 + lanes * band
    other_band = 1 - band
    foreign = [0x0100 + 0x20 * other_band + 3, 0x0200 + 0x20 * other_band + 5,
               0x0300 + lanes * other_band + 2 if band == 0 else 0x0300 + 1,
               0x0006, 0x0008, 0x0300 + 2 * lanes + 1, 0x00FF]

    def setup(start, lanes_written_bank):
        """Table, shifts and coefficients for every slot, then a flip request."""
        c = start
        for t in range(SLOTS):
            s.bus_op(c, True, table_base + t, (int(rng.random() < 0.85) << 8) | rng.randrange(32))
            c += 6
        for t in range(SLOTS):
            s.bus_op(c, True, shift_base + t, rng.choice([0, 1, 3, 5, 6, 7, 8, 9, 10, 11, 15]))
            c += 6
        s.flips.append(c)
        s.put(c, flip_request=1)
        k = start + 1
        for t in range(SLOTS):
            s.coef_write(k, t, 0, (rng.randrange(8) << 16) | rng.randrange(65536))
            k += 2
            taps = random_taps(rng)
            for j in range(4):
                s.coef_write(k, t, 1 + j, (to_word(taps[2 * j], 18) << 18) | to_word(taps[2 * j + 1], 18))
                k += 2
        lanes_written_bank.append(1)
        return max(c, k) + 10

    # phase A: power-up reset, all lanes untrained
    s.reset(0, 7, 0xFFFFFFFF)
    start = setup(12, [])
    start += 40
    number = 0x100000000 - 40
    w = start
    last_flip = -10
    invalid_level = 0
    reset_frame = frames_a - 14

    total = frames_a + frames_b
    windows = []
    for g in range(total):
        if g == 80:
            w += 7
        windows.append(w)
        w += 32

    reset_first = windows[reset_frame] + 13
    reset_last = reset_first + 23
    restart = reset_last + 1
    phase_b_first = next(g for g in range(total) if windows[g] > restart)
    setup_b_end = restart + 6 + 64 * 6 + 12
    active_b = next(g for g in range(total) if windows[g] > setup_b_end)

    for g in range(total):
        W = windows[g]
        bad_bin = rng.randrange(32) if g in (60, 61, 118, phase_b_first + 40) else None
        s.frame(W, number + g, bad_bin)

        in_reset = reset_first - 40 <= W <= setup_b_end
        phase_start = 0 if g < phase_b_first else active_b

        # applies: writes in windows j, j+1, apply frame j+4 held from j+2 to j+8
        if not in_reset and g >= phase_start and (g - phase_start) % 12 == 3 and \
                g + 9 < (reset_frame if g < reset_frame else total):
            mask = 0
            for t in range(lanes):
                if rng.random() < 0.6:
                    mask |= 1 << t
            if g - phase_start == 3:
                mask |= (1 << lanes) - 1
            lanes_to_write = [t for t in range(lanes) if (mask >> t) & 1]
            c = W + 1
            for t in lanes_to_write:
                s.coef_write(c, t, 0, (rng.randrange(8) << 16) | rng.randrange(65536))
                c += 1
                taps = random_taps(rng)
                for j in range(4):
                    s.coef_write(c, t, 1 + j, (to_word(taps[2 * j], 18) << 18) | to_word(taps[2 * j + 1], 18))
                    c += 1
            # a write for the other band must change nothing here
            s.coef_write(c + 1, rng.randrange(lanes), rng.randrange(5), rng.getrandbits(36), band=1 - band)
            target = (number + g + 4) & 0xFFFFFFFF
            first = windows[g + 2]
            last = windows[g + 8]
            for cc in range(first, last):
                s.put(cc, apply_valid=1, apply_frame=target, apply_mask=mask)
            # unrelated apply frames appear before and after
            s.put(first - 3, apply_valid=1, apply_frame=(target + 9) & 0xFFFFFFFF, apply_mask=0xFFFFFFFF)
            s.applies.append(dict(first=first, last=last - 1, frame=target, mask=mask))

        # flips: shadow writes in this window, request at offset 16
        if not in_reset and g - last_flip >= 5 and rng.random() < 0.25 and g >= phase_start + 2:
            for k in range(rng.randint(1, 4)):
                t = rng.randrange(32)
                entry = (int(rng.random() < 0.85) << 8) | rng.randrange(32)
                s.bus_op(W + 2 + 6 * k, True, table_base + t, entry)
            s.flips.append(W + 28)
            s.put(W + 28, flip_request=1)
            # a write while the flip is pending goes live with it
            s.bus_op(W + 30, True, table_base + g % 32, 0x100 | (g * 7) % 32)
            last_flip = g
        elif not in_reset:
            # other bus traffic in offsets 4 to 28
            kind = rng.random()
            c = W + rng.randint(4, 10)
            if kind < 0.25:
                s.bus_op(c, False, table_base + rng.randrange(32))
            elif kind < 0.5:
                t = rng.randrange(lanes)
                s.bus_op(c, False, state_base + t)
            elif kind < 0.65:
                s.bus_op(c, rng.random() < 0.5, rng.choice(foreign), rng.getrandbits(32))
            elif kind < 0.85:
                t = rng.randrange(32)
                s.bus_op(c, True, shift_base + t, rng.choice([0, 2, 4, 6, 7, 8, 9, 12, 15]))
            else:
                s.bus_op(c, False, shift_base + rng.randrange(32))
            c2 = W + rng.randint(18, 26)
            if rng.random() < 0.4:
                s.bus_op(c2, False, state_base + rng.randrange(lanes))
            elif rng.random() < 0.3:
                s.bus_op(c2, True, state_base + rng.randrange(lanes), 0xFFFFFFFF)

        # UNTRAINED_INVALID changes, saturation counter clears and probes
        if rng.random() < 0.08:
            invalid_level ^= 1
            c = W + rng.randrange(32)
            s.invalid_level.append((c, invalid_level))
        if rng.random() < 0.06:
            c = W + rng.randrange(32)
            s.put(c, sat_clear=1)
            s.clears.append(c)
        if g % 5 == 2:
            c = W + rng.randrange(32)
            s.put(c, probe=1)
            s.probes.append(c)

    # UNTRAINED_INVALID level on every cycle
    level = 0
    changes = dict(s.invalid_level)
    for c in range(max(s.lines) + 1):
        level = changes.get(c, level)
        s.put(c, untrained_invalid=level)

    # reset in mid-traffic with host and coefficient traffic during it
    u_after = 0xFFFFFFFF
    s.reset(reset_first, reset_last, u_after)
    s.bus_op(reset_first + 4, True, table_base + 1, 0x105)
    s.bus_op(reset_first + 12, False, table_base + 1)
    s.coef_write(reset_first + 6, 2, 0, 0x7FFFF)
    s.put(reset_first + 8, flip_request=1)
    s.put(reset_first + 9, sat_clear=1)
    s.clears.append(reset_first + 9)
    # first cycle after reset: a read, then the table, shifts and coefficients again
    s.bus_op(restart, False, table_base + 1)
    setup(restart + 6, [])
    return s, dict(reset_first=reset_first, reset_last=reset_last, restart=restart,
                   phase_b_first=phase_b_first)


def clears_on_saturations(s, meta, count=4):
    """Clears in cycles that saturate, each read back by a probe on the next cycle."""
    ref = Reference(s, meta)
    ref.run()
    busy = set(s.clears) | set(s.probes) | {c for span in s.resets for c in range(span[0] - 40, span[1] + 40)}
    cycles = [c for c in sorted(ref.saturations)
              if ref.saturations[c] and not any(c + d in busy for d in range(-40, 41))]
    step = max(1, len(cycles) // (count + 1))
    for c in cycles[step::step][:count]:
        s.put(c, sat_clear=1)
        s.clears.append(c)
        s.put(c + 1, probe=1)
        s.probes.append(c + 1)


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

def split36(word):
    i = word >> 18
    q = word & 0x3FFFF
    return (i - (1 << 18) if i >= (1 << 17) else i), (q - (1 << 18) if q >= (1 << 17) else q)


class Reference:
    def __init__(self, s, meta, broken=False):
        self.s = s
        self.meta = meta
        self.broken = broken
        self.L = s.L
        taps_i, taps_q = loop_model.default_taps()
        self.default_taps = [(int(taps_i[j]), int(taps_q[j])) for j in range(4)]
        # RAM contents survive a reset, so they live outside the phase state.
        # The host view shows only the delay words written since the last
        # reset, and reads zero for the others.
        self.delay_ram = [[None] * SLOTS for _ in range(2)]
        self.delay_written = set()
        self.taps_ram = [[[None] * 4 for _ in range(SLOTS)] for _ in range(2)]
        self.expect_rq = {}
        self.expect_eq = {}
        self.expect_bin = {}
        self.expect_fr = {}
        self.expect_flip = {}
        self.expect_ack = {}
        self.saturations = {}
        self.invalid_at = {}
        self.apply_checks = []
        self.optional = set()
        self.table_cases = dict(pending_writes=0, stale_reads=0)

    def level(self, cycle):
        return self.s.lines.get(cycle, {}).get("untrained_invalid", 0)

    def in_reset(self, cycle):
        return any(a <= cycle <= b for a, b in self.s.resets)

    def run(self):
        s = self.s
        events = []
        for op in s.bus:
            events.append((op["cycle"] + 1, 1, "bus", op))
        for op in s.coef:
            events.append((op["cycle"] + 1, 1, "coef", op))
        for c in s.flips:
            events.append((c + 1, 0, "flip", c))
        for a, b in s.resets:
            events.append((a, -1, "reset", (a, b)))
        # a frame with a bin or its read start inside a reset is never read out
        for n, fr in enumerate(s.frames):
            if not any(self.in_reset(c) for c in range(fr["W"], fr["W"] + READ_START + 1)):
                events.append((fr["W"] + FLIP_DECISION, 0.5, "frame", n))
        events.sort(key=lambda e: (e[0], e[1]))

        self.new_phase(initial_u=s.u_loads[0][1])
        for cycle, _, kind, item in events:
            if self.in_reset(cycle) and kind != "reset":
                continue
            getattr(self, "on_" + kind)(cycle, item)
        self.finish_phase()

    # state of one reset phase
    def new_phase(self, initial_u):
        self.table = [[(0, 0)] * SLOTS for _ in range(2)]
        self.written = [(0, 0)] * SLOTS
        self.xbank = 0
        self.pending = False
        self.bank = [0] * SLOTS
        self.shift = [0] * SLOTS
        self.shift_log = []
        self.U = initial_u
        self.U_log = []
        self.frames = []

    def on_reset(self, cycle, span):
        self.delay_written = set()
        self.finish_phase()
        self.new_phase(initial_u=self.s.u_loads[[r[0] for r in self.s.resets].index(span[0])][1])
        self.reset_span = span

    def on_flip(self, cycle, request):
        self.pending = True

    def on_bus(self, cycle, op):
        # cycle is the request stage, where every field of a read is sampled;
        # a write is answered one cycle later and a read three cycles later
        s = self.s
        addr = op["addr"]
        table_base = 0x0100 + 0x20 * s.band
        shift_base = 0x0200 + 0x20 * s.band
        state_base = 0x0300 + s.L * s.band
        value = None
        if table_base <= addr < table_base + 32:
            t = addr - table_base
            if op["write"]:
                self.table[1 - self.xbank][t] = ((op["data"] >> 8) & 1, op["data"] & 31)
                self.written[t] = self.table[1 - self.xbank][t]
                self.table_cases["pending_writes"] += self.pending
                value = 0
            else:
                en, b = self.table[1 - self.xbank][t]
                value = (en << 8) | b
                # the shadow bank after a flip holds the table before it
                self.table_cases["stale_reads"] += (en, b) != self.written[t]
        elif shift_base <= addr < shift_base + 32:
            t = addr - shift_base
            if op["write"]:
                self.shift[t] = op["data"] & 15
                self.shift_log.append((cycle + 1, t, op["data"] & 15))
                value = 0
            else:
                value = self.shift[t]
        elif state_base <= addr < state_base + s.L:
            t = addr - state_base
            if op["write"]:
                value = 0
            else:
                bank = self.farrow_bank_at(t, cycle)
                word = self.delay_ram[bank][t] if (bank, t) in self.delay_written else 0
                u = self.untrained_at(cycle)
                value = (bank << 25) | (((u >> t) & 1) << 24) | word
        if value is not None:
            self.expect_ack[cycle + (1 if op["write"] else 3)] = value

    def on_coef(self, cycle, op):
        if op["band"] != self.s.band:
            return
        t = op["slot"]
        bank = 1 - self.bank[t]
        if op["sel"] == 0:
            self.delay_ram[bank][t] = op["data"] & 0x7FFFF
            if not self.in_reset(cycle):
                self.delay_written.add((bank, t))
        elif op["sel"] <= 4:
            self.taps_ram[bank][t][op["sel"] - 1] = split36(op["data"])

    def apply_at(self, cycle, frame_number):
        line = self.s.lines.get(cycle, {})
        if line.get("apply_valid", 0) and line.get("apply_frame", 0) == frame_number:
            return line.get("apply_mask", 0) & ((1 << self.L) - 1)
        return 0

    def on_frame(self, cycle, n):
        fr = self.s.frames[n]
        W = fr["W"]
        changed = 0
        if self.pending:
            old = self.table[self.xbank]
            new = self.table[1 - self.xbank]
            for t in range(self.L):
                if new[t][0] and (not old[t][0] or new[t][1] != old[t][1]):
                    changed |= 1 << t
            self.xbank ^= 1
            self.pending = False
            self.expect_flip[W + XB_OUT] = (fr["number"], changed)
        applied = 0
        for t in range(self.L):
            applied |= self.apply_at(W + READ_START + t, fr["number"]) & (1 << t)
        self.U = (self.U & ~applied) | changed
        self.U_log.append((W + XB_OUT + 1, self.U))
        old_delay = [self.delay_ram[self.bank[t]][t] for t in range(SLOTS)]
        for t in range(SLOTS):
            if (applied >> t) & 1:
                self.bank[t] ^= 1
        record = dict(n=n, W=W, number=fr["number"], table=list(self.table[self.xbank]),
                      U=self.U, applied=applied, bank=list(self.bank), old_delay=old_delay,
                      bins_i=fr["bins_i"], bins_q=fr["bins_q"], bad=fr["bad"])
        record["coef"] = [self.coefficients(record, t) for t in range(SLOTS)]
        self.frames.append(record)
        self.flip_times = getattr(self, "flip_times", [])
        for t in range(SLOTS):
            if (applied >> t) & 1:
                self.flip_times.append((W + FARROW_FLIP + t + 1, t))

    def farrow_bank_at(self, t, cycle):
        # cycle is the request stage, when the bank register is read
        bank = 0
        start = self.reset_span[1] if hasattr(self, "reset_span") else -1
        for when, lane in getattr(self, "flip_times", []):
            if lane == t and start < when <= cycle:
                bank ^= 1
        return bank

    def untrained_at(self, cycle):
        u = self.U_initial_for(cycle)
        for when, value in self.U_log:
            if when <= cycle:
                u = value
        return u

    def U_initial_for(self, cycle):
        value = self.s.u_loads[0][1]
        for c, v in self.s.u_loads:
            if c <= cycle:
                value = v
        return value

    def shift_at(self, t, cycle, phase_start):
        value = 0
        for when, lane, v in self.shift_log:
            if lane == t and when <= cycle and when > phase_start:
                value = v
        return value

    def finish_phase(self):
        if not self.frames:
            self.flip_times = []
            return
        phase_start = self.reset_span[1] if hasattr(self, "reset_span") else -1
        later = [a for a, _ in self.s.resets if a > phase_start]
        self.cut = min(later) if later else None
        self.compute(self.frames, phase_start)
        self.flip_times = []

    def coefficients(self, f, t):
        """Taken when the frame is read out; the active bank is never written while active."""
        """Delay word and taps of lane t in frame record f."""
        if t >= self.L or (f["U"] >> t) & 1:
            return 4, 0, self.default_taps
        bank = f["bank"][t]
        word = self.delay_ram[bank][t]
        taps = list(self.taps_ram[bank][t])
        if word is None or any(x is None for x in taps):
            raise ValueError("frame %d lane %d uses an unwritten coefficient" % (f["n"], t))
        return (word >> 16) & 7, word & 0xFFFF, taps

    def compute(self, frames, phase_start):
        N = len(frames)
        x_i = np.zeros((SLOTS, N), dtype=np.int64)
        x_q = np.zeros((SLOTS, N), dtype=np.int64)
        disabled = np.ones((SLOTS, N), dtype=bool)
        for n, f in enumerate(frames):
            for t in range(self.L):
                en, b = f["table"][t]
                if en:
                    x_i[t, n] = f["bins_i"][b]
                    x_q[t, n] = f["bins_q"][b]
                    disabled[t, n] = False
        bad = np.array([f["bad"] for f in frames])
        recent = lane_model.recent_bad(bad)
        y_i = np.zeros((SLOTS, N), dtype=np.int64)
        y_q = np.zeros((SLOTS, N), dtype=np.int64)
        for n, f in enumerate(frames):
            for t in range(SLOTS):
                D, frac, _ = f["coef"][t]
                s_i = [int(x_i[t, n - D - j]) if n - D - j >= 0 else 0 for j in range(4)]
                s_q = [int(x_q[t, n - D - j]) if n - D - j >= 0 else 0 for j in range(4)]
                y_i[t, n] = self.farrow(s_i, frac)
                y_q[t, n] = self.farrow(s_q, frac)
                self.expect_fr[f["W"] + FR_OUT + t] = (f["number"], t, int(y_i[t, n]), int(y_q[t, n]))
                if self.cut is not None and f["W"] + FR_OUT + t > self.cut:
                    self.optional.add(f["W"] + FR_OUT + t)
        for n, f in enumerate(frames):
            for t in range(SLOTS):
                _, _, taps = f["coef"][t]
                h_i = [int(y_i[t, n - j]) if n - j >= 0 else 0 for j in range(4)]
                h_q = [int(y_q[t, n - j]) if n - j >= 0 else 0 for j in range(4)]
                g_i = np.array([g[0] for g in taps], dtype=np.int64)
                g_q = np.array([g[1] for g in taps], dtype=np.int64)
                e_i, e_q = lane_model.equalizer(h_i, h_q, g_i, g_q)
                e_i, e_q = int(e_i), int(e_q)
                untrained = bool((f["U"] >> t) & 1) if t < self.L else False
                self.expect_eq[f["W"] + EQ_OUT + t] = (f["number"], t, e_i, e_q, int(f["bad"]),
                                                      int(disabled[t, n]), int(untrained))
                if t < self.L:
                    self.expect_bin[f["W"] + EQ_OUT + t] = (t, f["table"][t][1])
                shift = self.shift_at(t, f["W"] + SHIFT_SAMPLE + t, phase_start)
                r, sat_flags = lane_model.requantize(np.array([e_i, e_q], dtype=np.int64), shift)
                invalid = bool(recent[n]) or bool(disabled[t, n]) or \
                    (untrained and bool(self.level(f["W"] + FLAG_SAMPLE + t)))
                c = f["W"] + RQ_OUT + t
                if self.cut is not None and c > self.cut:
                    self.optional.update([c, f["W"] + EQ_OUT + t])
                self.expect_rq[c] = (f["number"], t, int(r[0]), int(r[1]), int(invalid))
                self.saturations[c] = int(sat_flags.sum())
        self.record_applies(frames, x_i, x_q, y_i, y_q)

    def farrow(self, s, frac):
        if self.broken:
            q3, q2, q1, q0 = lane_model.farrow_terms(*s)
            h2 = lane_model.sat(lane_model.rnd(q3 * frac, 16) + q2, 18)
            h1 = lane_model.sat(lane_model.rnd(h2 * frac, 16) + q1, 18)
            h0 = lane_model.sat(lane_model.rnd(h1 * frac, 16) + q0, 18)
            return lane_model.sat((h0 * 87381) >> 16, 18)
        return int(lane_model.farrow(*s, frac))

    def record_applies(self, frames, x_i, x_q, y_i, y_q):
        """For each apply, the lanes whose frame-F output differs between old and new coefficients."""
        for n, f in enumerate(frames):
            if not f["applied"] or n == 0:
                continue
            sensitive = 0
            for t in range(self.L):
                if not (f["applied"] >> t) & 1 or (f["U"] >> t) & 1:
                    continue
                word = f["old_delay"][t]
                if frames[n - 1]["U"] >> t & 1 or word is None:
                    continue
                D = (word >> 16) & 7
                s_i = [int(x_i[t, n - D - j]) if n - D - j >= 0 else 0 for j in range(4)]
                if self.farrow(s_i, word & 0xFFFF) != int(y_i[t, n]):
                    sensitive += 1
            self.apply_checks.append((f["number"], bin(f["applied"]).count("1"), sensitive, f["W"]))


# ----------------------------------------------------------------------------
# Log check
# ----------------------------------------------------------------------------

def check(s, meta, ref, log_path):
    errors = []
    got_fr, got_rq, got_eq, got_flip, got_ack, got_probe, starts = {}, {}, {}, {}, {}, {}, {}
    got_bin = {}
    ended = False
    with open(log_path) as handle:
        for line in handle:
            w = line.split()
            if not w:
                continue
            kind, cycle = w[0], int(w[1])
            if kind == "R":
                got_rq[cycle] = (int(w[2], 16), int(w[3]), int(w[4]), int(w[5]), int(w[6]))
            elif kind == "F":
                got_fr[cycle] = (int(w[2], 16), int(w[3]), int(w[4]), int(w[5]))
            elif kind == "E":
                got_eq[cycle] = (int(w[2], 16), int(w[3]), int(w[4]), int(w[5]), int(w[6]), int(w[7]), int(w[8]))
            elif kind == "B":
                got_bin[cycle] = (int(w[2]), int(w[3]))
            elif kind == "X":
                got_flip[cycle] = (int(w[2], 16), int(w[3], 16))
            elif kind == "A":
                got_ack[cycle] = int(w[2], 16)
            elif kind == "S":
                got_probe[cycle] = int(w[2], 16)
            elif kind == "T":
                starts[cycle] = int(w[2], 16)
            elif kind == "Z":
                errors.append(line.strip())
            elif kind == "END":
                ended = True
            else:
                errors.append("unparsed log line: " + line.strip())
    if not ended:
        errors.append("log has no END line (simulation did not finish)")

    # outputs of frames in flight at the reset are lost
    def compare(name, expect, got, offset):
        missing = 0
        for cycle, value in expect.items():
            if cycle not in got:
                if cycle not in ref.optional:
                    missing += 1
                    if missing <= 5:
                        errors.append("%s missing at cycle %d: expected %s" % (name, cycle, value))
                continue
            if got[cycle] != value:
                errors.append("%s mismatch at cycle %d: got %s expected %s" % (name, cycle, got[cycle], value))
        for cycle in got:
            if cycle not in expect:
                errors.append("%s unexpected at cycle %d: %s" % (name, cycle, got[cycle]))
        if missing > 5:
            errors.append("%s: %d entries missing in all" % (name, missing))

    compare("fr", ref.expect_fr, got_fr, FR_OUT)
    compare("rq", ref.expect_rq, got_rq, RQ_OUT)
    compare("eq", ref.expect_eq, got_eq, EQ_OUT)
    compare("lane_bin", ref.expect_bin, got_bin, EQ_OUT)
    bin_changes = sum(1 for cycle, value in ref.expect_bin.items()
                      if cycle in got_bin and cycle - SLOTS in ref.expect_bin
                      and ref.expect_bin[cycle - SLOTS] != value)
    if bin_changes == 0:
        errors.append("no lane changed its bin at the equalizer output, the lane_bin check is empty")

    for cycle, value in ref.expect_flip.items():
        if got_flip.get(cycle) != value:
            errors.append("flip at cycle %d: got %s expected frame %08x mask %08x"
                          % (cycle, got_flip.get(cycle), value[0], value[1]))
    for cycle in got_flip:
        if cycle not in ref.expect_flip:
            errors.append("unexpected flip at cycle %d: %s" % (cycle, got_flip[cycle]))

    # register bus: ack exactly two cycles after a write strobe and four after a
    # read strobe, own addresses only
    for cycle, value in ref.expect_ack.items():
        if cycle not in got_ack:
            errors.append("no ack at cycle %d" % cycle)
            continue
        if isinstance(value, tuple):
            value = value[1]
            if got_ack[cycle] & ~0xFFFF != value & ~0xFFFF:
                errors.append("ack %d: got %08x expected upper %08x" % (cycle, got_ack[cycle], value))
        elif got_ack[cycle] != value:
            errors.append("ack %d: got %08x expected %08x" % (cycle, got_ack[cycle], value))
    for cycle in got_ack:
        if cycle not in ref.expect_ack:
            errors.append("unexpected ack at cycle %d" % cycle)

    # saturation counter against the reference flags of the logged outputs,
    # a clear keeps the saturations of its own cycle and a reset drops them
    for probe, value in got_probe.items():
        first = max([c for c in s.clears if c < probe] +
                    [a + 1 for a, _ in s.resets if a < probe] + [0])
        count = sum(ref.saturations.get(c, 0) for c in got_rq if first <= c <= probe - 1)
        count = min(count, 0xFFFFFFFF)
        if value != count:
            errors.append("sat_count at %d: got %d expected %d" % (probe, value, count))
    # clears in a saturating cycle that a probe reads before the next clear
    for name, number in ref.table_cases.items():
        if number == 0:
            errors.append("no bin-table case of kind %s, the bank check is empty" % name)
    met = 0
    for c in s.clears:
        later = [p for p in got_probe if p > c]
        if ref.saturations.get(c, 0) and c in got_rq and later \
                and not any(c < other < min(later) for other in s.clears):
            met += 1
    if met == 0:
        errors.append("no clear met a saturation, the clear check is empty")
    if len(got_probe) != len(s.probes):
        errors.append("probes logged %d of %d" % (len(got_probe), len(s.probes)))

    # latency and the frame boundary of every apply
    for f in s.frames:
        if f["W"] + XB_OUT in starts and starts[f["W"] + XB_OUT] != f["number"]:
            errors.append("xb_start frame mismatch at %d" % (f["W"] + XB_OUT))
    summary = dict(rq=len(got_rq), eq=len(got_eq), bins=len(got_bin), bin_changes=bin_changes,
                   flips=len(got_flip), acks=len(got_ack),
                   probes=len(got_probe), applies=ref.apply_checks, clears_met=met,
                   pending_writes=ref.table_cases["pending_writes"], stale_reads=ref.table_cases["stale_reads"],
                   saturated=sum(ref.saturations.get(c, 0) for c in got_rq),
                   invalid=sum(v[4] for v in got_rq.values()))
    return errors, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["generate", "check"])
    parser.add_argument("--band", type=int, default=0)
    parser.add_argument("--lanes", type=int, default=26)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--broken", action="store_true", help="use a wrong Farrow gain rounding")
    args = parser.parse_args()

    s, meta = build(args.band, args.lanes, args.seed)
    clears_on_saturations(s, meta)
    os.makedirs(args.out, exist_ok=True)
    if args.mode == "generate":
        s.write_lines(os.path.join(args.out, "stim.txt"))
        return 0
    ref = Reference(s, meta, broken=args.broken)
    ref.run()
    errors, summary = check(s, meta, ref, os.path.join(args.out, "log.txt"))
    print("band %d L %d seed %d: %d rq, %d eq samples, %d flips, %d acks, %d probes, %d saturated, "
          "%d clears on a saturation, %d invalid"
          % (args.band, args.lanes, args.seed, summary["rq"], summary["eq"], summary["flips"],
             summary["acks"], summary["probes"], summary["saturated"], summary["clears_met"], summary["invalid"]))
    print("  bin table: %d writes while a flip was pending, %d reads of an entry older than the last write"
          % (summary["pending_writes"], summary["stale_reads"]))
    print("  lane_bin: %d busy slots compared, %d of them on a new bin" % (summary["bins"], summary["bin_changes"]))
    for number, lanes, sensitive, _ in summary["applies"]:
        print("  apply at frame %08x: %d lanes, %d with a changed output at that frame" % (number, lanes, sensitive))
    if not any(sens > 0 for _, _, sens, _ in summary["applies"]):
        errors.append("no apply changed an output at its frame, the boundary check is empty")
    for e in errors[:30]:
        print("  ERROR " + e)
    if errors:
        print("FAIL (%d errors)" % len(errors))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
