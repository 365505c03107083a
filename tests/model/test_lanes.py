# ============================================================================
# test_lanes.py   crossbar, Farrow, equalizer, requantizer and flags
# ============================================================================

import math
import os

import numpy as np
import pytest

import spec_reference as ref
from model import lanes

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


# ----------------------------------------------------------------------------
# crossbar
# ----------------------------------------------------------------------------

def test_crossbar_selects_bins():
    rng = np.random.default_rng(2)
    frames, count = 12, 24
    bins_i = rng.integers(-99999, 99999, (frames, 32))
    bins_q = rng.integers(-99999, 99999, (frames, 32))
    lane_bin = rng.integers(0, 32, (frames, count))
    lane_enable = rng.random((frames, count)) < 0.8
    x_i, x_q = lanes.crossbar(bins_i, bins_q, lane_bin, lane_enable)
    assert x_i.shape == (count, frames)
    for m in range(frames):
        for t in range(count):
            want = (bins_i[m, lane_bin[m, t]], bins_q[m, lane_bin[m, t]]) if lane_enable[m, t] else (0, 0)
            assert (x_i[t, m], x_q[t, m]) == want


# ----------------------------------------------------------------------------
# Farrow
# ----------------------------------------------------------------------------

def farrow_bound(f, value):
    # four q roundings weighted by powers of mu, three Horner roundings, the
    # output rounding and 87381 against 65536 * 4 / 3
    mu = f / 65536.0
    inner = 0.5 * (1 + mu + mu ** 2 + mu ** 3) + 0.5 * (1 + mu + mu ** 2)
    return 4.0 / 3.0 * inner + 0.5 + 4e-6 * abs(value)


def test_farrow_bit_exact_with_saturation():
    rng = np.random.default_rng(4)
    count = 3000
    s = [rng.integers(-(1 << 17), 1 << 17, count) for _ in range(4)]
    s[0][:3], s[1][:3], s[2][:3], s[3][:3] = [131071] * 3, [-131072] * 3, [131071] * 3, [-131072] * 3
    for f in (0, 1, 21845, 32768, 50000, 65535):
        got = lanes.farrow(*s, f)
        expected = [ref.farrow(int(a), int(b), int(c), int(d), f) for a, b, c, d in zip(*s)]
        assert got.tolist() == expected, "f = %d" % f


def lane_signal(amplitude, omega, frames):
    m = np.arange(frames)
    ideal = amplitude * np.exp(1j * omega * m)
    return ideal, np.round(ideal.real).astype(np.int64), np.round(ideal.imag).astype(np.int64)


SETTINGS = [(d, f) for d in (0, 2, 5, 7) for f in (0, 8192, 21845, 32768, 49152, 65535)]


@pytest.mark.parametrize("omega", [0.05 * math.pi, 0.2 * math.pi, 0.4 * math.pi, 0.8 * math.pi, -0.3 * math.pi])
def test_farrow_response(omega):
    amplitude = 30000.0
    frames = 300
    ideal, x_i, x_q = lane_signal(amplitude, omega, frames)
    delay = np.array([d for d, _ in SETTINGS])
    fraction = np.array([f for _, f in SETTINGS])
    count = len(SETTINGS)
    shown = np.arange(12, frames)
    y_i, y_q = lanes.farrow_lanes(np.tile(x_i, (count, 1)), np.tile(x_q, (count, 1)), shown, delay, fraction)
    x = x_i + 1j * x_q
    for lane, (d, f) in enumerate(SETTINGS):
        weights = ref.lagrange_weights(1.0 + f / 65536.0)

        # every sample against the Lagrange sum of the quantized input
        exact = sum(w * x[shown - d - j] for j, w in enumerate(weights))
        y = y_i[lane] + 1j * y_q[lane]
        assert np.all(np.abs(y.real - exact.real) <= farrow_bound(f, exact.real)), (d, f)
        assert np.all(np.abs(y.imag - exact.imag) <= farrow_bound(f, exact.imag)), (d, f)

        # frequency response of the interpolator at this fraction
        response = sum(w * np.exp(-1j * omega * (d + j)) for j, w in enumerate(weights))
        measured = np.mean(y / ideal[shown])
        limit = (math.sqrt(2) * farrow_bound(f, amplitude * 1.5) + 0.71 * sum(abs(w) for w in weights)) / amplitude
        assert abs(measured - response) <= limit, (d, f, measured, response)


