# ============================================================================
# inchannel.py   32-tone comb loop and 12-tap in-channel equalizer
# ============================================================================

import numpy as np

from . import loop
from .coefficients import round_half_up
from .fixed import rnd, sat, wrap

TONES = 32
TAPS = 12
FOLD = 64
PERIOD = 4096
PEAK = 7372
SAMPLE_BITS = 17
TAP_BITS = 17
ACCUMULATOR_BITS = 25
FFT_BITS = 26
SHAPE_BITS = 20
DELAY_MAX = 7
DEFAULT_DELTA = loop.DEFAULT_DELTA
DELTA_MAX = loop.DELTA_MAX
EQ_DELAY = 5
EQ_DELAY_ADDED = 3.5
RAMP_SUM = 10912
RAMP_RECIPROCAL = 24600
SOLVE_POINTS = 60
SOLVE_FIRST_TONE = 14
OUTER_WEIGHT = 0.03
SOLVE_SCALE = 18
SOLVE_BITS = 18
RESPONSE_SHIFT = 6
CORDIC_SHIFT = 6
TURN_STEP = 804
PROTOTYPE_FRAMES = 16
HISTORY_FRAMES = 1 + DELAY_MAX + TAPS - 1
FLAG_SPAN = PROTOTYPE_FRAMES + HISTORY_FRAMES
COMB_PERIODS = (12, 13)


def check_period(P):
    if P not in COMB_PERIODS:
        raise ValueError("comb period P = %r, the in-channel loop needs 12 or 13" % (P,))


def tone_offsets(P):
    """Offsets o_t = (2t - 31) * 2**(P-7) of the 32 tones of a bin, grid steps."""
    check_period(P)
    return [(2 * t - TONES + 1) << (P - 7) for t in range(TONES)]


def ramp():
    return np.arange(TONES, dtype=np.int64) * 2 - (TONES - 1)


def target_delay():
    """TARGET_DELAY of the in-channel loop, the release value plus the added equalizer delay."""
    return loop.default_target_delay() + int(round_half_up(65536 * EQ_DELAY_ADDED))


def registers(L, P):
    values = loop.default_registers(L, P)
    values[loop.TARGET_DELAY] = target_delay()
    return values


# ----------------------------------------------------------------------------
# comb image
# ----------------------------------------------------------------------------

_PATTERN = None


def comb_pattern():
    """The 4096 DAC words that the comb repeats, tones i = 0..1023 at (2i + 1) / 4096 cycles per sample."""
    global _PATTERN
    if _PATTERN is not None:
        return _PATTERN
    s = np.arange(PERIOD, dtype=np.int64)
    u = np.zeros(PERIOD, dtype=np.int64)
    for i in range(TONES * 32):
        index = ((2 * i + 1) * s + 2 * i * i) % PERIOD
        u += loop.cos13(2 * index)
    peak = int(np.abs(u).max())
    _PATTERN = (2 * PEAK * u + peak) // (2 * peak)
    return _PATTERN


