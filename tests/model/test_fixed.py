# ============================================================================
# test_fixed.py   rnd, sat and wrap against their definitions
# ============================================================================

from fractions import Fraction
import math

import numpy as np
import pytest

from model.fixed import rnd, sat, wrap


# ----------------------------------------------------------------------------
# references
# ----------------------------------------------------------------------------

def round_half_up(a, s):
    return math.floor(Fraction(a, 1 << s) + Fraction(1, 2))


def clamp(a, w):
    return max(-(1 << (w - 1)), min((1 << (w - 1)) - 1, a))


def reduce_signed(a, w):
    r = a % (1 << w)
    return r - (1 << w) if r >= 1 << (w - 1) else r


# ----------------------------------------------------------------------------
# rnd
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("s", [1, 2, 3, 7, 14, 16, 17, 18])
def test_rnd_scalar(s):
    values = list(range(-5 << s, (5 << s) + 1, max(1, (1 << s) // 8)))
    values += [(k << s) + (1 << (s - 1)) for k in range(-4, 4)]
    for a in values:
        assert rnd(a, s) == round_half_up(a, s), (a, s)


def test_rnd_half_values():
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == 0
    assert rnd(-3, 1) == -1
    assert rnd(3, 1) == 2
    assert rnd(-6, 2) == -1
    assert rnd(-10, 2) == -2
    assert rnd(-(1 << 15), 16) == 0
    assert rnd(-(3 << 15), 16) == -1


def test_rnd_zero_shift():
    for a in (-7, -1, 0, 1, 123456789):
        assert rnd(a, 0) == a


def test_rnd_array():
    rng = np.random.default_rng(3)
    a = rng.integers(-(1 << 40), 1 << 40, 4000)
    a[:8] = [-3, -1, 1, 3, -(1 << 17), (1 << 17), -(3 << 16), 5 << 16]
    for s in (1, 3, 14, 17):
        got = rnd(a, s)
        assert all(int(g) == round_half_up(int(v), s) for g, v in zip(got, a))


# ----------------------------------------------------------------------------
# sat and wrap
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("w", [8, 18, 19])
def test_sat(w):
    top = 1 << (w - 1)
    values = [-3 * top, -top - 1, -top, -top + 1, -1, 0, 1, top - 2, top - 1, top, 5 * top]
    for a in values:
        assert sat(a, w) == clamp(a, w)
    got = sat(np.array(values, dtype=np.int64), w)
    assert got.tolist() == [clamp(a, w) for a in values]


@pytest.mark.parametrize("w", [8, 18, 20, 48])
def test_wrap(w):
    top = 1 << (w - 1)
    values = [-5 * top - 3, -2 * top, -top - 1, -top, -1, 0, top - 1, top, 2 * top - 1, 2 * top, 7 * top + 11]
    for a in values:
        assert wrap(a, w) == reduce_signed(a, w), (a, w)
    got = wrap(np.array(values, dtype=np.int64), w)
    assert got.tolist() == [reduce_signed(a, w) for a in values]
