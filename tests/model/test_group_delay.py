# ============================================================================
# test_group_delay.py   dense probe measure and the group-delay study engine
# ============================================================================

import numpy as np
import pytest

from model import comb, gdstudy, lanes, loop, train
from model.frontend import FrontEnd


def wrapped(turns):
    return (np.asarray(turns) + 0.5) % 1.0 - 0.5


# ----------------------------------------------------------------------------
# dense probe set
# ----------------------------------------------------------------------------

def test_dense_probes_cover_half_a_bin_spacing_evenly():
    offsets = np.array(train.dense_probe_offsets(13, comb.default_offsets(13)))
    assert offsets.size == train.DENSE_PROBES == 64
    assert np.all(np.diff(offsets) == 64)
    assert np.array_equal(offsets, -offsets[::-1])
    assert offsets.max() < 1 << 11
    assert not set(offsets) & set(comb.default_offsets(13))


def test_dense_probes_refuse_a_training_tone():
    with pytest.raises(ValueError, match="training tones"):
        train.dense_probe_offsets(8, comb.default_offsets(8))


@pytest.mark.parametrize("P", [7, 14])
def test_dense_probes_refuse_a_comb_period_out_of_range(P):
    with pytest.raises(ValueError):
        train.dense_probe_offsets(P)


# ----------------------------------------------------------------------------
# phase slope
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("delay", [0.0, 0.37, -1.25, 3.9])
def test_linear_phase_gives_its_slope(delay):
    P = 13
    grid = 5 * (1 << (P - 2)) + np.array(train.dense_probe_offsets(P))
    residual = wrapped(0.3 - grid * delay / (1 << P))
    slope = train.phase_slope(grid, residual)
    assert -slope * (1 << P) == pytest.approx(delay, abs=1e-9)


def test_uniform_weight_of_the_fit():
    # a group-delay step covering the upper half of the band moves the
    # uniform slope by the share of the parabolic kernel above the centre
    grid = np.array(train.dense_probe_offsets(13), dtype=np.float64)
    residual = -np.where(grid > 0, grid, 0.0) / 8192.0
    delay = -train.phase_slope(grid, residual) * 8192
    assert delay == pytest.approx(0.5, abs=1e-3)


@pytest.mark.parametrize("grid, residual", [
    ([0, 1, 2], [0.0, 0.1]),
    ([0, 1], [0.0, 0.1]),
    ([0, 2, 1], [0.0, 0.1, 0.2]),
    ([0, 1, 2], [0.0, np.nan, 0.2]),
])
def test_phase_slope_rejects_bad_input(grid, residual):
    with pytest.raises(ValueError):
        train.phase_slope(grid, residual)


# ----------------------------------------------------------------------------
# step placement
# ----------------------------------------------------------------------------

def test_placed_step_keeps_the_draws_of_the_seed():
    drawn = FrontEnd(0, 3, shape="step")
    placed = FrontEnd(0, 3, shape="step", step_offset=0.125)
    assert placed.shape.bin == drawn.shape.bin
    assert placed.shape.sign == drawn.shape.sign
    assert np.array_equal(placed.gain_amplitude, drawn.gain_amplitude)
    assert placed.shape.centre == pytest.approx((drawn.shape.bin + 0.5 + 0.25) / 64.0)


@pytest.mark.parametrize("shape, offset", [("step", 0.3), ("cosine", 0.1)])
def test_step_placement_rejects_bad_input(shape, offset):
    with pytest.raises(ValueError):
        FrontEnd(0, 1, shape=shape, step_offset=offset)


# ----------------------------------------------------------------------------
# study engine against the release engine
# ----------------------------------------------------------------------------

def test_four_tone_weights_and_references_match_the_release_engine():
    offsets = comb.default_offsets(13)
    assert gdstudy.tone_weights(offsets, 13) == loop.fit_weights(offsets, 13)
    target = loop.default_target_delay()
    for k in (0, 17, 31):
        assert np.array_equal(gdstudy.reference_phases(k, offsets, target, 13),
                              loop.reference_phase(k, offsets, target, 13))


def test_four_tone_comb_matches_the_release_comb():
    offsets = comb.default_offsets(8)
    assert np.array_equal(gdstudy.training_comb(offsets, 8), comb.dac_samples(offsets, 8))


