#!/usr/bin/env python3
# ============================================================================
# check_link.py   link frames at the pins against the stimulus
# ============================================================================

import argparse
import pathlib
import sys
from collections import defaultdict

IO_LATENCY_NS = 70.0
MATCH_WINDOW_NS = 2000.0
SYNC = 0xBC
POLY = 0x04C11DB7


def crc32_bits(bits):
    crc = 0xFFFFFFFF
    for bit in bits:
        top = (crc >> 31) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if top ^ bit:
            crc ^= POLY
    return crc ^ 0xFFFFFFFF


def crc32_bitwise(words):
    return crc32_bits((word >> bit) & 1 for word in words for bit in range(31, -1, -1))


def load(stim_path, pins_path):
    lanes = None
    samples = defaultdict(dict)
    headers = {}
    missing = set()
    releases = []
    windows = []
    pps = []
    tb_errors = None
    window_start = None
    for line in pathlib.Path(stim_path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "P":
            lanes = int(fields[1])
        elif kind == "S":
            seg, frame, band, slot, i, q, invalid = map(int, fields[1:])
            samples[(seg, frame)][(band, slot)] = (i, q, invalid)
        elif kind == "H":
            seg, frame, status, tag, epoch = map(int, fields[1:6])
            headers[(seg, frame)] = (status, tag, epoch, float(fields[6]))
        elif kind == "M":
            missing.add((int(fields[1]), int(fields[2])))
        elif kind == "R":
            releases.append((int(fields[1]), int(fields[2]), float(fields[3])))
        elif kind == "X":
            window_start = float(fields[1])
        elif kind == "Y":
            windows.append((window_start, float(fields[1])))
            window_start = None
        elif kind == "Q":
            pps.append((int(fields[1]), float(fields[2])))
        elif kind == "E":
            tb_errors = int(fields[1])
        elif kind in ("C", "L"):
            pass
        else:
            raise ValueError(f"unparsed stimulus line: {line}")
    if window_start is not None:
        windows.append((window_start, float("inf")))

    received = []
    for line in pathlib.Path(pins_path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "F" or len(fields) != 34:
            raise ValueError(f"unparsed pin line: {line}")
        received.append((float(fields[1]), [int(x, 16) for x in fields[2:]]))
    if lanes is None or tb_errors is None:
        raise ValueError("stimulus file incomplete")
    return lanes, samples, headers, missing, releases, windows, pps, tb_errors, received


def expected_frame(lanes, seg, frame, samples, headers, missing):
    status, tag, epoch, _ = headers[(seg, frame)]
    got = samples.get((seg, frame), {})
    late = (seg, frame) in missing or len(got) != 2 * lanes
    words = [0] * 32
    words[0] = (SYNC << 24) | ((frame & 0xFFFF) << 8) | (int(late) << 5) | status
    flags = 0
    for channel in range(2 * lanes):
        band, lane = divmod(channel, lanes)
        if late or got[(band, lane)][2]:
            flags |= 1 << channel
    words[1] = flags & 0xFFFFFFFF
    words[2] = flags >> 32
    if not late:
        for channel in range(0, 2 * lanes, 2):
            band, lane = divmod(channel, lanes)
            i0, q0, _ = got[(band, lane)]
            i1, q1, _ = got[(band, lane + 1)]
            words[3 + channel // 2] = (i0 << 24) | (q0 << 16) | (i1 << 8) | q1
    words[lanes + 3] = (tag << 8) | epoch
    words[31] = crc32_bitwise(words[:31])
    return words, late


def model_frame(lanes, seg, frame, samples, headers):
    """The frame as built by model/link.py, None when the model is absent."""
    root = pathlib.Path(__file__).resolve().parents[3]
    sys.path.insert(0, str(root))
    try:
        import numpy as np
        from model import link
    except ImportError:
        return None
    status, tag, epoch, _ = headers[(seg, frame)]
    got = samples[(seg, frame)]
    order = [(c // lanes, c % lanes) for c in range(2 * lanes)]
    invalid = np.array([[got[k][2] for k in order]], dtype=bool)
    sample_i = np.array([[got[k][0] for k in order]], dtype=np.int64)
    sample_q = np.array([[got[k][1] for k in order]], dtype=np.int64)
    words = link.build_frames([frame], [status], invalid, sample_i, sample_q, [tag], [epoch], lanes)
    return [int(w) for w in words[0]]


def disturbed(time, windows):
    return any(start - MATCH_WINDOW_NS <= time <= end + MATCH_WINDOW_NS for start, end in windows)


def check(args):
    (lanes, samples, headers, missing, releases, windows, pps, tb_errors,
     received) = load(args.stim, args.pins)
    errors = []
    if tb_errors:
        errors.append(f"testbench reported {tb_errors} errors")

    # bit-serial CRC against the CRC-32/BZIP2 check value
    if crc32_bits((byte >> bit) & 1 for byte in b"123456789" for bit in range(7, -1, -1)) != 0xFC891918:
        errors.append("reference CRC self-check failed")

    matched = set()
    late_seen = 0
    model_checked = 0
    for time, words in received:
        frame16 = (words[0] >> 8) & 0xFFFF
        candidates = [r for r in releases
                      if (r[1] & 0xFFFF) == frame16 and 0.0 <= time - r[2] <= MATCH_WINDOW_NS]
        if len(candidates) != 1:
            if not disturbed(time, windows):
                errors.append(f"frame {frame16} at {time} ns matches {len(candidates)} releases")
            continue
        seg, frame, release_time = candidates[0]
        matched.add((seg, frame))
        latency = time - release_time
        if abs(latency - IO_LATENCY_NS) > 0.001:
            errors.append(f"frame {seg}/{frame}: release to pin {latency:.3f} ns, "
                          f"expected {IO_LATENCY_NS}")
        expect, late = expected_frame(lanes, seg, frame, samples, headers, missing)
        if words != expect:
            if disturbed(time, windows):
                continue
            bad = [w for w in range(32) if words[w] != expect[w]]
            errors.append(f"frame {seg}/{frame}: words {bad} differ, "
                          f"first got {words[bad[0]]:08x} expected {expect[bad[0]]:08x}")
            continue
        late_seen += late
        if not late:
            reference = model_frame(lanes, seg, frame, samples, headers)
            if reference is not None:
                model_checked += 1
                if reference != words:
                    errors.append(f"frame {seg}/{frame}: differs from model/link.py")

    # every release outside a disturbance reaches the pins
    last_pin = max((t for t, _ in received), default=0.0)
    for seg, frame, release_time in releases:
        if release_time + IO_LATENCY_NS > last_pin or disturbed(release_time, windows):
            continue
        if (seg, frame) not in matched:
            errors.append(f"frame {seg}/{frame} released at {release_time} never seen")

    # late frames are exactly the incomplete ones
    expected_late = {m for m in missing if m in matched}
    if late_seen != len(expected_late):
        errors.append(f"{late_seen} late frames seen, {len(expected_late)} expected")

    # PPS tag: zero in the first frame starting 3 to 35 cycles after the edge
    by_segment = defaultdict(list)
    for (seg, frame), (status, tag, epoch, start) in headers.items():
        by_segment[seg].append((start, frame, tag))
    for seg, pulses in defaultdict(list, {s: [t for q, t in pps if q == s] for s, _ in pps}).items():
        starts = sorted(by_segment[seg])
        for pulse in pulses:
            after = [entry for entry in starts if entry[0] > pulse]
            zero = [entry for entry in after if entry[2] == 0]
            if not zero or not 30.0 <= zero[0][0] - pulse <= 350.0:
                errors.append(f"PPS at {pulse} ns: no tag 0 in the expected frame")
    for seg, starts in by_segment.items():
        starts.sort()
        for (t0, f0, tag0), (t1, f1, tag1) in zip(starts, starts[1:]):
            if tag1 not in (0, tag0 + 1) and not (tag0 == tag1 == 0xFFFFFF):
                errors.append(f"PPS tag {tag0} then {tag1} at frame {f1}")

    print(f"frames at pins {len(received)}, matched {len(matched)}, late {late_seen}, "
          f"model compared {model_checked}, latency {IO_LATENCY_NS} ns")
    for error in errors[:20]:
        print("FAIL", error)
    if not matched:
        errors.append("no frame matched")
        print("FAIL no frame matched")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stim")
    parser.add_argument("pins")
    sys.exit(check(parser.parse_args()))


if __name__ == "__main__":
    main()
