#!/usr/bin/env python3
# ============================================================================
# loop_vectors.py   lane streams, writes and applies of the whole loop
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import loop  # noqa: E402
from vectors import hex_line, pack, write_lines  # noqa: E402

# Each scenario gives its stimulus and what the model expects of it. Windows
# are numbered from 0; window w ends at E = (w + 1) * 2**P and applies at
# F = E + 2**(P-2). "dropped" windows never apply, "overrun" ones count an
# overrun, and "restart" is the window after which a dsp reset makes every
# lane untrained again. "cancelled" lists the frames [first, last) in which
# each cancelled apply is counted: at the boundary into F for a band cancelled
# at F, at the alignment for a taken apply whose record it drops, and when it
# is taken for a late APPLY that matches no record. "band_bad" marks the bin
# stream of one band bad in frames [first, last), which makes the band not
# good in a window [S, E) that it meets and cancels the band at F when it
# meets [E, F).
# "coef_hold" and "status_hold" hold the reader of a loop FIFO over a range of
# dsp cycles; a status hold whose end is -1 is released by the testbench a
# set number of comb cycles after the end marker of the "focus" window.
# "backlog" is the most status entries that must wait at the distributor, and
# "fault" the window end whose WINDOW_END is the ninth waiting entry, after
# which the testbench expects the protocol error and stops. "events" lists
# realigns and crossing resets placed a signed number of dsp cycles from the
# resolve of an F, each with the outcome that the protocol gives it. A
# realign of kind TAKE_REALIGN is placed instead from the cycle in which the
# distributor takes the APPLY of F, and DSP_CROSSING_RESET asserts the dsp
# side of the crossing reset without the comb reset.
REALIGN, CROSSING_RESET, TAKE_REALIGN, DSP_CROSSING_RESET = 0, 1, 2, 3

# First offset from the resolve cycle that leaves the apply in force
# (Coefficient Update Protocol, section 5.1). A realign in the resolve cycle
# counts as after it. A crossing reset is asserted inside its cycle, so one
# in the resolve cycle comes before the edge that ends it.
FIRST_KEPT = {REALIGN: 0, CROSSING_RESET: 1, DSP_CROSSING_RESET: 1}


def sweep(length, lead, kind, offsets):
    """One event per offset at F of windows 2, 4, 6 and so on.

    Each event drops the window open at its F, so the window after it trains
    the next F. An event before the resolve drops the window of F as well, and
    a realign then answers its taken apply with a cancel in the frame after it.
    """
    events, dropped, cancelled = [], set(), []
    for n, offset in enumerate(offsets):
        window = 2 + 2 * n
        target = (window + 1) * length + lead
        kept = offset >= FIRST_KEPT[kind]
        events.append((kind, target, offset, kept))
        dropped.add(window + 1)
        if not kept:
            dropped.add(window)
            if kind == REALIGN:
                seen = (32 * (target - 1) + 16 + offset + 1) // 32
                cancelled.append((seen, seen + 1))
    return {"events": events, "dropped": dropped, "cancelled": cancelled, "windows": 2 * len(offsets) + 3,
            "repeat": 2 * length}


def take_sweep(length, lead, offsets):
    """One realign per offset from the APPLY take of F of windows 2, 5, 8 and so on.

    The realign drops the record of F and the open window, and the window
    after them must apply as usual. Its cancel is counted between E and F.
    """
    events, dropped, cancelled = [], set(), []
    for n, offset in enumerate(offsets):
        window = 2 + 3 * n
        target = (window + 1) * length + lead
        events.append((TAKE_REALIGN, target, offset, False))
        dropped |= {window, window + 1}
        cancelled.append((target - lead, target))
    return {"events": events, "dropped": dropped, "cancelled": cancelled, "windows": 3 * len(offsets) + 2,
            "repeat": 2 * length}