def test_study_loop_with_release_tones_writes_what_the_release_engine_writes():
    L, P = 26, 8
    registers = loop.default_registers(L, P)
    release = loop.UpdateLoop(L, P, registers)
    study = gdstudy.StudyLoop(L, P, registers, comb.default_offsets(P))
    rng = np.random.default_rng(7)
    state = {"bin": np.array(train.lane_bins(L) * 2), "untrained": np.zeros(2 * L, dtype=bool)}
    for w in range(4):
        e_i = rng.integers(-3000, 3000, (2 * L, 1 << P))
        e_q = rng.integers(-3000, 3000, (2 * L, 1 << P))
        expected = release.end_of_window(w, e_i, e_q, state)
        got = study.end_of_window(w, e_i, e_q, state)
        assert got == expected
        release.commit(expected[1], True)
        study.commit(got[1], True)
    assert np.array_equal(study.delta, release.delta)
    assert np.array_equal(study.psi, release.psi)


def test_four_tap_equalize_matches_the_lane_equalizer():
    rng = np.random.default_rng(3)
    y_i = rng.integers(-2 ** 17, 2 ** 17, (5, 40))
    y_q = rng.integers(-2 ** 17, 2 ** 17, (5, 40))
    taps_i = rng.integers(-2 ** 17, 2 ** 17, (5, 4))
    taps_q = rng.integers(-2 ** 17, 2 ** 17, (5, 4))
    frames = np.arange(40)
    expected = lanes.equalizer_lanes(y_i, y_q, frames, taps_i, taps_q)
    got = gdstudy.equalize(y_i, y_q, frames, taps_i, taps_q)
    assert np.array_equal(got[0], expected[0]) and np.array_equal(got[1], expected[1])


def test_study_tones_avoid_the_dense_probes():
    offsets = gdstudy.tone_offsets(32, 13)
    assert np.all(np.diff(offsets) == 128) and max(offsets) < 1 << 11
    train.dense_probe_offsets(13, offsets)
    with pytest.raises(ValueError):
        gdstudy.tone_offsets(12, 13)


def test_long_equalizer_design_realizes_a_flat_correction():
    designer = gdstudy.TapDesign(12, True, 4.0, np.array(gdstudy.tone_offsets(32, 13)) / 8192.0, 0.03)
    taps_i, taps_q, realized = designer.design(loop.DEFAULT_DELTA, 0, np.zeros(32))
    assert np.abs(realized).max() < 1e-3
    g = (taps_i + 1j * taps_q) / 65536.0
    f = np.linspace(-0.25, 0.25, 101)
    phase = np.unwrap(np.angle(np.exp(-2j * np.pi * np.outer(f, np.arange(12))) @ g))
    delay = -np.polyfit(f, phase / (2 * np.pi), 1)[0]
    assert delay == pytest.approx(loop.EQ_DELAY + 4.0, abs=2e-3)


def test_narrow_equalize_matches_the_wide_form_on_even_operands():
    # samples and taps with a spare low bit give the same output in both forms
    rng = np.random.default_rng(5)
    y_i = 2 * rng.integers(-2 ** 15, 2 ** 15, (3, 30))
    y_q = 2 * rng.integers(-2 ** 15, 2 ** 15, (3, 30))
    taps_i = rng.integers(-2 ** 15, 2 ** 15, (3, 12))
    taps_q = rng.integers(-2 ** 15, 2 ** 15, (3, 12))
    frames = np.arange(30)
    wide = gdstudy.equalize(y_i, y_q, frames, 2 * taps_i, 2 * taps_q)
    narrow = gdstudy.equalize(y_i, y_q, frames, taps_i, taps_q, narrow=True)
    assert np.array_equal(wide[0], narrow[0]) and np.array_equal(wide[1], narrow[1])


# ----------------------------------------------------------------------------
# measures judged by the training run
# ----------------------------------------------------------------------------

def judged_measures(argv):
    return train.judges_dense(train.build_parser().parse_args(argv + ["--out", "unused"]))


def test_training_run_judges_both_measures_by_default():
    assert judged_measures([])
    assert judged_measures(["--dense-probes"])
    assert not judged_measures(["--ten-probes-only"])


def test_training_run_refuses_both_measure_options_at_once():
    with pytest.raises(SystemExit):
        train.main(["--dense-probes", "--ten-probes-only", "--out", "unused"])
