# ============================================================================
# test_coefficients.py   prototype and twiddle tables against their formulas
# ============================================================================

import math

import numpy as np

from model import coefficients


def bessel_i0(x):
    term = 1.0
    total = 1.0
    k = 0
    while term > 1e-17 * total:
        k += 1
        term *= (x / (2.0 * k)) ** 2
        total += term
    return total


def kaiser(length, beta, n):
    ratio = 2.0 * n / (length - 1) - 1.0
    return bessel_i0(beta * math.sqrt(max(0.0, 1.0 - ratio * ratio))) / bessel_i0(beta)


def sinc(x):
    return 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)


def half_up(x):
    return math.floor(x + 0.5)


def off_half(x):
    # a table entry near a half would make the rounding convention matter
    return abs((x % 1.0) - 0.5) > 1e-6


# ----------------------------------------------------------------------------
# prototype
# ----------------------------------------------------------------------------

def reference_prototype():
    g = [sinc(2.0 * (n - 255.5) / 64.0) * kaiser(512, 8.0, n) for n in range(512)]
    peak = max(g)
    scaled = [131071.0 * v / peak for v in g]
    assert all(off_half(v) for v in scaled)
    return [half_up(v) for v in scaled]


def test_prototype_formula():
    h = np.asarray(coefficients.prototype())
    assert h.shape == (512,)
    assert h.tolist() == reference_prototype()


def test_prototype_shape():
    h = np.asarray(coefficients.prototype()).astype(np.int64)
    assert h.max() == 131071
    assert h[255] == 131071 and h[256] == 131071
    assert np.array_equal(h, h[::-1])
    assert h.min() >= -(1 << 17)
    assert np.array_equal(coefficients.H, h)


def test_prototype_cutoff():
    h = np.asarray(coefficients.prototype(), dtype=np.float64)
    n = np.arange(512)
    dc = h.sum()
    edge = abs(np.sum(h * np.exp(-2j * np.pi * n / 64.0))) / dc
    assert abs(20 * math.log10(edge) + 6.02) < 0.1


# ----------------------------------------------------------------------------
# twiddles
# ----------------------------------------------------------------------------

def reference_table(count, turns_per_step):
    table_i, table_q = [], []
    for e in range(count):
        angle = -2.0 * math.pi * e * turns_per_step
        values = (131071.0 * math.cos(angle), 131071.0 * math.sin(angle))
        assert all(off_half(v) for v in values)
        table_i.append(half_up(values[0]))
        table_q.append(half_up(values[1]))
    return table_i, table_q


def test_pretwiddle_table():
    t_i, t_q = coefficients.pretwiddle()
    ref_i, ref_q = reference_table(32, 1.0 / 128.0)
    assert np.asarray(t_i).tolist() == ref_i
    assert np.asarray(t_q).tolist() == ref_q
    assert (t_i[0], t_q[0]) == (131071, 0)


def test_fft_twiddle_table():
    w_i, w_q = coefficients.fft_twiddle()
    ref_i, ref_q = reference_table(16, 1.0 / 32.0)
    assert np.asarray(w_i).tolist() == ref_i
    assert np.asarray(w_q).tolist() == ref_q
    assert (w_i[0], w_q[0]) == (131071, 0)
    assert (w_i[8], w_q[8]) == (0, -131071)


def test_tables_fit_18_bits():
    for table in (coefficients.prototype(),) + tuple(coefficients.pretwiddle()) + tuple(coefficients.fft_twiddle()):
        values = np.asarray(table)
        assert values.min() >= -(1 << 17) and values.max() < 1 << 17
