# ============================================================================
# selfcheck.py   model checks against float references
# ============================================================================

import sys
from unittest import mock

import numpy as np

from . import filterbank as fb
from . import lanes
from . import link
from .coefficients import H

FILTERBANK_TOLERANCE = 4.0
FARROW_TOLERANCE = 3.5
CRC_CHECK = 0xFC891918


# ----------------------------------------------------------------------------
# references
# ----------------------------------------------------------------------------

def filterbank_reference(x, frames):
    """c_k(m) of the specification in float, scaled by 2**-14 / 32."""
    n = np.arange(512)
    k = np.arange(32)
    padded = np.concatenate([np.zeros(512), np.asarray(x, dtype=np.float64)])
    out = np.zeros((len(frames), 32), dtype=np.complex128)
    for row, m in enumerate(frames):
        taps = padded[512 + 32 * m + 31 - n]
        phase = np.exp(-2j * np.pi * (k[:, None] + 0.5) * (32 * m - n[None, :]) / 64.0)
        out[row] = (phase * (H * taps)).sum(axis=1)
    return out / (2.0 ** 14 * 32.0)


def lagrange_reference(s, mu):
    d = 1.0 + mu
    weights = []
    for j in range(4):
        w = 1.0
        for i in range(4):
            if i != j:
                w *= (d - i) / (j - i)
        weights.append(w)
    return sum(w * v for w, v in zip(weights, s))


# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------

def check_filterbank():
    rng = np.random.default_rng(7)
    samples = 32 * 80
    n = np.arange(samples)
    x = 3000 * np.cos(2 * np.pi * 7.5 / 64 * n + 0.4) + 2000 * np.cos(2 * np.pi * 20.2 / 64 * n)
    x = np.clip(np.round(x + rng.normal(0, 800, samples)), -8192, 8191).astype(np.int64)
    x[100] = -8192
    frames = np.arange(0, 80)
    got_i, got_q = fb.filterbank(x, 80)
    expected = filterbank_reference(x, frames)
    error = np.abs(got_i + 1j * got_q - expected).max()
    return error <= FILTERBANK_TOLERANCE, "filterbank against float: max error %.2f LSB" % error


def check_farrow():
    rng = np.random.default_rng(11)
    s = [rng.integers(-60000, 60000, 2000) for _ in range(4)]
    worst = 0.0
    for f in (0, 32768):
        got = lanes.farrow(*s, f)
        expected = lagrange_reference([v.astype(np.float64) for v in s], f / 65536.0)
        worst = max(worst, np.abs(got - expected).max())
    return worst <= FARROW_TOLERANCE, "Farrow at f = 0 and 0.5 against Lagrange: max error %.2f LSB" % worst


def check_crc():
    known = link.crc32_bytes(b"123456789")
    words = (np.arange(31, dtype=np.uint64) * np.uint64(0x9E3779B1) + np.uint64(0xBC000000)) & np.uint64(0xFFFFFFFF)
    serial = link.crc32_serial(words)
    table = int(link.crc32_words(words[None, :])[0])
    good = known == CRC_CHECK and serial == table
    return good, "CRC-32 check value %08x, frame serial %08x table %08x" % (known, serial, table)


def check_compare():
    lanes_per_band = 26
    channels = 2 * lanes_per_band
    frames = 4
    invalid = np.zeros((frames, channels), dtype=bool)
    invalid[:, 7] = True
    samples = np.arange(frames * channels).reshape(frames, channels) % 200 - 100
    expected = link.build_frames(np.arange(10, 10 + frames), np.full(frames, 8), invalid, samples, -samples,
                                 np.arange(frames), np.zeros(frames, dtype=np.int64), lanes_per_band)
    same = link.compare_frames(expected, list(expected), 10, [], lanes_per_band)

    hidden = expected.copy()
    hidden[:, 6] ^= 0x00000055
    hidden[:, 31] = link.crc32_words(hidden[:, :31])
    masked = link.compare_frames(expected, list(hidden), 10, [], lanes_per_band)

    wrong = expected.copy()
    wrong[2, 6] ^= 0x01000000
    wrong[2, 31] = link.crc32_words(wrong[2:3, :31])[0]
    caught = link.compare_frames(expected, list(wrong), 10, [], lanes_per_band)

    broken = expected.copy()
    broken[1, 12] ^= 1
    crc = link.compare_frames(expected, list(broken), 10, [], lanes_per_band)
    missing = link.compare_frames(expected, list(expected[[0, 2, 3]]), 10, [[11, 11]], lanes_per_band)
    good = not same and not masked and len(caught) == 1 and len(crc) == 2 and not missing
    return good, "frame comparison: %d, %d, %d, %d, %d mismatches (expected 0, 0, 1, 2, 0)" % (
        len(same), len(masked), len(caught), len(crc), len(missing))


def check_default_taps():
    engine_i, engine_q = lanes.default_taps()
    table_i, table_q = lanes.table_entry_zero()
    good = np.array_equal(engine_i, table_i) and np.array_equal(engine_q, table_q)
    return good, "default taps %s equal to entry 0 of the tap table %s" % (engine_i.tolist(), table_i.tolist())


CHECKS = (check_filterbank, check_farrow, check_crc, check_compare, check_default_taps)


def run_checks():
    failures = 0
    for check in CHECKS:
        good, text = check()
        print("%s  %s" % ("pass" if good else "FAIL", text))
        failures += not good
    return failures


# ----------------------------------------------------------------------------
# planted faults, each must be caught
# ----------------------------------------------------------------------------

def planted():
    bad_twiddle = fb.W_Q.copy()
    bad_twiddle[3] = -bad_twiddle[3]
    return (
        (check_filterbank, mock.patch.object(fb, "W_Q", bad_twiddle)),
        (check_farrow, mock.patch.object(lanes, "FARROW_GAIN", 87382 + 64)),
        (check_crc, mock.patch.object(link, "CRC_POLY", 0x04C11DB6)),
        (check_compare, mock.patch.object(link, "dont_care_masks", lambda words, lanes: np.zeros(
            np.atleast_2d(words).shape, dtype=np.uint32))),
        (check_default_taps, mock.patch.object(lanes, "_DEFAULT_TAPS", (np.array([65536, 0, 0, 0]), np.zeros(4)))),
    )


def run_planted():
    missed = 0
    for check, patch in planted():
        with patch:
            good, text = check()
        print("%s  planted fault in %s: %s" % ("MISSED" if good else "caught", check.__name__, text))
        missed += good
    return missed


if __name__ == "__main__":
    if "--plant" in sys.argv:
        sys.exit(1 if run_planted() else 0)
    total = run_checks()
    print("%d passed, %d failed" % (len(CHECKS) - total, total))
    sys.exit(1 if total else 0)