@pytest.mark.parametrize("delay", range(8))
def test_farrow_impulse(delay):
    frames = 40
    start = 13
    values = [1000, -2000, 30001, -77]
    count = len(values)
    x_i = np.zeros((count, frames), dtype=np.int64)
    x_q = np.zeros((count, frames), dtype=np.int64)
    for lane, v in enumerate(values):
        x_i[lane, start] = v
        x_q[lane, start] = -v // 2
    shown = np.arange(frames)
    y_i, y_q = lanes.farrow_lanes(x_i, x_q, shown, np.full(count, delay), np.zeros(count, dtype=np.int64))
    for lane, v in enumerate(values):
        expected_i = np.zeros(frames, dtype=np.int64)
        expected_q = np.zeros(frames, dtype=np.int64)
        expected_i[start + 1 + delay] = ref.farrow(0, v, 0, 0, 0)
        expected_q[start + 1 + delay] = ref.farrow(0, -v // 2, 0, 0, 0)
        assert y_i[lane].tolist() == expected_i.tolist()
        assert y_q[lane].tolist() == expected_q.tolist()
        assert abs(y_i[lane, start + 1 + delay] - v) <= 1


def test_farrow_lanes_history():
    rng = np.random.default_rng(6)
    count, frames = 6, 30
    x_i = rng.integers(-90000, 90000, (count, frames))
    x_q = rng.integers(-90000, 90000, (count, frames))
    delay = np.array([0, 1, 3, 4, 6, 7])
    fraction = rng.integers(0, 65536, count)
    shown = np.arange(frames)
    y_i, y_q = lanes.farrow_lanes(x_i, x_q, shown, delay, fraction)

    def at(row, n):
        return int(row[n]) if n >= 0 else 0

    for lane in range(count):
        for m in range(frames):
            taps_i = [at(x_i[lane], m - delay[lane] - j) for j in range(4)]
            taps_q = [at(x_q[lane], m - delay[lane] - j) for j in range(4)]
            assert y_i[lane, m] == ref.farrow(*taps_i, int(fraction[lane]))
            assert y_q[lane, m] == ref.farrow(*taps_q, int(fraction[lane]))


# ----------------------------------------------------------------------------
# equalizer
# ----------------------------------------------------------------------------

def equalizer_reference(y_i, y_q, taps_i, taps_q, m):
    acc_i = acc_q = 0
    for i in range(4):
        a = (int(y_i[m - i]), int(y_q[m - i])) if m - i >= 0 else (0, 0)
        acc_i += int(taps_i[i]) * a[0] - int(taps_q[i]) * a[1]
        acc_q += int(taps_i[i]) * a[1] + int(taps_q[i]) * a[0]
    return ref.sat(ref.rnd(acc_i, 16), 18), ref.sat(ref.rnd(acc_q, 16), 18)


def test_equalizer_formula():
    rng = np.random.default_rng(12)
    count, frames = 5, 40
    y_i = rng.integers(-(1 << 17), 1 << 17, (count, frames))
    y_q = rng.integers(-(1 << 17), 1 << 17, (count, frames))
    taps_i = rng.integers(-(1 << 17), 1 << 17, (count, 4))
    taps_q = rng.integers(-(1 << 17), 1 << 17, (count, 4))
    taps_i[0], taps_q[0] = [65536, 0, 0, 0], [0, 0, 0, 0]
    taps_i[1], taps_q[1] = [0, 0, 0, 32768], [0, 0, 0, 0]
    y_i[2, :4] = -(1 << 17)
    taps_i[2], taps_q[2] = [131071, 131071, 131071, 131071], [0, 0, 0, 0]
    y_i[3] = rng.integers(-3, 4, frames)
    y_q[3] = rng.integers(-3, 4, frames)
    taps_i[3], taps_q[3] = [32768, -32768, 16384, -16384], [49152, 0, -49152, 3]
    shown = np.arange(frames)
    e_i, e_q = lanes.equalizer_lanes(y_i, y_q, shown, taps_i, taps_q)
    for lane in range(count):
        for m in range(frames):
            assert (e_i[lane, m], e_q[lane, m]) == equalizer_reference(y_i[lane], y_q[lane], taps_i[lane],
                                                                       taps_q[lane], m), (lane, m)
    assert e_i[0].tolist() == y_i[0].tolist()
    assert e_i[2, 0] == -(1 << 17) and e_i[2, 3] == -(1 << 17)


def read_tap_table(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("//"):
                words.append(int(text, 16))
    assert len(words) == 1024

    def signed(value):
        return value - (1 << 18) if value >= 1 << 17 else value

    return [signed(w >> 18) for w in words], [signed(w & 0x3FFFF) for w in words]


def test_default_taps_are_table_entry_zero():
    table_i, table_q = read_tap_table(os.path.join(ROOT, "rtl", "gen", "tap_table.mem"))
    taps_i, taps_q = lanes.default_taps()
    assert np.asarray(taps_i).tolist() == table_i[:4]
    assert np.asarray(taps_q).tolist() == [0, 0, 0, 0]
    assert lanes.DEFAULT_DELAY == 4 and lanes.DEFAULT_FRACTION == 0


def test_tap_table_entry_zero_fit():
    mu = 0.5 / 256
    omega = np.linspace(-0.4 * np.pi, 0.4 * np.pi, 161)
    farrow_response = sum(w * np.exp(-1j * omega * j) for j, w in enumerate(ref.lagrange_weights(1.0 + mu)))
    basis = np.stack([farrow_response * np.exp(-1j * omega * u) for u in range(4)], axis=1)
    target = np.exp(-1j * omega * (1 + mu + 1.5))
    taps = np.linalg.lstsq(np.vstack([basis.real, basis.imag]), np.concatenate([target.real, target.imag]),
                           rcond=None)[0]
    table_i, _ = read_tap_table(os.path.join(ROOT, "rtl", "gen", "tap_table.mem"))
    assert all(abs(table_i[u] - 65536 * taps[u]) <= 0.5 + 1e-6 for u in range(4))


# ----------------------------------------------------------------------------
# requantizer
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("shift", range(16))
def test_requantizer(shift):
    rng = np.random.default_rng(30 + shift)
    e = rng.integers(-(1 << 17), 1 << 17, 2000)
    if shift:
        halves = np.array([(k << shift) + (1 << (shift - 1)) for k in range(-130, 130)])
        e = np.concatenate([e, halves[np.abs(halves) < 1 << 17]])
    e = np.concatenate([e, [-(1 << 17), (1 << 17) - 1, 0, -1, 1]])
    out, saturated = lanes.requantize(e, shift)
    for value, got, flag in zip(e.tolist(), out.tolist(), saturated.tolist()):
        rounded = ref.rnd(value, shift)
        assert got == ref.sat(rounded, 8), (value, shift)
        assert flag == (rounded != ref.sat(rounded, 8)), (value, shift)


def test_requantizer_per_lane_shift():
    e = np.array([[1000, -1000, 383, -385, 127, -129]] * 3)
    shift = np.array([[0, 0, 1, 1, 0, 0], [3, 3, 2, 2, 1, 1], [15, 15, 9, 9, 8, 8]])
    out, saturated = lanes.requantize(e, shift)
    for row in range(3):
        for col in range(6):
            rounded = ref.rnd(int(e[row, col]), int(shift[row, col]))
            assert out[row, col] == ref.sat(rounded, 8)
            assert saturated[row, col] == (rounded != ref.sat(rounded, 8))


# ----------------------------------------------------------------------------
# channel flags
# ----------------------------------------------------------------------------

def flag_reference(bad, m):
    # frames before 0 count as bad
    return any(n < 0 or bad[n] for n in range(m - 31, m + 1))


@pytest.mark.parametrize("first_bad", [40, 77, 130])
def test_flush_after_one_bad_frame(first_bad):
    frames = 200
    bad = np.zeros(frames, dtype=bool)
    bad[first_bad] = True
    recent = lanes.recent_bad(bad)
    assert not recent[first_bad - 1]
    assert recent[first_bad:first_bad + 32].all()
    assert not recent[first_bad + 32:].any()


def test_flags_against_window_rule():
    rng = np.random.default_rng(14)
    bad = rng.random(400) < 0.01
    bad[300:305] = True
    recent = lanes.recent_bad(bad)
    assert recent.tolist() == [flag_reference(bad, m) for m in range(400)]
    assert recent[:31].all() and recent[304 + 31] and not recent[304 + 32]


def test_channel_invalid_terms():
    frames, count = 6, 4
    band = np.array([False, True, False, False, False, False])
    disabled = np.zeros((frames, count), dtype=bool)
    disabled[2, 1] = True
    untrained = np.zeros((frames, count), dtype=bool)
    untrained[3:, 2] = True
    control = np.array([True, True, True, True, False, False])
    invalid = lanes.channel_invalid(band, disabled, untrained, control)
    expected = np.zeros((frames, count), dtype=bool)
    expected[1, :] = True
    expected[2, 1] = True
    expected[3, 2] = True
    assert invalid.tolist() == expected.tolist()
