# ============================================================================
# generate.py   writes the signal-path case definitions
# ============================================================================

import json
import os
import re

FRAME = 32
STROBE_PERIOD = 256 * FRAME
WRITE_SPACING = 64
WRITE_LATENCY = 200
RESET_REPEAT = 64
ALIGN = 2 * STROBE_PERIOD
PIN_DELAY = 533
HERE = os.path.dirname(os.path.abspath(__file__))


def frame_time(frame, offset=24):
    """Pin time of an asynchronous event acting in the middle of `frame`."""
    return ALIGN + FRAME * frame + offset


def strobes(samples):
    return list(range(STROBE_PERIOD, samples - FRAME, STROBE_PERIOD))


class Writes:
    def __init__(self, start=256):
        self.time = start
        self.items = []

    def add(self, address, data):
        self.items.append([self.time, address, data])
        self.time += WRITE_SPACING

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


def setup(lanes, period_log=13, control=0):
    writes = Writes()
    writes.add(0x0002, control & ~1)
    if period_log != 13:
        writes.add(0x0005, period_log)
    band0, band1 = standard_tables(lanes)
    table(writes, 0, band0)
    table(writes, 1, band1)
    for band, values in enumerate(standard_shifts(lanes, 0)):
        shifts(writes, band, values)
    writes.add(0x0006, 3)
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
            {"kind": "noise", "rms": 250.0},
        ],
        "adc1": [
            {"kind": "tone", "bin": 0.0, "amplitude": 1800.0, "phase": 0.3},
            {"kind": "tone", "bin": 25.0, "amplitude": 2400.0, "phase": 0.6},
            {"kind": "tone", "bin": 28.4, "amplitude": 1100.0, "phase": 0.1},
            {"kind": "tone", "bin": 31.0, "amplitude": 1500.0, "phase": 0.4},
            {"kind": "noise", "rms": 250.0},
        ],
    }


def case(name, lanes, last_frame, writes, first_frame=0, faults=(), skip=(), drift=None, seed=1, pps=None,
         period_log=13):
    samples = ALIGN + FRAME * (last_frame + 1) + 2048
    return {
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


def write_frame(sample):
    return -(-(sample + WRITE_LATENCY - ALIGN) // FRAME)


def wire_frame(sample):
    """Frame whose word 0 was the last to reach the pins by `sample`."""
    return (sample - ALIGN - PIN_DELAY) // FRAME


def all_cases():
    cases = []
    cases.append(case("smoke", 24, 399, setup(24)))
    cases.append(case("smoke26", 26, 399, setup(26), seed=2))
    cases.append(case("drift", 24, 399, setup(24), seed=3,
                      drift={"adc0_ns": 2.5, "adc1_ns": 1.5, "period_samples": 6000}))

    gap_start = frame_time(150)
    cases.append(case("adc_gap_short", 24, 399, setup(24), seed=4,
                      faults=[{"kind": "adc_gap", "band": 0, "start": gap_start, "length": 50}]))

    los_start = frame_time(150)
    cases.append(case("ref_los", 24, 3450, setup(24), seed=5, first_frame=100,
                      faults=[{"kind": "ref_los", "start": los_start, "length": 500}]))

    # flip at frame 200 with a new shadow table written around frame 100
    lanes = 24
    writes = setup(lanes)
    writes.at(ALIGN + FRAME * 100)
    band0, band1 = standard_tables(lanes)
    band0 = [((b + 7) % 32, e) for b, e in band0]
    band0[5] = (band0[5][0], 0)
    band1[lanes - 1] = (band1[lanes - 1][0], 1)
    band1[2] = (9, 1)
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
    cases.append(case("reset_link", 24, 399, setup(24), seed=7,
                      faults=[{"kind": "reset", "domain": "link", "start": link_start, "length": link_length}],
                      skip=[(wire_frame(link_start) - 1, wire_frame(link_release) + 1)]))

    comb_start = frame_time(200)
    cases.append(case("reset_comb", 24, 399, setup(24, control=2), seed=8,
                      faults=[{"kind": "reset", "domain": "comb", "start": comb_start, "length": 640}]))
    return cases


if __name__ == "__main__":
    for item in all_cases():
        path = os.path.join(HERE, item["name"] + ".json")
        text = json.dumps(item, indent=1)
        text = re.sub(r"\[\s+([-\d]+),\s+([-\d]+),\s+([-\d]+)\s+\]", r"[\1, \2, \3]", text)
        text = re.sub(r"\[\s+([-\d]+),\s+([-\d]+)\s+\]", r"[\1, \2]", text)
        with open(path, "w") as handle:
            handle.write(text + "\n")
        print(path)
