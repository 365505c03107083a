# ============================================================================
# fixed.py   rounding, saturation and wrap operators
# ============================================================================

import numpy as np


def rnd(a, s):
    if s == 0:
        return a
    return (a + (1 << (s - 1))) >> s


def sat(a, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    if isinstance(a, np.ndarray):
        return np.clip(a, low, high)
    return min(max(a, low), high)


def wrap(a, w):
    half = 1 << (w - 1)
    return ((a + half) & ((1 << w) - 1)) - half


def neg(a, w):
    return sat(-a, w)

