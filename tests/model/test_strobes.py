# ============================================================================
# test_strobes.py   strobe checks, repeated alignment and apply overruns
# ============================================================================

import numpy as np
import pytest

from model import chip
from model.cases import stimulus
from test_schedule import (ALIGN, ALIGN_ENABLE, LANES, PERIOD, PERIOD_LOG, STROBE_SPACING, event_sample, landed,
                           link_epoch, make_case, run, status_bits, subset_mask, target_frame, write_sample)

GRID = STROBE_SPACING // 32
STROBE_DELAY = (0x0027, 0x002F)
DSP_STROBE_DELAY = 0x0030
LATE = 120
QUALIFY = 100000


def band_rows(band):
    return slice(band * LANES, (band + 1) * LANES)


def spans(flags):
    """Start and end frames of each run of set flags."""
    edges = np.flatnonzero(np.diff(np.concatenate([[0], np.asarray(flags, dtype=np.int64), [0]])))
    return [(int(a), int(b)) for a, b in zip(edges[::2], edges[1::2])]


def late_strobe(band, strobe_frame):
    """Writes that delay one band's strobe copy past the eye for the strobe at `strobe_frame` alone."""
    address = STROBE_DELAY[band]
    return [(write_sample(strobe_frame - 100), address, LATE), (write_sample(strobe_frame + 100), address, 0)]


def realigned(case, frame):
    """The case with a strobe at `frame` and the later strobes on its grid."""
    realign = ALIGN + 32 * frame
    strobes = [s for s in case["strobes"] if s < realign]
    strobes += list(range(realign, case["samples"] - 64, STROBE_SPACING))
    case = dict(case, strobes=strobes)
    case["compare"] = dict(case["compare"], last_frame=case["compare"]["last_frame"] - frame - 8)
    return case


# ----------------------------------------------------------------------------
# failed band check
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("band", [0, 1])
def test_failed_check_rearms_band_alone(band):
    result = run(make_case(control=ALIGN_ENABLE, writes=late_strobe(band, 3 * GRID)))
    failed = [(check["frame"], check["band_failed"]) for check in result.checks if not check["passed"]]
    flags = [False, False]
    flags[band] = True
    assert failed == [(0, [False, False]), (3 * GRID, flags)]
    assert result.checks[0]["aligned"] is False

    # bad from the check to the next strobe, flushed 31 frames later
    rows = result.invalid[:, band_rows(band)]
    assert spans(rows.all(axis=1)) == [(0, 31), (3 * GRID, 4 * GRID + 31)]
    assert spans(rows.any(axis=1)) == spans(rows.all(axis=1))
    assert spans(result.invalid[:, band_rows(1 - band)].any(axis=1)) == [(0, 31)]
    assert not status_bits(result, 4).any()


def test_failed_check_freezes_from_its_own_frame():
    result = run(make_case(writes=late_strobe(0, 3 * GRID)))
    assert spans(status_bits(result, 4)) == [(3 * GRID, 4 * GRID)]


def last_strobe_before(frame):
    return frame - frame % GRID


def test_failed_check_cancels_the_next_apply():
    # The check at frame 768 is the last one before F of window 2 (832).
    result = run(make_case(writes=late_strobe(0, last_strobe_before(target_frame(2)))))
    records = landed(result)
    assert records[2] == (target_frame(2), [0, 0])
    record = [r for r in result.applies if r["window"] == 2][0]
    assert record["reason"] == "strobe check" and record["cancelled"] and not record["overrun"]

    # window 3 saw band 0 bad, so only band 1 applies
    assert records[3] == (target_frame(3), [0, subset_mask(3, 1)])
    for window in (0, 1, 4, 5):
        assert records[window] == (target_frame(window), [subset_mask(window, 0), subset_mask(window, 1)])

    epoch = link_epoch(result)
    assert epoch[target_frame(2)] == epoch[target_frame(2) - 1] == 2
    assert epoch[target_frame(3)] == 3


# ----------------------------------------------------------------------------
# last check before the resolve
# ----------------------------------------------------------------------------
# At P = 10 the target F = 1280 of window 0 lies on the strobe grid, and the
# check at its own strobe is decided before the distributor resolves F. At
# P = 8 the target F = 832 of window 2 lies between the grid strobes at 768
# and 1024. From P = 10 every F lies on the grid.

