# ============================================================================
# lanes.py   crossbar, Farrow, equalizer, requantizer and channel flags
# ============================================================================

import importlib
import os

import numpy as np

from .fixed import rnd, sat, wrap

SLOTS = 32
FLAG_SPAN = 32
DEFAULT_DELAY = 4
DEFAULT_FRACTION = 0
TAP_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "gen", "tap_table.mem")
FARROW_GAIN = 87381


# ----------------------------------------------------------------------------
# default coefficients
# ----------------------------------------------------------------------------

_DEFAULT_TAPS = None


def table_entry_zero(path=TAP_TABLE):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
            if len(words) == 4:
                break
    words = np.array(words, dtype=np.int64)
    return wrap(words >> 18, 18), wrap(words & 0x3FFFF, 18)


def default_taps():
    """Taps (I, Q) of the engine's tap table at f = 0 with zero phase."""
    global _DEFAULT_TAPS
    if _DEFAULT_TAPS is None:
        try:
            engine = importlib.import_module(__package__ + ".loop")
            taps = engine.default_taps()
        except ModuleNotFoundError as error:
            if error.name != __package__ + ".loop":
                raise
            # without the engine model, entry 0 of the generated table is the
            # same value, because a zero-phase rotation leaves it unchanged
            taps = table_entry_zero()
        _DEFAULT_TAPS = (np.asarray(taps[0], dtype=np.int64).reshape(4), np.asarray(taps[1], dtype=np.int64).reshape(4))
    return _DEFAULT_TAPS


# ----------------------------------------------------------------------------
# crossbar
# ----------------------------------------------------------------------------

def crossbar(bins_i, bins_q, lane_bin, lane_enable):
    """Lane samples x[lane, m] from bins (frames, 32); lane_bin, lane_enable are (frames, L)."""
    frames = np.arange(bins_i.shape[0])[:, None]
    x_i = np.where(lane_enable, bins_i[frames, lane_bin], 0)
    x_q = np.where(lane_enable, bins_q[frames, lane_bin], 0)
    return x_i.T.copy(), x_q.T.copy()


# ----------------------------------------------------------------------------
# Farrow resampler
# ----------------------------------------------------------------------------

def farrow_terms(s0, s1, s2, s3):
    q3 = sat(rnd(-s0 + 3 * s1 - 3 * s2 + s3, 3), 18)
    q2 = sat(rnd(3 * s0 - 6 * s1 + 3 * s2, 3), 18)
    q1 = sat(rnd(-2 * s0 - 3 * s1 + 6 * s2 - s3, 3), 18)
    q0 = sat(rnd(6 * s1, 3), 18)
    return q3, q2, q1, q0


def farrow_horner(q3, q2, q1, q0, f):
    h2 = sat(rnd(q3 * f, 16) + q2, 18)
    h1 = sat(rnd(h2 * f, 16) + q1, 18)
    h0 = sat(rnd(h1 * f, 16) + q0, 18)
    return sat(rnd(h0 * FARROW_GAIN, 16), 18)


def farrow(s0, s1, s2, s3, f):
    """One component: s0 = x(m - D) .. s3 = x(m - D - 3), f 16-bit unsigned fraction."""
    return farrow_horner(*farrow_terms(s0, s1, s2, s3), f)


def delay_taps(x, frames, delay):
    """History x(m - delay - j), j = 0..3, for m in frames; x is (lanes, N), delay is (lanes,)."""
    lanes = np.arange(x.shape[0])[:, None]
    out = []
    for j in range(4):
        index = frames[None, :] - delay[:, None] - j
        value = x[lanes, np.clip(index, 0, None)]
        out.append(np.where(index >= 0, value, 0))
    return out


def farrow_lanes(x_i, x_q, frames, delay, fraction):
    s_i = delay_taps(x_i, frames, delay)
    s_q = delay_taps(x_q, frames, delay)
    f = np.asarray(fraction, dtype=np.int64)[:, None]
    return farrow(*s_i, f), farrow(*s_q, f)


# ----------------------------------------------------------------------------
# group-delay equalizer
# ----------------------------------------------------------------------------

def equalizer(y_i, y_q, taps_i, taps_q):
    """y_i[j], y_q[j] = y(m - j) for j = 0..3; taps indexed [..., j]."""
    acc_i = 0
    acc_q = 0
    for j in range(4):
        g_i = taps_i[..., j]
        g_q = taps_q[..., j]
        acc_i = acc_i + g_i * y_i[j] - g_q * y_q[j]
        acc_q = acc_q + g_i * y_q[j] + g_q * y_i[j]
    return sat(rnd(acc_i, 16), 18), sat(rnd(acc_q, 16), 18)


def equalizer_lanes(y_i, y_q, frames, taps_i, taps_q):
    zero = np.zeros(y_i.shape[0], dtype=np.int64)
    hist_i = delay_taps(y_i, frames, zero)
    hist_q = delay_taps(y_q, frames, zero)
    return equalizer(hist_i, hist_q, np.asarray(taps_i)[:, None, :], np.asarray(taps_q)[:, None, :])


# ----------------------------------------------------------------------------
# requantizer
# ----------------------------------------------------------------------------

def requantize(e, shift):
    """Returns sat(rnd(e, s), 8) and a bool array marking saturated components."""
    shift = np.asarray(shift, dtype=np.int64)
    half = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    rounded = np.right_shift(e + half, shift)
    out = sat(rounded, 8)
    return out, out != rounded


# ----------------------------------------------------------------------------
# channel flags
# ----------------------------------------------------------------------------

def recent_bad(band_bad, span=FLAG_SPAN):
    """True for frame m if any frame in [m - span + 1, m] is bad; frames before 0 count as bad."""
    bad = np.asarray(band_bad, dtype=np.int64)
    count = np.concatenate([[0], np.cumsum(bad)])
    m = np.arange(bad.size)
    low = m - span + 1
    window = count[m + 1] - count[np.clip(low, 0, None)]
    return (window > 0) | (low < 0)


def channel_invalid(band_recent_bad, disabled, untrained, untrained_invalid):
    """band_recent_bad (frames,), disabled and untrained (frames, L), untrained_invalid (frames,)."""
    return band_recent_bad[:, None] | disabled | (untrained & untrained_invalid[:, None])
