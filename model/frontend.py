# ============================================================================
# frontend.py   synthetic analog front end of one band
# ============================================================================

import numpy as np

from . import comb
from .coefficients import round_half_up
from .fixed import sat

FRAME = 32
NYQUIST = 0.5
CHANNEL = 1.0 / FRAME
COMMON_DELAY = 48.0
GAIN = 0.5
DISPERSION = 64.0
RIPPLE_DB = 0.5
NOISE_RMS = 1.0
TERMS = 3

# shape parameters, edge width in cycles per sample, step figures in channel rates
EDGE_WIDTH = (0.015, 0.025)
EDGE_ROLL_OFF_DB = 6.0
RIPPLE_CYCLES = 9
STEP_BINS = (4, 5, 7, 9, 11, 12, 15, 16, 19, 20, 22, 24, 26, 27)
STEP_OFFSET = 0.25
STEP_WIDTH = 0.02


def cosine_series(f, amplitude, phase):
    q = np.arange(1, TERMS + 1)[:, None]
    return np.sum(amplitude[:, None] * np.cos(2 * np.pi * q * f[None, :] / NYQUIST + phase[:, None]), axis=0)


def log_cosh(x):
    return np.logaddexp(x, -x) - np.log(2.0)


# ----------------------------------------------------------------------------
# group-delay shapes
# ----------------------------------------------------------------------------

class Shape:
    """Group-delay variation of arbitrary scale, its integral from 0 and a gain in dB."""

    def gain_db(self, f):
        return np.zeros_like(f)


class Cosine(Shape):
    def __init__(self, rng):
        self.amplitude = rng.uniform(0.3, 1.0, TERMS) / np.arange(1, TERMS + 1)
        self.phase = rng.uniform(0, 2 * np.pi, TERMS)

    def delay(self, f):
        return cosine_series(f, self.amplitude, self.phase)

    def integral(self, f):
        q = np.arange(1, TERMS + 1)[:, None]
        arg = 2 * np.pi * q * f[None, :] / NYQUIST + self.phase[:, None]
        start = np.sin(self.phase)[:, None]
        return np.sum(self.amplitude[:, None] * (np.sin(arg) - start) * NYQUIST / (2 * np.pi * q), axis=0)


class Slope(Shape):
    def __init__(self, rng):
        self.sign = float(rng.choice((-1.0, 1.0)))

    def delay(self, f):
        return self.sign * f

    def integral(self, f):
        return self.sign * f * f / 2


class Edge(Shape):
    """Lorentzian delay peak at the top of the band, with the gain rolling off under it."""

    def __init__(self, rng):
        self.width = rng.uniform(*EDGE_WIDTH)

    def delay(self, f):
        return 1.0 / (1.0 + ((f - NYQUIST) / self.width) ** 2)

    def integral(self, f):
        return self.width * (np.arctan((f - NYQUIST) / self.width) + np.arctan(NYQUIST / self.width))

    def gain_db(self, f):
        return -EDGE_ROLL_OFF_DB * self.delay(f)


class Ripple(Shape):
    def __init__(self, rng):
        self.phase = rng.uniform(0, 2 * np.pi)
        self.rate = 2 * np.pi * RIPPLE_CYCLES / NYQUIST

    def delay(self, f):
        return np.cos(self.rate * f + self.phase)

    def integral(self, f):
        return (np.sin(self.rate * f + self.phase) - np.sin(self.phase)) / self.rate


class Step(Shape):
    """Smoothed step inside the passband of one bin that carries a lane at L = 24 and 26."""

    def __init__(self, rng):
        self.bin = int(rng.choice(STEP_BINS))
        self.offset = rng.uniform(-STEP_OFFSET, STEP_OFFSET)
        self.sign = float(rng.choice((-1.0, 1.0)))
        self.centre = (self.bin + 0.5) / 64.0 + self.offset * CHANNEL
        self.width = STEP_WIDTH * CHANNEL

    def place(self, offset):
        if not -STEP_OFFSET <= offset <= STEP_OFFSET:
            raise ValueError("step offset %r outside +-%g of the channel rate" % (offset, STEP_OFFSET))
        self.offset = offset
        self.centre = (self.bin + 0.5) / 64.0 + offset * CHANNEL

    def delay(self, f):
        return self.sign * 0.5 * (1.0 + np.tanh((f - self.centre) / self.width))

    def integral(self, f):
        bend = log_cosh((f - self.centre) / self.width) - log_cosh(-self.centre / self.width)
        return self.sign * 0.5 * (f + self.width * bend)


SHAPES = {"cosine": Cosine, "slope": Slope, "edge": Edge, "ripple": Ripple, "step": Step}


# ----------------------------------------------------------------------------
# front end
# ----------------------------------------------------------------------------

