# ============================================================================
# test_case_rules.py   case runner rejects writes it cannot model
# ============================================================================

import copy
import json
import os

import numpy as np
import pytest

from model import chip

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def load(name):
    with open(os.path.join(ROOT, "tests", "cases", name + ".json")) as handle:
        return json.load(handle)


def silent(case):
    return np.zeros(case["samples"], dtype=np.int64), np.zeros(case["samples"], dtype=np.int64)


# ----------------------------------------------------------------------------
# TONE_OFFSET and training
# ----------------------------------------------------------------------------

def registers_of(case):
    writes = chip.host_writes(case)
    alignments = chip.global_alignments(case, writes)
    frames = (alignments[-1] - alignments[0]) // chip.FRAME + case["compare"]["last_frame"] + 1
    timeline = chip.Timeline(alignments, frames)
    return chip.Registers(case, writes, timeline), timeline


def test_tone_offset_while_training_refused():
    case = load("train_short")
    enable = [w for w in case["writes"] if w[1] == chip.CONTROL and w[2] & chip.TRAIN_ENABLE]
    assert enable, "train_short no longer enables training"
    later = copy.deepcopy(case)
    write = [case["strobes"][-1] + 3000, chip.TONE_OFFSET + 1, 100]
    later["writes"].append(write)
    registers, _ = registers_of(later)
    assert registers.refused == [tuple(write)]
    assert not [w for w in registers.comb_writes if w[1] == chip.TONE_OFFSET + 1]


def test_training_set_after_tone_offset_rejected():
    case = load("train_short")
    control = [w for w in case["writes"] if w[1] == chip.CONTROL][-1][2]
    clear = case["strobes"][-2] + 1000
    later = copy.deepcopy(case)
    later["writes"] += [[clear, chip.CONTROL, control & ~chip.TRAIN_ENABLE],
                        [clear + chip.GATE_TAKEN, chip.TONE_OFFSET + 1, 100],
                        [clear + chip.GATE_TAKEN + 100, chip.CONTROL, control]]
    later["compare"]["skip"] = [[0, later["compare"]["last_frame"]]]
    registers, timeline = registers_of(later)
    assert not registers.refused
    with pytest.raises(chip.CaseError, match="TONE_OFFSET"):
        chip.check_write_skips(later, registers, 1 << case["P"], timeline)


# ----------------------------------------------------------------------------
# Comb register write gate
# ----------------------------------------------------------------------------

def gate_case(offset):
    """train_short with TRAIN_ENABLE cleared after its last alignment and a TARGET_DELAY write."""
    case = copy.deepcopy(load("train_short"))
    control = [w for w in case["writes"] if w[1] == chip.CONTROL][-1][2]
    clear = case["strobes"][-2] + 1000
    case["writes"] += [[clear, chip.CONTROL, control & ~chip.TRAIN_ENABLE],
                       [clear + offset, 0x1001, 1234]]
    return case


@pytest.mark.parametrize("offset", [64, 1000, chip.GATE_REFUSED])
def test_comb_write_before_gate_refused(offset):
    registers, _ = registers_of(gate_case(offset))
    assert [w[1] for w in registers.refused] == [0x1001]


@pytest.mark.parametrize("offset", [chip.GATE_REFUSED + 1, 1028, chip.GATE_TAKEN - 1])
def test_comb_write_in_gate_window_rejected(offset):
    with pytest.raises(chip.CaseError, match="order free"):
        registers_of(gate_case(offset))


@pytest.mark.parametrize("offset", [chip.GATE_TAKEN, 2000])
def test_comb_write_after_gate_taken(offset):
    registers, _ = registers_of(gate_case(offset))
    assert not registers.refused
    assert [w[1:] for w in registers.comb_writes] == [(0x1001, 1234)]


def test_comb_write_without_training_taken():
    registers, _ = registers_of(load("registers"))
    assert not registers.refused and registers.comb_writes


def test_windows_write_not_gated():
    case = gate_case(64)
    case["writes"][-1][1] = chip.WINDOWS
    registers, _ = registers_of(case)
    assert not registers.refused


# ----------------------------------------------------------------------------
# Comb reset request
# ----------------------------------------------------------------------------

def test_comb_request_hold():
    case = copy.deepcopy(load("train_short"))
    sample = case["strobes"][-2] + 1000
    case["writes"].append([sample, chip.RESET_REQUEST, 0x10])
    registers, _ = registers_of(case)
    assert registers.reset_requests == [{"kind": "reset", "domain": "comb", "start": sample + 35,
                                         "length": 88}]


def test_other_request_hold():
    case = copy.deepcopy(load("train_short"))
    sample = case["strobes"][-2] + 1000
    case["writes"].append([sample, chip.RESET_REQUEST, 0x04])
    registers, _ = registers_of(case)
    assert registers.reset_requests == [{"kind": "reset", "domain": "sram", "start": sample + 200,
                                         "length": 64}]


def test_tone_offset_without_training_accepted():
    case = load("registers")
    writes = chip.host_writes(case)
    alignments = chip.global_alignments(case, writes)
    frames = (alignments[-1] - alignments[0]) // chip.FRAME + case["compare"]["last_frame"] + 1
    timeline = chip.Timeline(alignments, frames)
    registers = chip.Registers(case, writes, timeline)
    offsets = [frame for _, address, _, frame in registers.applied
               if chip.TONE_OFFSET <= address < chip.TONE_OFFSET + 4]
    assert offsets and min(offsets) > 0, "registers no longer writes TONE_OFFSET after the alignment"
    chip.check_write_skips(case, registers, 1 << case["P"], timeline)