# Offsets of the sweeps: from two cycles before the boundary of F - 1 to the
# cycle after the release of the apply port in the chip (83 cycles after the
# resolve), which is later than the equalizer's last busy slot of F (64) and
# the release in this testbench (71), and a few cycles on each side of a
# crossing reset in the cycle after the resolve.
REALIGN_OFFSETS = range(-34, 85)
RESET_OFFSETS = range(-2, 5)
TAKE_OFFSETS = range(-2, 3)

# Frames of lane samples that tb_update_loop holds (1 << 18 words)
LANE_TABLE_FRAMES = 8192


def sweep_part(offsets, part, parts):
    return list(offsets)[part::parts]


def scenario_table(length, lead, lanes, part=0, parts=1):
    e2 = 3 * length
    f2 = e2 + lead
    e3 = 4 * length
    f3 = e3 + lead
    subset = [[c for c in range(2 * lanes) if c % 3 == s] for s in range(3)]

    def lane(c):
        return divmod(c, lanes)

    def flip(frame, c, skip=False):
        band, slot = lane(c)
        return (frame, band, 1 << slot, skip)

    # five flips on each band in five frames, enough to fill the status FIFO
    def fill(first, s):
        bands = [[c for c in subset[s] if c < lanes][:5], [c for c in subset[s] if c >= lanes][:5]]
        return [flip(first + k, bands[band][k]) for k in range(5) for band in range(2)]

    # window 2 at P = 8: a lane flipped next to its window end, the last row of the subset
    edge = max(subset[2])
    after_end = {"flips": [flip(e2 + 1, edge, True)], "status_hold": (32 * e2 + 4, -1), "focus": (2, edge),
                 "enable": [edge]}
    late_end = {"flips": [flip(e2 + 1, edge, True)], "status_hold": (32 * (e2 - 1) + 8, -1), "focus": (2, edge),
                "enable": [edge]}
    before_end = {"flips": [flip(e2 - 1, edge)], "status_hold": (32 * (e2 - 1) - 8, -1), "focus": (2, edge),
                  "enable": [edge]}

    # P = 10: coefficient FIFO held for 160 frames after the end of window 1,
    # status FIFO held for 120 frames around the end of window 3
    held = {"coef_hold": (32 * 2 * length, 32 * (2 * length + 160)),
            "status_hold": (32 * (e3 - 60), 32 * (e3 + 60)), "flips": fill(e3 - 50, 2)}
    following = max(subset[1])
    target = max(subset[2])

    # P = 8: status FIFO held from E2 + 8 to E3 + 16 (or E4 + 8), flips of
    # subset 1 lanes only. Ten entries of frames 780 to 784 fill the FIFO
    # and leave two waiting, a band 0 flip at 790 joins one of them, and the
    # OUTCOME of F2, the pair of 840 (F2 + 8), the WINDOW_END of E3 and the
    # pair of 1030 bring the backlog to eight. The WINDOW_END of E4 is a
    # ninth. The pair must follow the OUTCOME, or it joins the waiting pair.
    rest = [[c for c in subset[1] if c < lanes], [c for c in subset[1] if c >= lanes]]
    backlog_frames = [e2 + 12 + k for k in range(5)] + [f2 + 8, e3 + 6]
    backlog_flips = [flip(frame, rest[band][k]) for k, frame in enumerate(backlog_frames) for band in range(2)]
    backlog_flips.append(flip(e2 + 22, rest[0][len(backlog_frames)]))
    backlog = {"status_hold": (32 * (e2 + 8), 32 * (e3 + 16)), "flips": backlog_flips, "backlog": 8,
               "enable": rest[0][:len(backlog_frames) + 1] + rest[1][:len(backlog_frames)]}
    return {
        "plain": {},
        "stop": {"stop": (e2 + 10, e2 + 20), "dropped": {2, 3}, "cancelled": [(f2 - 1, f2 + 1)]},
        "reset_mid_update": {"comb_reset": 32 * (e2 + 10), "dropped": {2, 3}},
        "test_flip_in_open_window": {"flips": [(length + 100, 0, 1 << 1, True),
                                               (length + 120, 0, 1 << 2, False)]},
        "test_flip_at_target_frame": {"flips": [(e3 + lead, 0, 1 << 9, False)]},
        # the late APPLY meets the record of the next window, so it is cancelled, not overrun
        "test_flip_while_window_held": {"stall": (e2, e3 + 5), "flips": [(e3 + 2, 0, 1 << 0, True)],
                                        "dropped": {2}, "cancelled": [(e3 + 5, f3)]},
        "test_comb_reset_after_target_frame": {"comb_reset": 32 * (f2 - 1) + 18, "dropped": {3}},
        "test_comb_reset_before_target_frame": {"comb_reset": 32 * (e2 + 45), "dropped": {2, 3}},
        "test_comb_reset_mid_write": {"comb_reset_on_write": e2, "dropped": {2, 3}},
        "test_dsp_reset_mid_window": {"dsp_reset": 32 * (e2 + 45), "dropped": {2, 3}, "restart": 3},
        "test_realign_with_apply_taken": {"realign": e2 + 45, "dropped": {2, 3},
                                          "cancelled": [(e2 + 45, e2 + 46)]},
        "test_late_apply": {"stall": (e2, f2 + 10), "dropped": {2}, "overruns": 1},
        "band_bad": {"band_bad": (0, e2 + 10, e2 + 20)},
        "edge_after_end": after_end,
        "edge_after_end_alone": dict(after_end, alone=2),
        "edge_late_end": late_end,
        "edge_late_end_alone": dict(late_end, alone=2),
        "edge_before_end": before_end,
        "edge_before_end_alone": dict(before_end, alone=2),
        "fifo_full": held,
        "status_full_window_end": dict(held, flips=held["flips"] + [flip(e3 + 10, following)],
                                       enable=[following]),
        "status_backlog_full": backlog,
        "status_backlog_overflow": dict(backlog, status_hold=(32 * (e2 + 8), 32 * (e3 + length + 8)),
                                        fault=e3 + length),
        "realign_after_resolve": sweep(length, lead, REALIGN, sweep_part(REALIGN_OFFSETS, part, parts)),
        "comb_reset_after_resolve": sweep(length, lead, CROSSING_RESET, sweep_part(RESET_OFFSETS, part, parts)),
        "dsp_reset_after_resolve": sweep(length, lead, DSP_CROSSING_RESET, sweep_part(RESET_OFFSETS, part, parts)),
        "realign_at_take": take_sweep(length, lead, sweep_part(TAKE_OFFSETS, part, parts)),
        "status_full_target": {"status_hold": (32 * (f2 - 60), 32 * (f2 + 40)), "enable": [target],
                               "flips": fill(f2 - 50, 1) + [flip(f2 - 5, target)]},
    }


