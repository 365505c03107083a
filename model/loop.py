# ============================================================================
# loop.py   comb correlator, update engine and tap table
# ============================================================================

import os
import sys

import numpy as np

from .coefficients import round_half_up
from .comb import TONES, bin_centre, comb_registers_offsets, default_offsets, tone_index
from .fixed import rnd, sat, wrap

FULL = 131071
TABLE_ENTRIES = 256
EQ_TAPS = 4
EQ_DELAY = 1.5
FIT_BAND = 0.2
FIT_POINTS = 161
CORDIC_STEPS = 20
DEFAULT_DELTA = 4 << 16
DELTA_MAX = (8 << 16) - 1
FILTERBANK_DELAY = 224.5 / 32
FRONT_END_NOMINAL = 1.5

ENGINE_CONTROL = 0x1000
TARGET_DELAY = 0x1001
TONE_OFFSET = 0x1004
FIT_WEIGHT = 0x1008
CENTER_WEIGHT = 0x100C
WINDOWS = 0x1010

TABLE_PATH = os.path.join(os.path.dirname(__file__), "..", "rtl", "gen", "tap_table.mem")


# ----------------------------------------------------------------------------
# sine table
# ----------------------------------------------------------------------------

SINE = round_half_up(FULL * np.sin(2 * np.pi * np.arange(2048) / 8192.0))


def sin13(p):
    p = np.asarray(p, dtype=np.int64) & 8191
    quadrant = p >> 11
    r = p & 2047
    rising = SINE[r]
    falling = np.where(r == 0, FULL, SINE[(2048 - r) & 2047])
    value = np.where(quadrant % 2 == 0, rising, falling)
    return np.where(quadrant >= 2, -value, value)


def cos13(p):
    return sin13(np.asarray(p, dtype=np.int64) + 2048)


# ----------------------------------------------------------------------------
# correlator
# ----------------------------------------------------------------------------

def phase_index(offset, P):
    j = np.arange(1 << P, dtype=np.int64)
    return ((offset * j) & ((1 << P) - 1)) << (13 - P)


def correlate(e_i, e_q, offsets, P):
    """Accumulators A, B of shape (lanes, 4) for lane rows e_i, e_q over one window."""
    e_i = np.atleast_2d(np.asarray(e_i, dtype=np.int64))
    e_q = np.atleast_2d(np.asarray(e_q, dtype=np.int64))
    a = np.zeros((e_i.shape[0], TONES), dtype=np.int64)
    b = np.zeros((e_i.shape[0], TONES), dtype=np.int64)
    for t in range(TONES):
        p = phase_index(offsets[t], P)
        c = cos13(p)
        s = sin13(p)
        a[:, t] = wrap((e_i * c + e_q * s).sum(axis=1), 48)
        b[:, t] = wrap((e_q * c - e_i * s).sum(axis=1), 48)
    return a, b


# ----------------------------------------------------------------------------
# CORDIC vectoring
# ----------------------------------------------------------------------------

ALPHA = [int(round_half_up((1 << 20) * np.arctan(2.0 ** -i) / (2 * np.pi))) for i in range(CORDIC_STEPS)]


def cordic_phase(a, b):
    """Phase of A + jB in turns x 2**20, elementwise."""
    x0 = np.asarray(a, dtype=np.int64) >> 16
    y0 = np.asarray(b, dtype=np.int64) >> 16

    left = x0 < 0
    x = np.where(left, -x0, x0)
    y = np.where(left, -y0, y0)
    z = np.where(left, 1 << 19, 0).astype(np.int64)

    for i in range(CORDIC_STEPS):
        down = y < 0
        x_shift = x >> i
        y_shift = y >> i
        x, y, z = (np.where(down, x - y_shift, x + y_shift),
                   np.where(down, y + x_shift, y - x_shift),
                   np.where(down, z - ALPHA[i], z + ALPHA[i]))
    return wrap(z, 20)


# ----------------------------------------------------------------------------
# residual, fit and loop filter
# ----------------------------------------------------------------------------

def reference_phase(k, offsets, target_delay, P):
    """rho_t of bin k, turns x 2**20."""
    rho = []
    for t in range(TONES):
        i = tone_index(k, t)
        n = bin_centre(k, P) + offsets[t]
        rho.append(wrap(4096 * i * i - rnd(n * target_delay, P - 4), 20))
    return np.array(rho, dtype=np.int64)


def unwrap_residual(p):
    p = np.asarray(p, dtype=np.int64)
    q = np.empty_like(p)
    q[..., 0] = p[..., 0]
    for t in range(1, TONES):
        q[..., t] = q[..., t - 1] + wrap(p[..., t] - p[..., t - 1], 20)
    return q