class FrontEnd:
    """Dispersive front end of one band, sampled by its 14-bit ADC.

    Group delay in samples is COMMON_DELAY plus a zero-mean variation of the
    given peak-to-peak size over 0 to 50 MHz, of the named shape, drawn per
    band and seed. The gain is 6 dB down because dispersion undoes the comb's
    low crest factor and would clip the ADC.
    """

    def __init__(self, band, seed, dispersion=DISPERSION, common=COMMON_DELAY,
                 ripple_db=RIPPLE_DB, noise_rms=NOISE_RMS, shape="cosine", step_offset=None):
        if shape not in SHAPES:
            raise ValueError("unknown front-end shape %r" % shape)
        if step_offset is not None and shape != "step":
            raise ValueError("a step offset needs the step shape")
        self.band = band
        self.seed = seed
        self.common = common
        self.noise_rms = noise_rms
        self.shape_name = shape
        rng = np.random.default_rng([seed, band, 0x6664])

        # dispersion
        self.shape = SHAPES[shape](rng)
        if step_offset is not None:
            # placed after the draws, so the gain ripple of the seed is kept
            self.shape.place(step_offset)
        grid = np.linspace(0, NYQUIST, 4097)
        variation = self.shape.delay(grid)
        self.delay_scale = dispersion / np.ptp(variation) if dispersion > 0 else 0.0
        self.delay_mean = np.mean(variation)

        # gain ripple
        self.gain_amplitude = rng.uniform(-1, 1, TERMS)
        self.gain_phase = rng.uniform(0, 2 * np.pi, TERMS)
        ripple = cosine_series(grid, self.gain_amplitude, self.gain_phase)
        self.gain_scale = (ripple_db / 20) / max(np.max(np.abs(ripple)), 1e-12)

    def group_delay(self, f):
        """Group delay in samples at f cycles per sample."""
        f = np.atleast_1d(np.asarray(f, dtype=np.float64))
        return self.common + self.delay_scale * (self.shape.delay(f) - self.delay_mean)

    def phase(self, f):
        """Phase in turns, minus the integral of the group delay from 0 to f."""
        f = np.atleast_1d(np.asarray(f, dtype=np.float64))
        integral = self.shape.integral(f)
        delay_integral = self.common * f + self.delay_scale * (integral - self.delay_mean * f)
        return -delay_integral

    def gain(self, f):
        f = np.atleast_1d(np.asarray(f, dtype=np.float64))
        ripple = cosine_series(f, self.gain_amplitude, self.gain_phase)
        return GAIN * 10.0 ** (self.gain_scale * ripple + self.shape.gain_db(f) / 20)

    def response(self, f):
        return self.gain(f) * np.exp(2j * np.pi * self.phase(f))

    def apply_period(self, x):
        """Front-end output for one period of a periodic input (float)."""
        x = np.asarray(x, dtype=np.float64)
        f = np.arange(x.size // 2 + 1) / x.size
        return np.fft.irfft(np.fft.rfft(x) * self.response(f), x.size)


class AdcStream:
    """14-bit ADC words of one band for a periodic front-end input.

    The noise of each period is drawn from its own generator, so any stretch of
    the stream can be produced alone and always gives the same words.
    """

    def __init__(self, front_end, period_input):
        self.front_end = front_end
        self.clean = front_end.apply_period(period_input)
        self.period = self.clean.size
        self._cache = {}

    def _period_words(self, index):
        if index not in self._cache:
            rng = np.random.default_rng([self.front_end.seed, self.front_end.band, index, 0x6164])
            noisy = self.clean + self.front_end.noise_rms * rng.standard_normal(self.period)
            if len(self._cache) > 4:
                self._cache.clear()
            self._cache[index] = sat(round_half_up(noisy), 14)
        return self._cache[index]

    def samples(self, start, count):
        """Words start .. start + count - 1 of the stream, zero before sample 0."""
        out = np.zeros(count, dtype=np.int64)
        position = max(start, 0)
        end = start + count
        while position < end:
            index, offset = divmod(position, self.period)
            take = min(self.period - offset, end - position)
            out[position - start:position - start + take] = self._period_words(index)[offset:offset + take]
            position += take
        return out


def dac_input(dac_words, signal=None):
    """Front-end input: the DAC comb plus an optional periodic signal."""
    x = np.asarray(dac_words, dtype=np.float64)
    if signal is not None:
        x = x + np.asarray(signal, dtype=np.float64)
    return x


def case_stimulus(case, adc_index, n, align, seed=1, dispersion=DISPERSION, offsets=None, shape="cosine"):
    """Noise-free front-end output of the training comb at pin samples n (float).

    The comb period starts at the alignment sample, as the play-out does.
    """
    P = case["P"]
    offsets = comb.default_offsets(P) if offsets is None else offsets
    front_end = FrontEnd(adc_index, seed, dispersion=dispersion, shape=shape)
    clean = front_end.apply_period(comb.dac_samples(offsets, P))
    return clean[np.mod(np.asarray(n) - align, clean.size)]