def untrained_after(applies, flips, end, lanes, channels):
    """Untrained marks at the end of a window: set by the dsp reset and by flips, cleared by applies."""
    events = [(a["frame"], 0, a) for a in applies if a["frame"] < end]
    events += [(frame, 1, (band, mask)) for frame, band, mask in flips if frame < end]
    untrained = np.ones(channels, dtype=bool)
    for frame, order, item in sorted(events, key=lambda x: (x[0], x[1])):
        if order == 0:
            for band in range(2):
                for slot in range(lanes):
                    if item["mask"][band] >> slot & 1:
                        untrained[band * lanes + slot] = False
        else:
            band, mask = item
            for slot in range(lanes):
                if mask >> slot & 1:
                    untrained[band * lanes + slot] = True
    return untrained


def main(argv):
    out, lanes, period, windows = argv[1], int(argv[2]), int(argv[3]), int(argv[4])
    scenario = argv[5] if len(argv) > 5 else "plain"
    rng = np.random.default_rng(int(argv[6]) if len(argv) > 6 else 3)
    part, parts = (int(x) for x in argv[7].split("/")) if len(argv) > 7 else (0, 1)
    os.makedirs(out, exist_ok=True)
    length = 1 << period
    lead = length >> 2
    channels = 2 * lanes

    table = scenario_table(length, lead, lanes, part, parts)
    if scenario not in table:
        raise SystemExit("unknown scenario %s" % scenario)
    spec = table[scenario]
    windows = spec.get("windows", windows)
    frames = windows * length + lead + 40

    # A sweep repeats its lane samples, so the file stays small at any P, and
    # so does any run longer than the testbench's lane table.
    repeat = spec.get("repeat", min(frames, LANE_TABLE_FRAMES))

    # lane samples: a delayed tone set per lane plus noise, and a few disabled
    # lanes, never the last two of a band
    bins = rng.integers(0, 32, size=channels)
    enabled = rng.random(channels) > 0.1
    enabled[[lanes - 2, lanes - 1, channels - 2, channels - 1]] = True
    enabled[spec.get("enable", [])] = True
    if "alone" in spec:
        enabled[[c for c in range(channels) if c % 3 == spec["alone"] % 3 and c not in spec["enable"]]] = False
    e_i = rng.integers(-3000, 3000, size=(channels, repeat))
    e_q = rng.integers(-3000, 3000, size=(channels, repeat))
    e_i[~enabled] = 0
    e_q[~enabled] = 0

    lines = []
    for m in range(repeat):
        for slot in range(32):
            fields = []
            for band in range(2):
                if slot < lanes:
                    c = band * lanes + slot
                    fields += [(e_i[c, m], 18), (e_q[c, m], 18), (int(not enabled[c]), 1)]
                else:
                    fields += [(0, 18), (0, 18), (1, 1)]
            lines.append(hex_line(pack(fields)[0], 74))
    write_lines(os.path.join(out, "loop_lanes.hex"), lines)
    e_i = np.tile(e_i, (1, -(-frames // repeat)))[:, :frames]
    e_q = np.tile(e_q, (1, -(-frames // repeat)))[:, :frames]

    lane_bins = []
    for band in range(2):
        word = 0
        for slot in range(lanes):
            word |= int(bins[band * lanes + slot]) << (5 * slot)
        lane_bins.append(hex_line(word, 160))
    write_lines(os.path.join(out, "loop_bins.hex"), lane_bins)

    flips = [(frame, band, mask) for frame, band, mask, _ in spec.get("flips", [])]
    skips = [(frame, band, mask) for frame, band, mask, skip in spec.get("flips", []) if skip]
    dropped = spec.get("dropped", set())
    band_bad = spec.get("band_bad", (-1, -1, -1))
    cancels = list(spec.get("cancelled", []))

    def bad_between(band, first, last):
        return band == band_bad[0] and band_bad[1] < last and first < band_bad[2]

    def lanes_of(events, first, last):
        lanes_out = np.zeros(channels, dtype=bool)
        for frame, band, mask in events:
            if first <= frame < last:
                for slot in range(lanes):
                    if mask >> slot & 1:
                        lanes_out[band * lanes + slot] = True
        return lanes_out

    # the model: every lane untrained after the dsp reset
    registers = loop.default_registers(lanes, period)
    model = loop.UpdateLoop(lanes, period, registers)
    groups = []
    applies = []
    history = []
    for w in range(windows):
        start, end, target = w * length, (w + 1) * length, (w + 1) * length + lead
        if "restart" in spec and w == spec["restart"] + 1:
            model = loop.UpdateLoop(lanes, period, registers)
            history = []
        trained = enabled.copy()
        for band in range(2):
            if bad_between(band, start, end):
                trained[band * lanes:(band + 1) * lanes] = False
        state = {"bin": bins, "enabled": trained, "untrained": untrained_after(history, flips, end, lanes,
                                                                               channels)}
        window_writes, apply = model.end_of_window(w, e_i[:, start:end], e_q[:, start:end], state)
        if apply is None:
            continue
        if w in dropped:
            model.commit(apply, False)
            continue
        skipped = lanes_of(flips, start, end) | lanes_of(skips, start, target)
        kept = [x for x in window_writes if not skipped[x[0] * lanes + x[1]]]
        cancelled = lanes_of(flips, start, target)
        mask = [apply["mask"][band] & ~sum(1 << slot for slot in range(lanes) if cancelled[band * lanes + slot])
                for band in range(2)]
        for band in range(2):
            if bad_between(band, end, target):
                if mask[band]:
                    cancels.append((target - 1, target + 1))
                mask[band] = 0
        effective = {"frame": target, "mask": mask}
        model.commit(effective, True)

        # every lane cancelled, so nothing flips and no apply is presented
        if mask == [0, 0]:
            continue
        history.append(effective)
        applies.append(effective)
        groups.append(kept)

    write_lines(os.path.join(out, "loop_writes.hex"),
                [hex_line(pack([(data, 36), (sel, 3), (slot, 5), (band, 1)])[0], 45)
                 for group in groups for band, slot, sel, data in group])
    write_lines(os.path.join(out, "loop_applies.hex"),
                [hex_line(pack([(a["mask"][0], 32), (a["mask"][1], 32), (a["frame"], 32), (len(g), 16)])[0], 112)
                 for a, g in zip(applies, groups)])
    write_lines(os.path.join(out, "loop_cancels.hex"),
                [hex_line(pack([(first, 32), (last, 32)])[0], 64) for first, last in sorted(cancels)]
                + [hex_line(0, 64)])
    write_lines(os.path.join(out, "loop_flips.hex"),
                [hex_line(pack([(mask, 32), (band, 1), (frame, 32)])[0], 65) for frame, band, mask in flips]
                + [hex_line(0, 65)])
    writes = [x for g in groups for x in g]
    after_restart = len([a for a in applies if "restart" not in spec or a["frame"] > (spec["restart"] + 1) * length])
    stop = spec.get("stop", (-1, -1))
    stall = spec.get("stall", (-1, -1))
    config = [period, lanes, frames, len(writes), len(applies), spec.get("comb_reset", -1) & 0xFFFFFFFF, len(flips),
              registers[loop.ENGINE_CONTROL], registers[loop.TARGET_DELAY]]
    config += [registers[loop.TONE_OFFSET + t] for t in range(4)]
    config += [registers[loop.FIT_WEIGHT + t] for t in range(4)]
    config += [registers[loop.CENTER_WEIGHT + t] for t in range(4)]
    config += [stop[0] & 0xFFFFFFFF, stop[1] & 0xFFFFFFFF, len(cancels), spec.get("overruns", 0),
               spec.get("dsp_reset", -1) & 0xFFFFFFFF, spec.get("comb_reset_on_write", -1) & 0xFFFFFFFF,
               spec.get("realign", -1) & 0xFFFFFFFF, stall[0] & 0xFFFFFFFF, stall[1] & 0xFFFFFFFF, after_restart]
    coef_hold = spec.get("coef_hold", (-1, -1))
    status_hold = spec.get("status_hold", (-1, -1))
    focus = spec.get("focus")
    config += [coef_hold[0] & 0xFFFFFFFF, coef_hold[1] & 0xFFFFFFFF,
               status_hold[0] & 0xFFFFFFFF, status_hold[1] & 0xFFFFFFFF,
               ((focus[0] + 1) * length + lead) if focus else 0xFFFFFFFF,
               (32 * (focus[1] // lanes) + focus[1] % lanes) if focus else 0]
    config += [band_bad[0] & 0xFFFFFFFF, band_bad[1] & 0xFFFFFFFF, band_bad[2] & 0xFFFFFFFF]
    events = spec.get("events", [])
    config += [spec.get("fault", -1) & 0xFFFFFFFF, spec.get("backlog", -1) & 0xFFFFFFFF, len(events), repeat]
    write_lines(os.path.join(out, "loop_events.hex"),
                [hex_line(pack([(target, 32), (offset, 16), (kind, 2), (int(kept), 1)])[0], 51)
                 for kind, target, offset, kept in events] + [hex_line(0, 51)])
    write_lines(os.path.join(out, "loop_config.hex"), ["%08x" % v for v in config])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
