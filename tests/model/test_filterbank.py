# ============================================================================
# test_filterbank.py   odd-stacked filterbank against its formulas
# ============================================================================

import math

import numpy as np
import pytest

import spec_reference as ref
from model import filterbank as fb

LSB_ROUNDING = 0.5 * math.sqrt(2.0)
TABLE_ERROR = (1.0 + LSB_ROUNDING) / 131072.0


def random_input(seed, frames, extremes=True):
    rng = np.random.default_rng(seed)
    x = rng.integers(-8192, 8192, 32 * frames)
    if extremes:
        # full-scale runs that follow the sign of the prototype drive the branches hardest
        x[32 * 4:32 * 4 + 512] = np.where(np.asarray(ref.H)[::-1] >= 0, 8191, -8192)
        x[32 * 30:32 * 30 + 64] = -8192
    return x


# ----------------------------------------------------------------------------
# bit-exact steps
# ----------------------------------------------------------------------------

def test_filterbank_bit_exact():
    frames = 40
    x = random_input(5, frames)
    got_i, got_q = fb.filterbank(x, frames)
    assert got_i.shape == (frames, 32) and got_q.shape == (frames, 32)
    samples = x.tolist()
    for m in range(frames):
        expected = ref.filterbank_frame(samples, m)
        assert [(int(i), int(q)) for i, q in zip(got_i[m], got_q[m])] == expected, "frame %d" % m


def test_filterbank_zero_before_start():
    x = random_input(8, 6, extremes=False)
    got_i, got_q = fb.filterbank(x, 6)
    for m in range(6):
        assert [(int(i), int(q)) for i, q in zip(got_i[m], got_q[m])] == ref.filterbank_frame(x.tolist(), m)


@pytest.mark.parametrize("e", [0, 8])
def test_exact_twiddles(e):
    rng = np.random.default_rng(20 + e)
    a_i, a_q, b_i, b_q = (rng.integers(-(1 << 17), 1 << 17, 3000) for _ in range(4))
    a_i[:4] = [131071, -131072, 131071, -131072]
    b_i[:4] = [-131072, 131071, 131071, -131072]
    a_q[:4] = [-131072, 131071, 0, 5]
    b_q[:4] = [131071, -131072, 1, -5]
    top_i, top_q, bottom_i, bottom_q = fb.butterfly(a_i, a_q, b_i, b_q, e)
    for n in range(a_i.size):
        a = (int(a_i[n]), int(a_q[n]))
        b = (int(b_i[n]), int(b_q[n]))
        half = (ref.sat(ref.rnd(a[0] - b[0], 1), 18), ref.sat(ref.rnd(a[1] - b[1], 1), 18))
        expected = half if e == 0 else (half[1], ref.sat(-half[0], 18))
        assert (int(bottom_i[n]), int(bottom_q[n])) == expected, (a, b)
        assert (int(top_i[n]), int(top_q[n])) == (ref.sat(ref.rnd(a[0] + b[0], 1), 18),
                                                  ref.sat(ref.rnd(a[1] + b[1], 1), 18))


def test_exact_twiddle_differs_from_table_product():
    # rnd(d * 131071, 18) is not rnd(d, 1) for every d, so the exact path is observable
    d = np.arange(-4000, 4000)
    product = ref.rnd(d * 131071, 18)
    exact = ref.rnd(d, 1)
    assert np.any(product != exact)
    _, _, bottom_i, _ = fb.butterfly(d, np.zeros_like(d), np.zeros_like(d), np.zeros_like(d), 0)
    assert np.array_equal(bottom_i, exact)


@pytest.mark.parametrize("e", [1, 3, 5, 7, 9, 12, 15])
def test_general_twiddle(e):
    rng = np.random.default_rng(40 + e)
    a_i, a_q, b_i, b_q = (rng.integers(-(1 << 17), 1 << 17, 500) for _ in range(4))
    _, _, bottom_i, bottom_q = fb.butterfly(a_i, a_q, b_i, b_q, e)
    for n in range(a_i.size):
        diff = (int(a_i[n] - b_i[n]), int(a_q[n] - b_q[n]))
        assert (int(bottom_i[n]), int(bottom_q[n])) == ref.cmul_round(diff, ref.W[e], 18)