def comb_samples(P):
    """The comb period x(s), s = 0 .. 32 * 2**P - 1."""
    check_period(P)
    return np.tile(comb_pattern(), (32 << P) // PERIOD)


# ----------------------------------------------------------------------------
# lane path
# ----------------------------------------------------------------------------

def narrow(x):
    return sat(rnd(np.asarray(x, dtype=np.int64), 1), SAMPLE_BITS)


def complex_product(h_i, h_q, g_i, g_q):
    """(h_i + j h_q)(g_i + j g_q) with three multipliers and 18-bit operands."""
    k1 = g_i * (h_i + h_q)
    k2 = h_i * (g_q - g_i)
    k3 = h_q * (g_i + g_q)
    return k1 - k3, k1 + k2


def lane_path(x_i, x_q, delay, taps_i, taps_q):
    """Equalizer outputs e(m) of lanes x (lanes, frames), with D and the taps given per lane or per frame.

    delay is (lanes,) or (lanes, frames), the taps (lanes, 12) or (lanes, frames, 12).
    The whole-frame delay is applied where the equalizer reads its history,
    e(m) = sum over u of g_u(m) h(m - 1 - D(m) - u), so D and the taps of one
    bank act on the same samples.
    """
    h_i = narrow(x_i)
    h_q = narrow(x_q)
    lanes, frames = h_i.shape
    m = np.arange(frames)[None, :]
    delay = np.broadcast_to(np.asarray(delay, dtype=np.int64).reshape(lanes, -1), (lanes, frames))
    taps_i = np.asarray(taps_i, dtype=np.int64)
    taps_q = np.asarray(taps_q, dtype=np.int64)
    if taps_i.ndim == 2:
        taps_i = taps_i[:, None, :]
        taps_q = taps_q[:, None, :]
    rows = np.arange(lanes)[:, None]
    acc_i = np.zeros((lanes, frames), dtype=np.int64)
    acc_q = np.zeros((lanes, frames), dtype=np.int64)
    for u in range(TAPS):
        index = m - 1 - delay - u
        valid = index >= 0
        s_i = np.where(valid, h_i[rows, np.clip(index, 0, None)], 0)
        s_q = np.where(valid, h_q[rows, np.clip(index, 0, None)], 0)
        p_i, p_q = complex_product(s_i, s_q, taps_i[..., u], taps_q[..., u])
        acc_i += p_i
        acc_q += p_q
    return sat(rnd(acc_i, 14), 18), sat(rnd(acc_q, 14), 18)


# ----------------------------------------------------------------------------
# folded correlator
# ----------------------------------------------------------------------------

def fold_accumulators(e_i, e_q):
    """The 64 accumulators (lanes, 64) of one window, frame j rotated by 31 j / 128 turns."""
    e_i = np.atleast_2d(np.asarray(e_i, dtype=np.int64))
    e_q = np.atleast_2d(np.asarray(e_q, dtype=np.int64))
    lanes, frames = e_i.shape
    j = np.arange(frames, dtype=np.int64)
    p = ((31 * j) % 128) << 6
    c = loop.cos13(p)
    s = loop.sin13(p)
    r_i = sat(rnd(e_i * c - e_q * s, 17), 18)
    r_q = sat(rnd(e_q * c + e_i * s, 17), 18)
    a_i = r_i.reshape(lanes, frames // FOLD, FOLD).sum(axis=1)
    a_q = r_q.reshape(lanes, frames // FOLD, FOLD).sum(axis=1)
    return a_i, a_q


TWIDDLE_I = round_half_up(131071 * np.cos(-2 * np.pi * np.arange(32) / 64.0))
TWIDDLE_Q = round_half_up(131071 * np.sin(-2 * np.pi * np.arange(32) / 64.0))
BITREV6 = np.array([int(format(i, "06b")[::-1], 2) for i in range(64)])


def fft_butterfly(a_i, a_q, b_i, b_q, e):
    top_i = sat(rnd(a_i + b_i, 1), FFT_BITS)
    top_q = sat(rnd(a_q + b_q, 1), FFT_BITS)
    d_i = a_i - b_i
    d_q = a_q - b_q
    if e == 0:
        return top_i, top_q, sat(rnd(d_i, 1), FFT_BITS), sat(rnd(d_q, 1), FFT_BITS)
    if e == 16:
        return top_i, top_q, sat(rnd(d_q, 1), FFT_BITS), sat(-rnd(d_i, 1), FFT_BITS)
    w_i = int(TWIDDLE_I[e])
    w_q = int(TWIDDLE_Q[e])
    return (top_i, top_q, sat(rnd(d_i * w_i - d_q * w_q, 18), FFT_BITS),
            sat(rnd(d_i * w_q + d_q * w_i, 18), FFT_BITS))


def fft64(a_i, a_q):
    """Tone correlations X(t), t = 0..31, of the accumulators (lanes, 64), scaled by 1/64."""
    x_i = np.array(a_i, dtype=np.int64)
    x_q = np.array(a_q, dtype=np.int64)
    for stage in range(6):
        d = 32 >> stage
        out_i = x_i.copy()
        out_q = x_q.copy()
        for i in range(FOLD):
            if i % (2 * d) >= d:
                continue
            e = (i % d) << stage
            top_i, top_q, bottom_i, bottom_q = fft_butterfly(x_i[:, i], x_q[:, i], x_i[:, i + d], x_q[:, i + d], e)
            out_i[:, i], out_q[:, i], out_i[:, i + d], out_q[:, i + d] = top_i, top_q, bottom_i, bottom_q
        x_i, x_q = out_i, out_q
    natural_i = np.empty_like(x_i)
    natural_q = np.empty_like(x_q)
    natural_i[:, BITREV6] = x_i
    natural_q[:, BITREV6] = x_q
    return natural_i[:, :TONES], natural_q[:, :TONES]


def correlate(e_i, e_q):
    return fft64(*fold_accumulators(e_i, e_q))


# ----------------------------------------------------------------------------
# CORDIC, residual and line
# ----------------------------------------------------------------------------

def cordic(x0, y0):
    """Phase of x0 + j y0 in turns x 2**20, the vectoring CORDIC of the release engine."""
    x0 = np.asarray(x0, dtype=np.int64)
    y0 = np.asarray(y0, dtype=np.int64)
    left = x0 < 0
    x = np.where(left, -x0, x0)
    y = np.where(left, -y0, y0)
    z = np.where(left, 1 << 19, 0).astype(np.int64)
    for i in range(loop.CORDIC_STEPS):
        down = y < 0
        x_shift = x >> i
        y_shift = y >> i
        x, y, z = (np.where(down, x - y_shift, x + y_shift),
                   np.where(down, y + x_shift, y - x_shift),
                   np.where(down, z - loop.ALPHA[i], z + loop.ALPHA[i]))
    return wrap(z, 20)


def reference_phases(k, target, P):
    """rho_t of bin k, turns x 2**20."""
    t = np.arange(TONES, dtype=np.int64)
    i = TONES * int(k) + t
    n = ((2 * int(k) + 1) << (P - 2)) + ((2 * t - TONES + 1) << (P - 7))
    return wrap(512 * i * i - rnd(n * int(target), P - 4), 20)


def unwrap(p):
    p = np.asarray(p, dtype=np.int64)
    q = np.empty_like(p)
    q[..., 0] = p[..., 0]
    for t in range(1, p.shape[-1]):
        q[..., t] = q[..., t - 1] + wrap(p[..., t] - p[..., t - 1], 20)
    return q


def line(q):
    """Mean mu, slope sigma (x 2**14 per ramp step) and line values of unwrapped phases (..., 32)."""
    q = np.asarray(q, dtype=np.int64)
    x = ramp()
    mean = rnd(q.sum(axis=-1), 5)
    slope = rnd((q * x).sum(axis=-1) * RAMP_RECIPROCAL, 14)
    return mean, slope, mean[..., None] + rnd(x * slope[..., None], 14)


def split(q):
    """Delay error E (frames x 2**16), phase error Phi (turns x 2**20) and the shape q minus its line."""
    mean, slope, values = line(q)
    return rnd(-slope, 11), wrap(mean, 20), np.asarray(q, dtype=np.int64) - values


# ----------------------------------------------------------------------------
# tap solve
# ----------------------------------------------------------------------------

def solve_points():
    """Ramp positions x_p = 2p - 59 of the 60 solve points, at x_p / 128 of the channel rate."""
    return np.arange(SOLVE_POINTS, dtype=np.int64) * 2 - (SOLVE_POINTS - 1)


def pseudo_inverse():
    """Weighted least-squares solve (12, 60) in floating point, before rounding."""
    f = solve_points() / 128.0
    weight = np.where(np.abs(solve_points()) < TONES, 1.0, OUTER_WEIGHT)
    basis = np.exp(-2j * np.pi * np.outer(f, np.arange(TAPS)))
    return np.linalg.pinv(weight[:, None] * basis) * weight[None, :]


_SOLVE = None


def solve_table():
    """The fixed pseudo-inverse table, I and Q (12, 60) in units of 2**-18."""
    global _SOLVE
    if _SOLVE is None:
        table = pseudo_inverse() * (1 << SOLVE_SCALE)
        _SOLVE = (round_half_up(table.real), round_half_up(table.imag))
        limit = (1 << (SOLVE_BITS - 1)) - 1
        if max(np.abs(_SOLVE[0]).max(), np.abs(_SOLVE[1]).max()) > limit:
            raise ValueError("pseudo-inverse table beyond %d bits" % SOLVE_BITS)
    return _SOLVE


def line_phase(x, delta, psi):
    """Phase in turns x 2**20 that D, the fraction and psi ask for at ramp position x, before the sign."""
    fraction = (np.asarray(delta, dtype=np.int64) & 0xFFFF) + (EQ_DELAY << 16)
    return rnd(np.asarray(x, dtype=np.int64) * fraction[..., None], 3) + np.asarray(psi, dtype=np.int64)[..., None]


def goal(delta, psi, shape):
    """Goal response (lanes, 60) at the solve points, 18-bit I and Q from the sine table."""
    shape = np.asarray(shape, dtype=np.int64)
    source = np.clip(np.arange(SOLVE_POINTS) - SOLVE_FIRST_TONE, 0, TONES - 1)
    theta = wrap(-(line_phase(solve_points(), delta, psi) + shape[..., source]), 20)
    r = rnd(theta, 7)
    residue = (theta - (r << 7)) * TURN_STEP
    c = loop.cos13(r & 8191)
    s = loop.sin13(r & 8191)
    return sat(c - rnd(s * residue, 27), 18), sat(s + rnd(c * residue, 27), 18)


def solve_taps(delta, psi, shape):
    """Taps (lanes, 12) in units of 2**-15 for loop state delta, psi and the shape (lanes, 32)."""
    table_i, table_q = solve_table()
    goal_i, goal_q = goal(delta, psi, shape)
    acc_i = goal_i @ table_i.T - goal_q @ table_q.T
    acc_q = goal_q @ table_i.T + goal_i @ table_q.T
    shift = SOLVE_SCALE + 2
    return sat(rnd(acc_i, shift), TAP_BITS), sat(rnd(acc_q, shift), TAP_BITS)


def response(taps_i, taps_q):
    """Tap response H_t (lanes, 32) at the tones, 39-bit I and Q."""
    x = ramp()
    u = np.arange(TAPS, dtype=np.int64)
    p = ((x[:, None] * u[None, :]) % 128) << 6
    c = loop.cos13(p)
    s = loop.sin13(p)
    taps_i = np.asarray(taps_i, dtype=np.int64)
    taps_q = np.asarray(taps_q, dtype=np.int64)
    return taps_i @ c.T + taps_q @ s.T, taps_q @ c.T - taps_i @ s.T


def realized_shape(taps_i, taps_q, delta, psi):
    """Shape (lanes, 32) that the taps realize against D, the fraction and psi, less its line."""
    h_i, h_q = response(taps_i, taps_q)
    phase = cordic(h_i >> RESPONSE_SHIFT, h_q >> RESPONSE_SHIFT)
    realized = wrap(-(phase + line_phase(ramp(), delta, psi)), 20)
    _, _, shape = split(unwrap(realized))
    return sat(shape, SHAPE_BITS)


def default_taps():
    taps_i, taps_q = solve_taps(np.array([DEFAULT_DELTA]), np.array([0]), np.zeros((1, TONES), dtype=np.int64))
    return taps_i[0], taps_q[0]


# ----------------------------------------------------------------------------
# update engine
# ----------------------------------------------------------------------------

class InChannelLoop(loop.UpdateLoop):
    """The update engine with 32 tones per bin, a shape state per lane and the tap solve."""

    def __init__(self, L, P, comb_registers):
        check_period(P)
        super().__init__(L, P, comb_registers)
        self.shape = np.zeros((self.channels, TONES), dtype=np.int64)

    def measure(self, e_i, e_q, bins):
        target = self.registers[loop.TARGET_DELAY] & 0xFFFFFF
        x_i, x_q = correlate(e_i, e_q)
        phase = cordic(x_i << CORDIC_SHIFT, x_q << CORDIC_SHIFT)
        reference = np.array([reference_phases(k, target, self.P) for k in bins])
        return wrap(phase - reference, 20)

    def end_of_window(self, w, eq_i, eq_q, state):
        control = self.registers[loop.ENGINE_CONTROL]
        gain_shift, phase_loop = control & 7, bool(control & 0x100)
        enabled = np.asarray(state.get("enabled", np.ones(self.channels, dtype=bool)), dtype=bool)
        untrained = np.asarray(state.get("untrained", np.zeros(self.channels, dtype=bool)), dtype=bool)
        channels = [c for c in self.subset(w) if enabled[c]]
        self.windows_completed += 1
        self.pending = None
        if not channels:
            return [], None

        rows = np.array(channels)
        bins = np.asarray(state["bin"])[rows]
        residual = self.measure(np.asarray(eq_i)[rows], np.asarray(eq_q)[rows], bins)
        delay_error, phase_error, measured = split(unwrap(residual))
        old_delta = np.where(untrained[rows], DEFAULT_DELTA, self.delta[rows])
        old_psi = np.where(untrained[rows], 0, self.psi[rows])
        delta, psi = loop.loop_filter(old_delta, old_psi, delay_error, phase_error, gain_shift, phase_loop)

        old_shape = np.where(untrained[rows, None], 0, self.shape[rows])
        wanted = sat(old_shape + (measured >> gain_shift), SHAPE_BITS)
        taps_i, taps_q = solve_taps(delta, psi, wanted)
        shape = realized_shape(taps_i, taps_q, delta, psi)

        writes = []
        mask = [0, 0]
        for n, c in enumerate(channels):
            band, slot = divmod(c, self.L)
            writes.append((band, slot, 0, int(delta[n])))
            for u in range(TAPS):
                data = ((int(taps_i[n, u]) & 0x1FFFF) << 17) | (int(taps_q[n, u]) & 0x1FFFF)
                writes.append((band, slot, 1 + u, data))
            mask[band] |= 1 << slot

        frame = (w + 1) * (1 << self.P) + (1 << (self.P - 2))
        apply = {"frame": frame, "mask": mask}
        self.pending = {"apply": apply, "channels": rows, "delta": delta, "psi": psi, "shape": shape}
        self.last = {"window": w, "channels": rows, "residual": residual, "delay_error": delay_error,
                     "phase_error": phase_error, "measured": measured, "delta": delta, "psi": psi,
                     "shape": shape}
        return writes, apply

    def commit(self, apply, applied):
        pending = self.pending
        super().commit(apply, applied)
        if not applied or apply is None or pending is None or apply["frame"] != pending["apply"]["frame"]:
            return
        for n, c in enumerate(pending["channels"]):
            band, slot = divmod(int(c), self.L)
            if (apply["mask"][band] & pending["apply"]["mask"][band]) >> slot & 1:
                self.shape[c] = pending["shape"][n]


def unpack_tap(data):
    return wrap(data >> 17, TAP_BITS), wrap(data & 0x1FFFF, TAP_BITS)
