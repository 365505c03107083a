# ============================================================================
# test_inchannel.py   in-channel loop against its floating-point form
# ============================================================================

import hashlib

import numpy as np
import pytest

from model import gdstudy, inchannel, loop
from model.filterbank import filterbank

P = 12


def wrapped(turns):
    return (np.asarray(turns) + 0.5) % 1.0 - 0.5


def random_taps(rng, lanes, frames=None):
    shape = (lanes, inchannel.TAPS) if frames is None else (lanes, frames, inchannel.TAPS)
    limit = 1 << (inchannel.TAP_BITS - 1)
    return rng.integers(-limit, limit, shape), rng.integers(-limit, limit, shape)


# ----------------------------------------------------------------------------
# comb image
# ----------------------------------------------------------------------------

def test_comb_image_against_floating_point_synthesis():
    words = inchannel.comb_samples(13)
    reference = gdstudy.training_comb(inchannel.tone_offsets(13), 13)
    assert words.size == 32 << 13 and np.abs(words).max() == inchannel.PEAK
    assert np.abs(words - reference).max() <= 1
    assert np.count_nonzero(words - reference) < 0.01 * words.size


def test_comb_image_repeats_every_128_frames():
    words = inchannel.comb_samples(12)
    assert np.array_equal(words, np.tile(words[:inchannel.PERIOD], words.size // inchannel.PERIOD))
    assert np.array_equal(words, inchannel.comb_samples(13)[:words.size])


@pytest.mark.parametrize("period", [8, 11, 14])
def test_comb_periods_below_12_are_refused(period):
    with pytest.raises(ValueError, match="12 or 13"):
        inchannel.tone_offsets(period)


# ----------------------------------------------------------------------------
# folded correlator and CORDIC
# ----------------------------------------------------------------------------

def tone_window(rng, amplitude, noise=3.0, period=P):
    frames = 1 << period
    offsets = np.array(inchannel.tone_offsets(period))
    j = np.arange(frames)
    phase = rng.uniform(0, 1, offsets.size)
    e = (amplitude[:, None] * np.exp(2j * np.pi * (np.outer(offsets, j) / frames + phase[:, None]))).sum(axis=0)
    e = e + rng.normal(0, noise, frames) + 1j * rng.normal(0, noise, frames)
    e_i = np.round(e.real).astype(np.int64)
    e_q = np.round(e.imag).astype(np.int64)
    direct = np.exp(-2j * np.pi * np.outer(offsets, j) / frames) @ (e_i + 1j * e_q)
    return e_i, e_q, direct


@pytest.mark.parametrize("period", [12, 13])
def test_folded_correlator_against_the_direct_correlation(period):
    rng = np.random.default_rng(period)
    amplitude = rng.uniform(100, 1000, inchannel.TONES)
    e_i, e_q, direct = tone_window(rng, amplitude, period=period)
    x_i, x_q = inchannel.correlate(e_i, e_q)
    got = (x_i[0] + 1j * x_q[0]) * 64 * 131071 / 2 ** 17
    # one LSB of FFT rounding against a tone of 2**(P-6) * amplitude, and the 131071 twiddle scale
    bound = 1.5 / (2 ** (period - 6) * amplitude) + 6e-5
    assert np.all(np.abs(np.abs(got / direct) - 1) < bound)
    assert np.all(np.abs(np.angle(got / direct)) < bound)
    shift = inchannel.CORDIC_SHIFT
    phase = inchannel.cordic(x_i << shift, x_q << shift)[0] / 2.0 ** 20
    assert np.all(np.abs(wrapped(phase - np.angle(direct) / (2 * np.pi))) < bound / (2 * np.pi) + 1e-5)


def test_accumulators_and_fft_never_saturate():
    # full-scale corners in every frame put every accumulator near 2**24
    rng = np.random.default_rng(9)
    frames = 1 << 13
    e_i = rng.choice([-(1 << 17), (1 << 17) - 1], (4, frames))
    e_q = rng.choice([-(1 << 17), (1 << 17) - 1], (4, frames))
    a_i, a_q = inchannel.fold_accumulators(e_i, e_q)
    assert max(np.abs(a_i).max(), np.abs(a_q).max()) < 1 << (inchannel.ACCUMULATOR_BITS - 1)
    corners_i = rng.choice([-(1 << 24), (1 << 24) - 1], (64, 64))
    corners_q = rng.choice([-(1 << 24), (1 << 24) - 1], (64, 64))
    x_i, x_q = inchannel.fft64(corners_i, corners_q)
    assert max(np.abs(x_i).max(), np.abs(x_q).max()) < 1 << (inchannel.FFT_BITS - 1)


def test_fft_against_a_floating_point_transform():
    rng = np.random.default_rng(11)
    a_i = rng.integers(-(1 << 24), 1 << 24, (8, 64))
    a_q = rng.integers(-(1 << 24), 1 << 24, (8, 64))
    x_i, x_q = inchannel.fft64(a_i, a_q)
    reference = np.fft.fft(a_i + 1j * a_q, axis=1)[:, :32] / 64
    # six roundings, and a gain of up to 1 - 2**-17 for each twiddle of 131071 on the stage values
    largest = np.abs(reference).max(axis=1, keepdims=True)
    assert np.all(np.abs(x_i + 1j * x_q - reference) < 8 + 2e-5 * largest)


@pytest.mark.parametrize("magnitude", [1 << 12, 1 << 18, 1 << 24, 1 << 30])
def test_cordic_against_the_angle(magnitude):
    rng = np.random.default_rng(magnitude)
    angle = rng.uniform(-np.pi, np.pi, 2000)
    x = np.round(magnitude * np.cos(angle)).astype(np.int64)
    y = np.round(magnitude * np.sin(angle)).astype(np.int64)
    got = inchannel.cordic(x, y) / 2.0 ** 20
    # the shifts truncate to about 4 / magnitude radians, and the 20 angle constants round to 2**-21 turn each
    assert np.abs(wrapped(got - np.arctan2(y, x) / (2 * np.pi))).max() < 4 / (2 * np.pi * magnitude) + 1e-5


# ----------------------------------------------------------------------------
# residual, line and shape
# ----------------------------------------------------------------------------

def test_reference_phases_match_the_study_engine():
    target = inchannel.target_delay()
    for k in (0, 13, 31):
        assert np.array_equal(inchannel.reference_phases(k, target, 13),
                              gdstudy.reference_phases(k, inchannel.tone_offsets(13), target, 13))


@pytest.mark.parametrize("delay, phase", [(0.0, 0.0), (0.37, 0.1), (-2.5, -0.4), (12.0, 0.3)])
def test_line_gives_delay_and_phase(delay, phase):
    frequency = inchannel.ramp() / 128.0
    turns = wrapped(phase - frequency * delay)
    residual = np.round(turns * 2 ** 20).astype(np.int64)
    error, centre, shape = inchannel.split(inchannel.unwrap(residual))
    assert error / 65536.0 == pytest.approx(delay, abs=2e-5)
    assert wrapped(centre / 2.0 ** 20 - phase) == pytest.approx(0.0, abs=1e-6)
    # 24600 stands for 2**28 / 10912 to 1e-6, which leaves 3 at the outer tones at 12 frames
    assert np.abs(shape).max() <= 1 + abs(delay) / 6


def test_split_against_a_floating_point_fit():
    rng = np.random.default_rng(4)
    q = rng.integers(-(1 << 22), 1 << 22, (50, inchannel.TONES))
    error, centre, shape = inchannel.split(q)
    x = inchannel.ramp().astype(np.float64)
    for n in range(q.shape[0]):
        slope, mean = np.polyfit(x, q[n].astype(np.float64), 1)
        assert error[n] == pytest.approx(-8 * slope, abs=1.0)
        assert wrapped((centre[n] - mean) / 2.0 ** 20) == pytest.approx(0.0, abs=2e-6)
        assert np.abs(shape[n] - (q[n] - mean - slope * x)).max() <= 1.5 + 1e-6 * 31 * abs(slope)


# ----------------------------------------------------------------------------
# tap solve
# ----------------------------------------------------------------------------

def float_taps(delta, psi, shape):
    """The tap solve in floating point on the same 60 points."""
    x = inchannel.solve_points()
    source = np.clip(np.arange(x.size) - inchannel.SOLVE_FIRST_TONE, 0, inchannel.TONES - 1)
    fraction = (delta & 0xFFFF) / 65536.0 + inchannel.EQ_DELAY
    goal = np.exp(-2j * np.pi * (x / 128.0 * fraction + psi / 2.0 ** 20 + shape[source] / 2.0 ** 20))
    return inchannel.pseudo_inverse() @ goal * 32768.0


def random_states(rng, count):
    delta = rng.integers(0, loop.DELTA_MAX + 1, count)
    psi = rng.integers(-(1 << 19), 1 << 19, count)
    shape = np.zeros((count, inchannel.TONES), dtype=np.int64)
    x = inchannel.ramp()
    for n in range(count):
        # a vee of up to 0.2 turn, the shape that a step leaves
        corner = rng.integers(-31, 32)
        depth = rng.uniform(-0.2, 0.2)
        vee = depth * np.abs(x - corner) / 62.0
        shape[n] = np.round((vee - np.polyval(np.polyfit(x, vee, 1), x)) * 2 ** 20)
    return delta, psi, shape


def digest(words):
    return hashlib.sha256(np.ascontiguousarray(words, dtype="<i8").tobytes()).hexdigest()


def test_tables_made_in_floating_point_keep_their_words():
    # the comb and the pseudo-inverse come from floating point and are rounded;
    # these digests are those of the sweeps in the training run record
    assert digest(inchannel.comb_pattern()) == "635e195f4bfac7fe46af5972548ce4fa4b47c5b9a8e1f5dbdb8d14f1bf509e9e"
    assert digest(np.stack(inchannel.solve_table())) == \
        "f91bd9fc7d2df5ab01f2d0ef42230b9da6c18ddb6984f3ba51c0a60703ccf920"


def test_solve_table_fits_18_bits():
    table_i, table_q = inchannel.solve_table()
    assert table_i.shape == (inchannel.TAPS, inchannel.SOLVE_POINTS)
    assert max(np.abs(table_i).max(), np.abs(table_q).max()) < 1 << 17


def test_tap_solve_against_floating_point():
    rng = np.random.default_rng(21)
    delta, psi, shape = random_states(rng, 40)
    taps_i, taps_q = inchannel.solve_taps(delta, psi, shape)
    for n in range(delta.size):
        reference = float_taps(delta[n], psi[n], shape[n])
        assert np.abs(taps_i[n] + 1j * taps_q[n] - reference).max() < 3


def test_tap_solve_against_the_study_design():
    # the study holds the response outside the tones at other points, so only the tones are compared
    tones = np.array(inchannel.tone_offsets(13)) / 8192.0
    design = gdstudy.TapDesign(12, False, 3.5, tones, 0.03, narrow=True)
    rng = np.random.default_rng(22)
    delta, psi, shape = random_states(rng, 12)
    taps_i, taps_q = inchannel.solve_taps(delta, psi, shape)
    basis = np.exp(-2j * np.pi * np.outer(tones, np.arange(12)))
    for n in range(delta.size):
        study_i, study_q, _ = design.design(int(delta[n]), int(psi[n]), shape[n] / 2.0 ** 20)
        ours = basis @ ((taps_i[n] + 1j * taps_q[n]) / 32768.0)
        theirs = basis @ ((study_i + 1j * study_q) / 32768.0)
        assert np.abs(np.angle(ours / theirs)).max() / (2 * np.pi) < 2e-3
        assert np.abs(np.abs(ours / theirs) - 1).max() < 2e-2


def test_realized_shape_against_floating_point():
    rng = np.random.default_rng(23)
    delta, psi, shape = random_states(rng, 30)
    taps_i, taps_q = inchannel.solve_taps(delta, psi, shape)
    realized = inchannel.realized_shape(taps_i, taps_q, delta, psi)
    f = inchannel.ramp() / 128.0
    basis = np.exp(-2j * np.pi * np.outer(f, np.arange(12)))
    for n in range(delta.size):
        fraction = (delta[n] & 0xFFFF) / 65536.0 + inchannel.EQ_DELAY
        wanted = np.exp(-2j * np.pi * (f * fraction + psi[n] / 2.0 ** 20))
        turns = -np.unwrap(np.angle(basis @ (taps_i[n] + 1j * taps_q[n]) / wanted)) / (2 * np.pi)
        reference = turns - np.polyval(np.polyfit(f, turns, 1), f)
        assert np.abs(realized[n] / 2.0 ** 20 - reference).max() < 2e-5
        # the realized shape follows the wanted one closely inside the tones
        assert np.abs(realized[n] - shape[n]).max() / 2.0 ** 20 < 0.02


def test_default_taps_are_five_frames_of_delay():
    taps_i, taps_q = inchannel.default_taps()
    unit = np.zeros(inchannel.TAPS, dtype=np.int64)
    unit[inchannel.EQ_DELAY] = 32768
    assert np.abs(taps_i - unit).max() <= 2 and np.abs(taps_q).max() <= 2


# ----------------------------------------------------------------------------
# equalizer and whole-frame delay
# ----------------------------------------------------------------------------

def test_three_multiplier_product_is_exact_on_18_bit_operands():
    rng = np.random.default_rng(31)
    low, high = -(1 << 16), 1 << 16
    h_i, h_q, g_i, g_q = (rng.integers(low, high, 20000) for _ in range(4))
    corners = np.array([low, high - 1])
    grid = np.array(np.meshgrid(corners, corners, corners, corners)).reshape(4, -1)
    h_i, h_q, g_i, g_q = (np.concatenate([a, b]) for a, b in zip((h_i, h_q, g_i, g_q), grid))
    p_i, p_q = inchannel.complex_product(h_i, h_q, g_i, g_q)
    assert np.array_equal(p_i, g_i * h_i - g_q * h_q) and np.array_equal(p_q, g_i * h_q + g_q * h_i)
    for operand in (h_i + h_q, g_q - g_i, g_i + g_q):
        assert operand.min() >= -(1 << 17) and operand.max() < 1 << 17


@pytest.mark.parametrize("delay", range(8))
def test_whole_frame_delay_is_exact(delay):
    rng = np.random.default_rng(delay)
    x_i = rng.integers(-(1 << 17), 1 << 17, (3, 60))
    x_q = rng.integers(-(1 << 17), 1 << 17, (3, 60))
    unit = np.zeros((3, inchannel.TAPS), dtype=np.int64)
    unit[:, 0] = 32768
    e_i, e_q = inchannel.lane_path(x_i, x_q, np.full(3, delay), unit, np.zeros_like(unit))
    lag = 1 + delay
    assert np.array_equal(e_i[:, lag:], 2 * inchannel.narrow(x_i)[:, :-lag])
    assert np.array_equal(e_q[:, lag:], 2 * inchannel.narrow(x_q)[:, :-lag])
    assert not e_i[:, :lag].any() and not e_q[:, :lag].any()


def test_lane_path_matches_the_study_equalizer_at_a_constant_delay():
    rng = np.random.default_rng(33)
    lanes, frames, delay = 4, 80, np.array([0, 3, 5, 7])
    x_i = rng.integers(-(1 << 17), 1 << 17, (lanes, frames))
    x_q = rng.integers(-(1 << 17), 1 << 17, (lanes, frames))
    taps_i, taps_q = random_taps(rng, lanes)
    e_i, e_q = inchannel.lane_path(x_i, x_q, delay, taps_i, taps_q)
    m = np.arange(frames)
    index = m[None, :] - 1 - delay[:, None]
    rows = np.arange(lanes)[:, None]
    y_i = np.where(index >= 0, x_i[rows, np.clip(index, 0, None)], 0)
    y_q = np.where(index >= 0, x_q[rows, np.clip(index, 0, None)], 0)
    study = gdstudy.equalize(y_i, y_q, m, taps_i, taps_q, narrow=True)
    assert np.array_equal(e_i, study[0]) and np.array_equal(e_q, study[1])


# ----------------------------------------------------------------------------
# delay steps at a bank flip
# ----------------------------------------------------------------------------

def lane_tones(frames, delay, k=9, amplitude=800.0, period=P, first=0):
    """Lane samples of bin k's 32 tones through a channel of the given delay (frames, per frame).

    The comb timeline counts frame 0 at array index first.
    """
    count = 1 << period
    offsets = np.array(inchannel.tone_offsets(period))
    t = np.arange(inchannel.TONES)
    i = inchannel.TONES * k + t
    grid = ((2 * k + 1) << (period - 2)) + offsets
    m = np.arange(frames) - first
    turns = (i * i / 2048.0)[:, None] + (np.outer(offsets, m) - np.outer(grid, delay)) / count
    x = amplitude * np.exp(2j * np.pi * turns).sum(axis=0)
    return np.round(x.real).astype(np.int64), np.round(x.imag).astype(np.int64)


def farrow_side(x_i, x_q, delay, taps_i, taps_q):
    """D applied ahead of the equalizer history, as the release lanes do, to show the glitch it gives."""
    m = np.arange(x_i.shape[1])[None, :]
    index = m - 1 - delay
    y_i = np.where(index >= 0, np.take_along_axis(x_i, np.clip(index, 0, None), axis=1), 0)
    y_q = np.where(index >= 0, np.take_along_axis(x_q, np.clip(index, 0, None), axis=1), 0)
    zero = np.zeros_like(delay)
    return inchannel.lane_path(y_i, y_q, zero - 1, taps_i, taps_q)


def train_across_boundaries(path):
    """One lane trained while its channel delay moves the trained D from 4 to 3 and back to 4."""
    frames_per_window = 1 << P
    k = 9
    engine = inchannel.InChannelLoop(1, P, inchannel.registers(1, P))
    state = {"bin": np.array([k, k]), "untrained": np.array([True, True])}
    target = inchannel.target_delay() / 65536.0
    # the trained delta is 3.9990 frames for the first six trainings, then 4.0015
    wanted = np.concatenate([np.full(6, 3.9990), np.full(6, 4.0015)])
    windows = 3 * wanted.size
    total = windows * frames_per_window + 64
    channel = np.repeat(target - 6.0 - wanted, 3 * frames_per_window)
    channel = np.concatenate([np.full(64, channel[0]), channel])
    # negated, because ten frames of lane delay turn the carrier of bin 9 by 47.5 turns
    x_i, x_q = lane_tones(total, channel, k, first=64)
    x_i, x_q = -x_i, -x_q

    default_i, default_q = inchannel.default_taps()
    delay = np.full(total, 4, dtype=np.int64)
    taps_i = np.tile(default_i, (total, 1))
    taps_q = np.tile(default_q, (total, 1))
    flips = []
    for n in range(wanted.size):
        w = 3 * n
        e_i, e_q = path(x_i[None], x_q[None], delay[None], taps_i[None], taps_q[None])
        first = 64 + w * frames_per_window
        window = slice(first, first + frames_per_window)
        eq_i = np.vstack([e_i[:, window], np.zeros((1, frames_per_window), dtype=np.int64)])
        eq_q = np.vstack([e_q[:, window], np.zeros((1, frames_per_window), dtype=np.int64)])
        writes, apply = engine.end_of_window(w, eq_i, eq_q, state)
        flip = 64 + apply["frame"]
        for _, _, sel, data in writes:
            if sel == 0:
                delay[flip:] = data >> 16
            else:
                taps_i[flip:, sel - 1], taps_q[flip:, sel - 1] = inchannel.unpack_tap(data)
        engine.commit(apply, True)
        state["untrained"] = np.array([False, True])
        flips.append((flip, int(engine.delta[0])))
    e_i, e_q = path(x_i[None], x_q[None], delay[None], taps_i[None], taps_q[None])
    return e_i[0] + 1j * e_q[0], flips, delay, x_i + 1j * x_q


def flip_glitch(path):
    """Error against the ideal output near each crossing flip, over the largest error 16 to 400 frames either side."""
    e, flips, delay, _ = train_across_boundaries(path)
    ideal_i, ideal_q = lane_tones(e.size, np.full(e.size, inchannel.target_delay() / 65536.0), first=64)
    error = np.abs(e - (ideal_i + 1j * ideal_q))
    crossings = [flip for flip, _ in flips if delay[flip] != delay[flip - 1]]
    ratios = []
    for flip in crossings:
        around = max(error[flip - 400:flip - 16].max(), error[flip + 16:flip + 400].max())
        ratios.append(error[flip - 16:flip + 16].max() / around)
    return max(ratios), crossings, flips, delay


def test_trained_delay_crosses_frame_boundaries_without_a_glitch():
    ratio, crossings, flips, delay = flip_glitch(inchannel.lane_path)
    steps = [(int(delay[flip - 1]), int(delay[flip])) for flip in crossings]
    assert (4, 3) in steps and (3, 4) in steps
    assert flips[5][1] >> 16 == 3 and flips[-1][1] >> 16 == 4
    assert ratio < 1.5


def test_delay_applied_ahead_of_the_history_glitches():
    # a skipped or repeated sample in the history moves e by about the whole tone sum
    ratio, crossings, _, _ = flip_glitch(farrow_side)
    assert len(crossings) >= 2 and ratio > 10.0


# ----------------------------------------------------------------------------
# invalid window after a bad frame
# ----------------------------------------------------------------------------

def test_bad_frame_reaches_exactly_the_flag_span():
    rng = np.random.default_rng(41)
    frames, bad = 120, 30
    x = rng.integers(-4000, 4000, 32 * frames)
    spoiled = x.copy()
    spoiled[32 * bad:32 * (bad + 1)] = rng.integers(-8192, 8192, 32)
    taps_i, taps_q = random_taps(rng, 32)
    outputs = []
    for samples in (x, spoiled):
        bins_i, bins_q = filterbank(samples, frames)
        outputs.append(inchannel.lane_path(bins_i.T, bins_q.T, np.full(32, inchannel.DELAY_MAX), taps_i, taps_q))
    differs = np.flatnonzero(np.any((outputs[0][0] != outputs[1][0]) | (outputs[0][1] != outputs[1][1]), axis=0))
    assert differs.min() == bad + 1 + inchannel.DELAY_MAX
    assert differs.max() - bad + 1 == inchannel.FLAG_SPAN == 35


# ----------------------------------------------------------------------------
# engine writes and commit
# ----------------------------------------------------------------------------

def test_engine_writes_thirteen_words_per_lane_and_commits_the_shape_with_the_flip():
    L = 4
    engine = inchannel.InChannelLoop(L, P, inchannel.registers(L, P))
    rng = np.random.default_rng(51)
    state = {"bin": np.array([2, 9, 17, 30] * 2), "untrained": np.zeros(2 * L, dtype=bool)}
    e_i = rng.integers(-3000, 3000, (2 * L, 1 << P))
    e_q = rng.integers(-3000, 3000, (2 * L, 1 << P))
    writes, apply = engine.end_of_window(0, e_i, e_q, state)
    channels = engine.subset(0)
    assert len(writes) == 13 * len(channels)
    assert [w[2] for w in writes[:13]] == list(range(13))
    assert apply["frame"] == (1 << P) + (1 << (P - 2))
    pending = engine.pending["shape"]
    taps_i, taps_q = inchannel.solve_taps(engine.pending["delta"], engine.pending["psi"],
                                          sat_shape(engine.last["measured"] >> 1))
    for n in range(len(channels)):
        for u in range(inchannel.TAPS):
            assert inchannel.unpack_tap(writes[13 * n + 1 + u][3]) == (taps_i[n, u], taps_q[n, u])

    # band 0 slot 0 is cancelled alone, slot 3 and band 1 slot 2 flip
    assert channels == [0, 3, 6] and apply["mask"] == [0b1001, 0b100]
    engine.commit({"frame": apply["frame"], "mask": [0b1000, 0b100]}, True)
    assert not engine.shape[0].any()
    assert np.array_equal(engine.shape[3], pending[1]) and np.array_equal(engine.shape[6], pending[2])


def sat_shape(shape):
    return np.clip(shape, -(1 << 19), (1 << 19) - 1)
