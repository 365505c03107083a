# ============================================================================
# test_lane_cases.py   lane count and channel coverage of the cases
# ============================================================================

import glob
import importlib.util
import json
import os

import numpy as np
import pytest

from model import cases as vectors
from model import chip

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LANES = 26
FORMER = {"smoke24": 24}

# Frames that still hold history from before the first release
SETTLE = 32


def case_files():
    paths = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.json")))
    paths += sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "release", "*.json")))
    assert paths, "no case definitions found"
    return paths


def load(name):
    with open(os.path.join(ROOT, "tests", "cases", name + ".json")) as handle:
        return json.load(handle)


def table_before_flip(case, base):
    first_flip = next(sample for sample, address, _ in case["writes"] if address == chip.BIN_FLIP)
    entries = {}
    for sample, address, data in case["writes"]:
        if sample < first_flip and base <= address < base + 32:
            entries[address - base] = data
    return entries


def test_every_case_at_the_product_lane_count():
    for path in case_files():
        with open(path) as handle:
            case = json.load(handle)
        assert case["L"] == FORMER.get(case["name"], LANES), "%s runs at L = %d" % (case["name"], case["L"])


def test_former_build_kept():
    assert load("smoke24")["L"] == 24


def test_smoke_enables_every_lane_on_its_own_bin():
    case = load("smoke")
    lanes = case["L"]
    for base in chip.BIN_TABLE:
        entries = table_before_flip(case, base)
        slots = [entries.get(slot) for slot in range(lanes)]
        assert None not in slots, "band table at %04x leaves a lane unwritten" % base
        assert all(entry & 0x100 for entry in slots), "band table at %04x disables a lane" % base
        bins = [entry & 0x1F for entry in slots]
        assert len(set(bins)) == lanes, "band table at %04x repeats a bin" % base


def test_smoke_channels_all_differ():
    case = load("smoke")
    result = chip.run(case, vectors.stimulus(case))
    channels = 2 * case["L"]
    samples = result.sample_i[SETTLE:] + 1j * result.sample_q[SETTLE:]
    assert samples.shape[1] == channels
    assert not result.invalid[SETTLE:].any(), "smoke flags a channel invalid after it settled"
    for channel in range(channels):
        assert np.any(samples[:, channel] != 0), "channel %d carries only zero" % channel
        for other in range(channel):
            assert np.any(samples[:, channel] != samples[:, other]), \
                "channels %d and %d carry the same samples" % (other, channel)


def generator():
    path = os.path.join(ROOT, "tests", "cases", "generate.py")
    spec = importlib.util.spec_from_file_location("case_generator", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# A case that leaves channels alike says why in "channels", and at 26 lanes
# its last two lanes of each band must still differ from every channel.
@pytest.mark.parametrize("path", sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.json"))),
                         ids=lambda path: os.path.basename(path)[:-5])
def test_case_channels_differ(path):
    with open(path) as handle:
        case = json.load(handle)
    lanes = case["L"]
    focus = None
    if "channels" in case:
        if lanes != LANES:
            return
        focus = [lanes - 2, lanes - 1, 2 * lanes - 2, 2 * lanes - 1]
    try:
        result = chip.run(case, vectors.stimulus(case))
    except chip.CaseError as error:
        if case["name"] not in listed_cases():
            raise
        pytest.xfail("%s is a listed miss refused by the model: %s" % (case["name"], error))
    faults = generator().channel_faults(case, result, focus)
    assert not faults, "%s: %s" % (case["name"], "; ".join(faults[:6]))


def listed_cases():
    with open(os.path.join(ROOT, "tests", "known_misses.txt")) as handle:
        return {line.split()[1] for line in handle if line.split()[:1] == ["case"]}