ON_GRID_LOG = max(10, PERIOD_LOG)


def first_apply(result, window):
    return [record for record in result.applies if record["window"] == window][0]


@pytest.mark.parametrize("period_log, window", [(ON_GRID_LOG, 0), (PERIOD_LOG, 2)])
def test_last_check_before_resolve_cancels_apply(period_log, window):
    period = 1 << period_log
    target = (window + 1) * period + (period >> 2)
    failed = last_strobe_before(target)
    clean = run(make_case(windows=window + 2, period_log=period_log))
    result = run(make_case(windows=window + 2, period_log=period_log, writes=late_strobe(0, failed)))
    assert [check["frame"] for check in result.checks if any(check["band_failed"])] == [failed]
    assert max(check["frame"] for check in result.checks if check["frame"] <= target) == failed

    assert first_apply(clean, window)["applied"]
    record = first_apply(result, window)
    assert record["frame"] == target and record["sample"] == ALIGN + 32 * target
    assert record["reason"] == "strobe check" and record["cancelled"] and not record["overrun"]
    assert record["mask"] == [0, 0] and not record["applied"]

    epoch = link_epoch(result)
    assert epoch[target] == epoch[target - 1] == window
    assert link_epoch(clean)[target] == window + 1


def test_release_at_target_passes_for_the_resolve():
    # Band 0 fails at E = 1024 and is released again by the strobe of F,
    # whose passing check is the last one before the resolve. Band 0 is still
    # cancelled by its bad frames in [E, F), and band 1 applies.
    period = 1 << ON_GRID_LOG
    target = period + (period >> 2)
    result = run(make_case(windows=2, period_log=ON_GRID_LOG, writes=late_strobe(0, target - GRID)))
    assert [check["frame"] for check in result.checks if any(check["band_failed"])] == [target - GRID]
    assert [check["passed"] for check in result.checks if check["frame"] == target] == [True]

    record = first_apply(result, 0)
    assert record["reason"] is None and record["cancelled"] and record["applied"]
    assert record["mask"] == [0, subset_mask(0, 1)]
    assert link_epoch(result)[target] == 1