def fit(q, fit_weight, center_weight):
    """Delay error E (frames x 2**16) and phase error Phi (turns x 2**20)."""
    q = np.asarray(q, dtype=np.int64)
    delay_error = rnd((q * np.asarray(fit_weight, dtype=np.int64)).sum(axis=-1), 19)
    phase_error = wrap(rnd((q * np.asarray(center_weight, dtype=np.int64)).sum(axis=-1), 17), 20)
    return delay_error, phase_error


def loop_filter(delta, psi, delay_error, phase_error, gain_shift, phase_loop):
    delta = np.clip(np.asarray(delta, dtype=np.int64) - (np.asarray(delay_error, dtype=np.int64) >> gain_shift),
                    0, DELTA_MAX)
    if phase_loop:
        psi = wrap(np.asarray(psi, dtype=np.int64) + (np.asarray(phase_error, dtype=np.int64) >> gain_shift), 20)
    return delta, np.asarray(psi, dtype=np.int64)


# ----------------------------------------------------------------------------
# tap table
# ----------------------------------------------------------------------------

def lagrange(mu):
    """Cubic Lagrange weights of s0..s3 for a delay of 1 + mu samples."""
    delay = 1.0 + mu
    weights = []
    for j in range(4):
        value = 1.0
        for i in range(4):
            if i != j:
                value *= (delay - i) / (j - i)
        weights.append(value)
    return np.array(weights)


def fit_taps(mu):
    w = np.linspace(-FIT_BAND, FIT_BAND, FIT_POINTS) * 2 * np.pi
    delays = np.exp(-1j * np.outer(w, np.arange(EQ_TAPS)))
    farrow = delays @ lagrange(mu)
    basis = farrow[:, None] * delays
    target = np.exp(-1j * w * (1.0 + mu + EQ_DELAY))
    stacked = np.vstack([basis.real, basis.imag])
    goal = np.concatenate([target.real, target.imag])
    taps, *_ = np.linalg.lstsq(stacked, goal, rcond=None)
    return taps


def generate_table():
    """Tap table (256, 4) of real taps in 2**-16 units, fitted at interval centres."""
    table = np.empty((TABLE_ENTRIES, EQ_TAPS), dtype=np.int64)
    for j in range(TABLE_ENTRIES):
        table[j] = round_half_up(65536 * fit_taps((j + 0.5) / TABLE_ENTRIES))
    return table


def write_table(path, table):
    with open(path, "w") as handle:
        handle.write("// equalizer tap table, generated by model/loop.py, do not edit\n")
        for entry in table:
            for tap in entry:
                handle.write("%09x\n" % ((int(tap) & 0x3FFFF) << 18))


def read_table(path=TABLE_PATH):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    if len(words) != TABLE_ENTRIES * EQ_TAPS:
        raise ValueError("%s: %d words, expected %d" % (path, len(words), TABLE_ENTRIES * EQ_TAPS))
    words = np.array(words, dtype=np.int64)
    table_i = wrap(words >> 18, 18).reshape(TABLE_ENTRIES, EQ_TAPS)
    table_q = wrap(words & 0x3FFFF, 18).reshape(TABLE_ENTRIES, EQ_TAPS)
    return table_i, table_q


_TABLE = None


def tap_table():
    global _TABLE
    if _TABLE is None:
        _TABLE = read_table()
    return _TABLE


def compute_taps(delta, psi):
    """Equalizer taps (I, Q) of shape (..., 4) for loop state delta, psi."""
    table_i, table_q = tap_table()
    entry = (np.asarray(delta, dtype=np.int64) & 0xFFFF) >> 8
    g_i = table_i[entry]
    g_q = table_q[entry]
    r = rnd(np.asarray(psi, dtype=np.int64), 7) & 8191
    c = cos13(r)[..., None]
    s = sin13(r)[..., None]
    return sat(rnd(g_i * c + g_q * s, 17), 18), sat(rnd(g_q * c - g_i * s, 17), 18)


def default_taps():
    return compute_taps(DEFAULT_DELTA, 0)


# ----------------------------------------------------------------------------
# host registers
# ----------------------------------------------------------------------------

def fit_weights(offsets, P):
    o = np.asarray(offsets, dtype=np.float64)
    centred = o - o.mean()
    spread = np.sum(centred ** 2)
    slope = round_half_up(-(2.0 ** (P + 15)) * centred / spread)
    centre = round_half_up((2.0 ** 17) * (0.25 - o.mean() * centred / spread))
    return [int(v) for v in slope], [int(v) for v in centre]


def default_target_delay():
    return int(round_half_up(65536 * (FRONT_END_NOMINAL + FILTERBANK_DELAY + 1 + 4 + EQ_DELAY)))


