# ============================================================================
# test_link.py   link frame format and CRC-32
# ============================================================================

import json
import os

import numpy as np
import pytest

import spec_reference as ref
from model import chip, link
from model.cases import stimulus

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def expected_frame(frame, status, invalid, sample_i, sample_q, pps, epoch, count):
    words = [0] * 32
    words[0] = (0xBC << 24) | ((frame & 0xFFFF) << 8) | (status & 0x1F)
    for c in range(2 * count):
        if invalid[c]:
            words[1 + c // 32] |= 1 << (c % 32)
    for i in range(count):
        even = ((sample_i[2 * i] & 0xFF) << 8) | (sample_q[2 * i] & 0xFF)
        odd = ((sample_i[2 * i + 1] & 0xFF) << 8) | (sample_q[2 * i + 1] & 0xFF)
        words[3 + i] = (even << 16) | odd
    words[count + 3] = ((pps & 0xFFFFFF) << 8) | (epoch & 0xFF)
    words[31] = ref.crc32_of_words(words[:31])
    return words


# ----------------------------------------------------------------------------
# CRC
# ----------------------------------------------------------------------------

def test_reference_crc_check_value():
    # the non-reflected, inverted CRC-32 of ASCII 123456789
    assert ref.crc32_of_bytes(b"123456789") == 0xFC891918


def test_crc32_words_bit_serial():
    rng = np.random.default_rng(21)
    words = rng.integers(0, 1 << 32, (40, 31), dtype=np.uint64)
    words[0] = 0
    words[1] = 0xFFFFFFFF
    got = link.crc32_words(words)
    assert [int(v) for v in got] == [ref.crc32_of_words(row) for row in words.tolist()]


def test_check_crc_detects_every_single_bit_error():
    rng = np.random.default_rng(22)
    frame = rng.integers(0, 1 << 32, 32, dtype=np.uint64)
    frame[31] = ref.crc32_of_words(frame[:31].tolist())
    assert link.check_crc(frame.astype(np.uint32))[0]
    damaged = np.tile(frame, (32 * 32, 1))
    for bit in range(32 * 32):
        damaged[bit, bit // 32] ^= np.uint64(1 << (bit % 32))
    assert not link.check_crc(damaged.astype(np.uint32)).any()


# ----------------------------------------------------------------------------
# frame words
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("count", [24, 26])
def test_build_frames(count):
    rng = np.random.default_rng(count)
    n = 12
    channels = 2 * count
    frame = np.array([0, 1, 255, 256, 65535, 65536, 65537, 123456, 2 ** 31 + 5, 7, 8, 9])
    status = rng.integers(0, 32, n)
    status[:5] = [0, 1, 2, 4, 8]
    status[5] = 16
    invalid = rng.random((n, channels)) < 0.3
    invalid[0] = True
    invalid[1] = False
    sample_i = rng.integers(-128, 128, (n, channels))
    sample_q = rng.integers(-128, 128, (n, channels))
    sample_i[2], sample_q[2] = -128, 127
    pps = rng.integers(0, 1 << 24, n)
    pps[3] = 0xFFFFFF
    pps[4] = 0
    epoch = rng.integers(0, 256, n)
    words = link.build_frames(frame, status, invalid, sample_i, sample_q, pps, epoch, count)
    assert words.shape == (n, 32)
    for row in range(n):
        expected = expected_frame(int(frame[row]), int(status[row]), invalid[row].tolist(),
                                  sample_i[row].tolist(), sample_q[row].tolist(), int(pps[row]),
                                  int(epoch[row]), count)
        assert [int(w) for w in words[row]] == expected, "row %d" % row


@pytest.mark.parametrize("count, spare", [(24, [28, 29, 30]), (26, [30])])
def test_spare_words_and_tag_position(count, spare):
    channels = 2 * count
    n = 3
    words = link.build_frames(np.arange(n), np.full(n, 31), np.ones((n, channels), dtype=bool),
                              np.full((n, channels), -1), np.full((n, channels), -1), np.full(n, 0xFFFFFF),
                              np.full(n, 0xFF), count)
    assert list(range(count + 4, 31)) == spare
    for row in range(n):
        assert all(int(words[row, w]) == 0 for w in spare)
        assert int(words[row, count + 3]) == 0xFFFFFFFF
        assert all(int(words[row, w]) == 0xFFFFFFFF for w in range(3, count + 3))
        flags = int(words[row, 1]) | (int(words[row, 2]) << 32)
        assert flags == (1 << channels) - 1
        assert (int(words[row, 0]) >> 5) & 7 == 0


def test_channel_packing():
    count = 24
    sample_i = np.zeros((1, 48), dtype=np.int64)
    sample_q = np.zeros((1, 48), dtype=np.int64)
    sample_i[0, 4], sample_q[0, 4] = 0x12, 0x34
    sample_i[0, 5], sample_q[0, 5] = -1, -128
    words = link.build_frames([0], [0], np.zeros((1, 48), dtype=bool), sample_i, sample_q, [0], [0], count)
    assert int(words[0, 5]) == 0x1234FF80


# ----------------------------------------------------------------------------
# chip output
# ----------------------------------------------------------------------------

def load_case(name):
    with open(os.path.join(ROOT, "tests", "cases", name + ".json")) as handle:
        return json.load(handle)


@pytest.mark.parametrize("name", ["smoke", "smoke24"])
def test_chip_frames_follow_format(name):
    case = load_case(name)
    count = case["L"]
    result = chip.run(case, stimulus(case))
    words = result.frames.astype(np.int64)
    first = case["compare"]["first_frame"]
    align = result.align_sample
    # the count starts in the frame after the one the edge acts on
    edges = [(p - align - 8) // 32 + 1 for p in case.get("pps", [])]
    for row in range(words.shape[0]):
        m = first + row
        frame = words[row].tolist()
        assert frame[31] == ref.crc32_of_words(frame[:31])
        assert frame[0] >> 24 == 0xBC
        assert (frame[0] >> 8) & 0xFFFF == m & 0xFFFF
        assert frame[0] & 0x08, "aligned bit"
        assert frame[0] & 0xE0 == 0
        assert frame[2] >> (2 * count - 32) == 0
        assert all(w == 0 for w in frame[count + 4:31])
        seen = [e for e in edges if e <= m]
        tag = 0xFFFFFF if not seen else min(m - max(seen), 0xFFFFFF)
        assert frame[count + 3] >> 8 == tag, "frame %d" % m
        flags = frame[1] | (frame[2] << 32)
        assert flags & ((1 << (2 * count)) - 1) == sum(1 << c for c in range(2 * count) if result.invalid[row, c])
        for c in range(2 * count):
            half = (frame[3 + c // 2] >> (16 if c % 2 == 0 else 0)) & 0xFFFF
            assert half == ((int(result.sample_i[row, c]) & 0xFF) << 8 | (int(result.sample_q[row, c]) & 0xFF))