def test_failed_check_restarts_reference_qualification():
    start = event_sample(300)
    length = 2016
    qualified = start + length + QUALIFY
    first = -(-(qualified - ALIGN) // STROBE_SPACING) * GRID
    fault = {"kind": "ref_los", "start": start, "length": length}
    windows = (first + 4 * GRID) // PERIOD + 1
    clean = run(make_case(control=ALIGN_ENABLE, faults=[fault], windows=windows))
    failing = run(make_case(control=ALIGN_ENABLE, faults=[fault], windows=windows,
                            writes=late_strobe(1, first + GRID)))
    shown = (start - ALIGN - 8) // 32 + 1

    # two consecutive passing checks: first and first + 1 without the fault,
    # first + 2 and first + 3 after the failed check at first + 1
    assert spans(status_bits(clean, 0)) == [(shown, first + GRID)]
    assert spans(status_bits(failing, 0)) == [(shown, first + 3 * GRID)]


# ----------------------------------------------------------------------------
# repeated global alignment
# ----------------------------------------------------------------------------

def test_realign_numbers_frames_from_the_repeat():
    frame = 101
    result = run(realigned(make_case(control=ALIGN_ENABLE), frame))
    assert result.alignments == [ALIGN, ALIGN + 32 * frame]
    assert result.align_sample == ALIGN + 32 * frame
    counter = (result.frames[:, 0].astype(np.int64) >> 8) & 0xFFFF
    assert counter.tolist() == list(range(counter.size))

    repeat = [check for check in result.checks if check["realign"]]
    assert [(c["frame"], c["passed"], c["band_failed"]) for c in repeat] == [(frame, False, [False, False])]
    later = [check for check in result.checks if check["frame"] > frame]
    assert later and all(check["passed"] for check in later)


def test_realign_keeps_band_history():
    # Both bands stay released across the repeat, so frames from 29 on equal
    # those of a chip aligned at the second strobe alone. The odd offset
    # changes the commutator phase of every frame.
    frame = 101
    repeated = run(realigned(make_case(control=ALIGN_ENABLE), frame))
    fresh_case = realigned(make_case(control=ALIGN_ENABLE), frame)
    fresh_case["writes"] = [w if w[1] != 0x0002 else [ALIGN + 640, w[1], w[2]] for w in fresh_case["writes"]]
    fresh = run(fresh_case)
    assert fresh.alignments == [ALIGN + 32 * frame]
    assert (repeated.sample_i[29:] == fresh.sample_i[29:]).all()
    assert (repeated.sample_q[29:] == fresh.sample_q[29:]).all()
    assert not repeated.invalid.any()
    assert fresh.invalid[:31].all() and not fresh.invalid[31:].any()


def test_realign_inside_window_restarts_training():
    result = run(realigned(make_case(), 100))
    records = landed(result)
    assert all(not r["cancelled"] for r in result.applies)
    for window in range(4):
        assert records[window] == (target_frame(window), [subset_mask(window, 0), subset_mask(window, 1)])
    assert not status_bits(result, 4).any()


def test_realign_drops_pending_apply():
    frame = target_frame(0) - 20
    result = run(realigned(make_case(), frame))
    dropped = result.applies[0]
    assert dropped["window"] == 0 and dropped["reason"] == "global alignment"
    assert dropped["mask"] == [0, 0] and not dropped["applied"] and dropped["cancelled"]
    assert dropped["sample"] == ALIGN + 32 * target_frame(0)

    # windows restart with the counter, and the epoch is taken again
    rest = result.applies[1:]
    assert [(r["window"], r["frame"], r["mask"]) for r in rest[:3]] == [
        (window, target_frame(window), [subset_mask(window, 0), subset_mask(window, 1)]) for window in range(3)]
    epoch = link_epoch(result)
    assert spans(epoch == 0) == [(0, target_frame(0))]
    assert epoch[target_frame(0)] == 1


@pytest.mark.parametrize("offset", range(-2, 7))
def test_realign_next_to_apply_frame(offset):
    # A repeat at F + 3 or later reaches the distributor after the resolve
    # of F, so the apply lands at F. One at F + 2 or earlier drops it.
    target = target_frame(0)
    frame = target + offset
    result = run(realigned(make_case(), frame))
    first = result.applies[0]
    assert first["window"] == 0 and first["sample"] == ALIGN + 32 * target
    flips = [state for at, state in result.lane_states if target <= at < frame]
    channels = 2 * LANES
    if offset >= 3:
        assert first["applied"] and not first["cancelled"] and first["reason"] is None
        assert first["mask"] == [subset_mask(0, 0), subset_mask(0, 1)]
        assert [at for at, _ in result.lane_states if target <= at < frame] == [target]
        subset = np.array([c % 3 == 0 for c in range(channels)])
        assert ((flips[0] >> 25 & 1) == subset).all() and ((flips[0] >> 24 & 1) != subset).all()
        assert link_epoch(result)[0] == 1
    else:
        assert first["reason"] == "global alignment" and first["cancelled"]
        assert first["mask"] == [0, 0] and not first["applied"]
        assert flips == []
        assert link_epoch(result)[0] == 0

    # the open window is dropped, and the windows restart with the counter
    rest = result.applies[1:]
    assert [(r["window"], r["frame"], r["mask"]) for r in rest[:2]] == [
        (window, target_frame(window), [subset_mask(window, 0), subset_mask(window, 1)]) for window in range(2)]
    epoch = link_epoch(result)
    assert epoch[target_frame(0)] == epoch[0] + 1


def test_commutator_failure_is_refused():
    case = make_case(control=ALIGN_ENABLE)
    case["strobes"] = sorted(case["strobes"] + [ALIGN + 32 * 100 + 5])
    with pytest.raises(chip.CaseError, match="commutator"):
        run(case)


# ----------------------------------------------------------------------------
# input delay limits
# ----------------------------------------------------------------------------

def test_late_marker_release_delays_band_one_sample():
    # The check at 768 fails, and the strobe at 1024 releases band 0 on its
    # late marker, so band 0 runs one sample late and passes every check.
    writes = [(write_sample(3 * GRID - 100), STROBE_DELAY[0], LATE)]
    case = make_case(control=ALIGN_ENABLE, writes=writes)
    result = run(case)
    assert [check["frame"] for check in result.checks if not check["passed"]] == [0, 3 * GRID]
    rows = result.invalid[:, band_rows(0)]
    assert spans(rows.all(axis=1)) == [(0, 31), (3 * GRID, 4 * GRID + 31)]

    adc0, adc1 = stimulus(case)
    moved = dict(case, writes=[w for w in case["writes"] if w[1] != STROBE_DELAY[0]])
    reference = chip.run(moved, (np.concatenate([adc0[1:], [0]]), adc1))
    settled = slice(4 * GRID + 29, None)
    assert (result.sample_i[settled, band_rows(0)] == reference.sample_i[settled, band_rows(0)]).all()
    assert (result.sample_q[settled, band_rows(0)] == reference.sample_q[settled, band_rows(0)]).all()
    assert (result.sample_i[:, band_rows(1)] == reference.sample_i[:, band_rows(1)]).all()


def test_early_marker_is_refused():
    writes = [(write_sample(3 * GRID - 100), STROBE_DELAY[0], LATE),
              (write_sample(4 * GRID + 100), STROBE_DELAY[0], 0)]
    with pytest.raises(chip.CaseError, match="comes early"):
        run(make_case(control=ALIGN_ENABLE, writes=writes))


@pytest.mark.parametrize("address, steps, message", [
    (STROBE_DELAY[0], 100, "edge of the eye"),
    (DSP_STROBE_DELAY, LATE, "dsp strobe"),
    (0x0021, LATE, "outside the eye"),
])
def test_delays_beyond_the_model_are_refused(address, steps, message):
    with pytest.raises(chip.CaseError, match=message):
        run(make_case(control=ALIGN_ENABLE, writes=[(write_sample(700), address, steps)]))


@pytest.mark.parametrize("address", STROBE_DELAY + (DSP_STROBE_DELAY,))
def test_falling_phase_takes_every_delay_on_time(address):
    # PHASE 1 at the longest delay marks the same sample as the rising phase
    # at delay 0, so the frames and the checks are those of the plain case.
    plain = make_case(control=ALIGN_ENABLE)
    case = make_case(control=ALIGN_ENABLE, writes=[(write_sample(3 * GRID - 100), address, chip.PHASE | 127)])
    result = run(case)
    reference = run(plain)
    assert [check["passed"] for check in result.checks] == [check["passed"] for check in reference.checks]
    assert (result.frames == reference.frames).all()


def test_rising_phase_late_marker_unchanged_by_other_bits():
    # Bits other than PHASE above the steps leave the rising phase as it was.
    writes = [(write_sample(3 * GRID - 100), STROBE_DELAY[0], 0x80 | LATE)]
    result = run(make_case(control=ALIGN_ENABLE, writes=writes))
    assert [check["frame"] for check in result.checks if not check["passed"]] == [0, 3 * GRID]


def test_align_enable_cleared_is_refused():
    with pytest.raises(chip.CaseError, match="ALIGN_ENABLE cleared"):
        run(make_case(control=ALIGN_ENABLE, writes=[(write_sample(700), 0x0002, 0)]))


def test_strobe_during_delay_step_is_refused():
    writes = [(ALIGN + STROBE_SPACING * 3 - 600, STROBE_DELAY[0], LATE)]
    with pytest.raises(chip.CaseError, match="meets the delay write"):
        run(make_case(control=ALIGN_ENABLE, writes=writes))


# ----------------------------------------------------------------------------
# apply overrun
# ----------------------------------------------------------------------------

def test_overrun_cancels_apply_and_keeps_epoch():
    case = make_case()
    clean = run(case)
    late = chip.run(case, stimulus(case), late_applies={1})
    record = [r for r in late.applies if r["window"] == 1][0]
    assert record["overrun"] and record["reason"] == "overrun"
    assert record["mask"] == [0, 0] and not record["applied"] and not record["cancelled"]

    records = landed(late)
    for window in (0, 2, 3, 4, 5):
        assert records[window] == (target_frame(window), [subset_mask(window, 0), subset_mask(window, 1)])

    # the epoch of the overrun apply is used again by the next one
    epoch = link_epoch(late)
    assert epoch[target_frame(1)] == 1 and epoch[target_frame(2)] == 2

    # subset 1 stays untrained, and so invalid, until its next window
    subset = np.array([c % 3 == 1 for c in range(2 * LANES)])
    assert late.invalid[target_frame(1):target_frame(4), subset].all()
    assert not late.invalid[target_frame(4), subset].any()
    assert not clean.invalid[target_frame(1), subset].any()
    assert (late.frames[:target_frame(1)] == clean.frames[:target_frame(1)]).all()