def test_fft32_bit_exact():
    rng = np.random.default_rng(9)
    z_i = rng.integers(-(1 << 17), 1 << 17, (20, 32))
    z_q = rng.integers(-(1 << 17), 1 << 17, (20, 32))
    z_i[0], z_q[0] = 131071, -131072
    got_i, got_q = fb.fft32(z_i, z_q)
    for row in range(20):
        expected = ref.fft32(list(zip(z_i[row].tolist(), z_q[row].tolist())))
        assert [(int(i), int(q)) for i, q in zip(got_i[row], got_q[row])] == expected


def test_bin_map_and_commutator_extremes():
    edge = [-(1 << 17), (1 << 17) - 1, 0, -1, 77]
    zn_i = np.array([[edge[(s + j) % 5] for s in range(32)] for j in range(5)])
    zn_q = np.array([[edge[(2 * s + j) % 5] for s in range(32)] for j in range(5)])
    y_i, y_q = fb.bin_map(zn_i, zn_q)
    for row in range(5):
        for k in range(32):
            source = k // 2 if k % 2 == 0 else 31 - (k - 1) // 2
            z = (int(zn_i[row, source]), int(zn_q[row, source]))
            expected = (z[0], ref.sat(-z[1], 18)) if k % 2 == 0 else z
            assert (int(y_i[row, k]), int(y_q[row, k])) == expected

    frames = np.arange(8)
    rows_i = np.array([[edge[(k + m) % 5] for k in range(32)] for m in frames])
    rows_q = np.array([[edge[(3 * k + m) % 5] for k in range(32)] for m in frames])
    c_i, c_q = fb.commutator(rows_i, rows_q, frames)
    for m in frames:
        for k in range(32):
            expected = ref.correct((int(rows_i[m, k]), int(rows_q[m, k])), k, int(m))
            assert (int(c_i[m, k]), int(c_q[m, k])) == expected, (m, k)


# ----------------------------------------------------------------------------
# float formula
# ----------------------------------------------------------------------------

def float_channels(x, frames):
    """c_k(m) of the defining sum, scaled by 2**-14 / 32."""
    h = np.asarray(ref.H, dtype=np.float64)
    n = np.arange(512)
    k = np.arange(32)
    padded = np.concatenate([np.zeros(512), np.asarray(x, dtype=np.float64), np.zeros(64)])
    out = np.empty((len(frames), 32), dtype=np.complex128)
    for row, m in enumerate(frames):
        taps = padded[512 + 32 * m + 31 - n]
        mix = np.exp(-2j * np.pi * (k[:, None] + 0.5) * (32 * m - n[None, :]) / 64.0)
        out[row] = (mix * (h * taps)).sum(axis=1)
    return out / (2.0 ** 14 * 32.0)


def float_fold(x, m):
    h = np.asarray(ref.H, dtype=np.float64)
    padded = np.concatenate([np.zeros(512), np.asarray(x, dtype=np.float64), np.zeros(64)])
    u = np.array([sum((-1) ** p * h[64 * p + r] * padded[512 + 32 * m + 31 - 64 * p - r] for p in range(8))
                  for r in range(64)]) / 2.0 ** 14
    return np.abs(u[:32] - 1j * u[32:]).max()


def rounding_bound(v_peak):
    # u and z roundings, five FFT stage roundings halved by the stages behind
    # them, and one table error for the pre-twiddle and each of stages 0 to 2
    fixed_part = LSB_ROUNDING + LSB_ROUNDING + LSB_ROUNDING * sum(0.5 ** j for j in range(5))
    return fixed_part + 4 * TABLE_ERROR * v_peak


@pytest.mark.parametrize("seed", [1, 2])
def test_filterbank_against_formula(seed):
    frames = 48
    rng = np.random.default_rng(seed)
    n = np.arange(32 * frames)
    x = 3000 * np.cos(2 * np.pi * 9.5 / 64 * n + 0.3) + 2500 * np.cos(2 * np.pi * 27.1 / 64 * n)
    x = np.clip(np.round(x + rng.normal(0, 900, n.size)), -8192, 8191).astype(np.int64)
    got_i, got_q = fb.filterbank(x, frames)
    expected = float_channels(x, range(frames))
    error = np.abs(got_i + 1j * got_q - expected)
    for m in range(frames):
        assert error[m].max() <= rounding_bound(float_fold(x, m)), "frame %d: %.2f LSB" % (m, error[m].max())
    assert np.sqrt(np.mean(error ** 2)) < 1.0