def default_registers(L, P):
    """Comb-domain register values that the host programs, address -> value."""
    offsets = default_offsets(P)
    slope, centre = fit_weights(offsets, P)
    registers = {ENGINE_CONTROL: 0x101, TARGET_DELAY: default_target_delay()}
    for t in range(TONES):
        registers[TONE_OFFSET + t] = offsets[t] & 0x3FFF
        registers[FIT_WEIGHT + t] = slope[t] & 0x3FFFF
        registers[CENTER_WEIGHT + t] = centre[t] & 0x3FFFF
    return registers


# ----------------------------------------------------------------------------
# update engine
# ----------------------------------------------------------------------------

class UpdateLoop:

    def __init__(self, L, P, comb_registers):
        self.L = L
        self.P = P
        self.channels = 2 * L
        self.registers = dict(default_registers(L, P))
        self.registers.update(comb_registers)
        self.delta = np.full(self.channels, DEFAULT_DELTA, dtype=np.int64)
        self.psi = np.zeros(self.channels, dtype=np.int64)
        self.pending = None
        self.windows_completed = 0
        self.windows_discarded = 0
        self.last = {}

    def write_register(self, address, value):
        self.registers[address] = value

    def read_register(self, address):
        if address == WINDOWS:
            return (self.windows_completed & 0xFFFF) | ((self.windows_discarded & 0xFFFF) << 16)
        return self.registers.get(address, 0)

    def settings(self):
        control = self.registers[ENGINE_CONTROL]
        offsets = comb_registers_offsets(self.registers)
        slope = [int(wrap(self.registers[FIT_WEIGHT + t], 18)) for t in range(TONES)]
        centre = [int(wrap(self.registers[CENTER_WEIGHT + t], 18)) for t in range(TONES)]
        target = self.registers[TARGET_DELAY] & 0xFFFFFF
        return control & 7, bool(control & 0x100), offsets, slope, centre, target

    def subset(self, w):
        return list(range(w % 3, self.channels, 3))

    def measure(self, e_i, e_q, bins):
        """Residual phases p_t (lanes, 4) of subset rows e_i, e_q with their bins."""
        _, _, offsets, _, _, target = self.settings()
        a, b = correlate(e_i, e_q, offsets, self.P)
        phase = cordic_phase(a, b)
        reference = np.array([reference_phase(int(k), offsets, target, self.P) for k in bins])
        return wrap(phase - reference, 20)

    def end_of_window(self, w, eq_i, eq_q, state):
        if "bin" not in state:
            raise KeyError("state needs 'bin', the active crossbar bin of every channel")
        gain_shift, phase_loop, offsets, slope, centre, target = self.settings()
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
        q = unwrap_residual(residual)
        delay_error, phase_error = fit(q, slope, centre)

        old_delta = np.where(untrained[rows], DEFAULT_DELTA, self.delta[rows])
        old_psi = np.where(untrained[rows], 0, self.psi[rows])
        delta, psi = loop_filter(old_delta, old_psi, delay_error, phase_error, gain_shift, phase_loop)
        taps_i, taps_q = compute_taps(delta, psi)

        writes = []
        mask = [0, 0]
        for n, c in enumerate(channels):
            band, slot = divmod(c, self.L)
            writes.append((band, slot, 0, int(delta[n])))
            for u in range(EQ_TAPS):
                data = ((int(taps_i[n, u]) & 0x3FFFF) << 18) | (int(taps_q[n, u]) & 0x3FFFF)
                writes.append((band, slot, 1 + u, data))
            mask[band] |= 1 << slot

        frame = (w + 1) * (1 << self.P) + (1 << (self.P - 2))
        apply = {"frame": frame, "mask": mask}
        self.pending = {"apply": apply, "channels": rows, "delta": delta, "psi": psi}
        self.last = {"window": w, "channels": rows, "residual": residual, "delay_error": delay_error,
                     "phase_error": phase_error, "delta": delta, "psi": psi}
        return writes, apply

    def commit(self, apply, applied):
        """Commit the pending state of the lanes that flipped at the apply frame.

        apply carries the frame and the mask that reached the lanes, which may
        be smaller than the one issued when a band or a lane was cancelled alone.
        applied is False when the whole apply was cancelled.
        """
        pending = self.pending
        self.pending = None
        if not applied or apply is None or pending is None or apply["frame"] != pending["apply"]["frame"]:
            return
        issued = pending["apply"]["mask"]
        flipped = [int(apply["mask"][band]) & issued[band] for band in range(2)]
        for n, c in enumerate(pending["channels"]):
            band, slot = divmod(int(c), self.L)
            if flipped[band] >> slot & 1:
                self.delta[c] = pending["delta"][n]
                self.psi[c] = pending["psi"][n]

    def discard_window(self, w):
        self.windows_discarded += 1


def main(argv):
    path = argv[1] if len(argv) > 1 else TABLE_PATH
    table = generate_table()
    if np.abs(table).max() > 65536:
        raise SystemExit("tap table component beyond 65536, the zero-phase rotation would not be exact")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    write_table(path, table)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