def test_full_scale_noise_against_formula():
    frames = 24
    x = np.random.default_rng(17).integers(-8192, 8192, 32 * frames)
    got_i, got_q = fb.filterbank(x, frames)
    expected = float_channels(x, range(frames))
    for m in range(frames):
        error = np.abs(got_i[m] + 1j * got_q[m] - expected[m]).max()
        assert error <= rounding_bound(float_fold(x, m)), "frame %d: %.2f LSB" % (m, error)


# ----------------------------------------------------------------------------
# every bin is a complex channel
# ----------------------------------------------------------------------------

AMPLITUDE = 6000.0
OFFSET = 0.25
SETTLE = 16
SPAN = 256


def prototype_gain(offset_bins):
    h = np.asarray(ref.H, dtype=np.float64)
    return abs(np.sum(h * np.exp(-2j * np.pi * offset_bins * np.arange(512) / 64.0)))


@pytest.mark.parametrize("k", range(32))
def test_bin_is_complex_channel(k):
    frames = SETTLE + SPAN
    n = np.arange(32 * frames)
    x = np.round(AMPLITUDE * np.cos(2 * np.pi * (k + 0.5 + OFFSET) * n / 64.0 + 0.7)).astype(np.int64)
    got_i, got_q = fb.filterbank(x, frames)
    channel = (got_i[SETTLE:, k] + 1j * got_q[SETTLE:, k]).astype(np.complex128)

    # OFFSET / 2 cycles per frame lands on line SPAN * OFFSET / 2
    spectrum = np.fft.fft(channel) / SPAN
    line = int(round(SPAN * OFFSET / 2))
    wanted = abs(spectrum[line])
    mirror = abs(spectrum[-line])
    expected = AMPLITUDE / 2 * prototype_gain(OFFSET) / 2.0 ** 19
    assert abs(wanted / expected - 1.0) < 2e-3, (wanted, expected)
    assert 20 * math.log10(wanted / max(mirror, 1e-9)) > 40.0

    # nothing else within the bin's own spacing of plus or minus half a bin
    frequency = np.fft.fftfreq(SPAN)
    inside = (np.abs(frequency) <= 0.25) & (np.arange(SPAN) != line)
    assert 20 * math.log10(wanted / np.abs(spectrum[inside]).max()) > 40.0


@pytest.mark.parametrize("k", [0, 31])
def test_negative_offset_rotates_negative(k):
    frames = SETTLE + SPAN
    n = np.arange(32 * frames)
    x = np.round(AMPLITUDE * np.cos(2 * np.pi * (k + 0.5 - OFFSET) * n / 64.0)).astype(np.int64)
    got_i, got_q = fb.filterbank(x, frames)
    channel = (got_i[SETTLE:, k] + 1j * got_q[SETTLE:, k]).astype(np.complex128)
    spectrum = np.abs(np.fft.fft(channel))
    line = int(round(SPAN * OFFSET / 2))
    assert 20 * math.log10(spectrum[-line] / spectrum[line]) > 40.0


def test_documented_formula_error():
    worst = 0.0
    rng = np.random.default_rng(1)
    n = np.arange(32 * 48)
    x = 3000 * np.cos(2 * np.pi * 9.5 / 64 * n + 0.3) + 2500 * np.cos(2 * np.pi * 27.1 / 64 * n)
    x = np.clip(np.round(x + rng.normal(0, 900, n.size)), -8192, 8191).astype(np.int64)
    got_i, got_q = fb.filterbank(x, 48)
    worst = max(worst, np.abs(got_i + 1j * got_q - float_channels(x, range(48))).max())
    x = np.random.default_rng(1).integers(-8192, 8192, 32 * 40)
    got_i, got_q = fb.filterbank(x, 40)
    worst = max(worst, np.abs(got_i + 1j * got_q - float_channels(x, range(40))).max())
    assert worst <= 2.8, "%.2f LSB" % worst
