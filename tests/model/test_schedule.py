# ============================================================================
# test_schedule.py   training windows, apply frames and discard rules
# ============================================================================

import os

import numpy as np
import pytest

from model import chip, loop
from model.cases import stimulus

# P=12 in the environment runs every test at that comb period
LANES = 24
PERIOD_LOG = int(os.environ.get("P", "8"))
PERIOD = 1 << PERIOD_LOG
LEAD = PERIOD >> 2
ALIGN = 8192
STROBE_SPACING = 8192
WINDOWS = 6

ALIGN_ENABLE = 1
COMB_RUN = 2
TRAIN_ENABLE = 4
UNTRAINED_INVALID = 8
TRAINING = ALIGN_ENABLE | COMB_RUN | TRAIN_ENABLE | UNTRAINED_INVALID


# ----------------------------------------------------------------------------
# case construction
# ----------------------------------------------------------------------------

def write_sample(frame):
    """Host write issued so that it acts from `frame`."""
    return ALIGN + 32 * frame - 200


def event_sample(frame):
    """Pin time of an asynchronous event acting on `frame`."""
    return ALIGN + 32 * frame + 24


def make_case(control=TRAINING, writes=(), faults=(), windows=WINDOWS, period_log=PERIOD_LOG):
    period = 1 << period_log
    frames = windows * period + (period >> 2) + 8
    samples = ALIGN + 32 * frames + 2048
    table = [[64, 0x0005, period_log]]
    time = 128
    for band in range(2):
        for slot in range(LANES):
            table.append([time, 0x0100 + 0x20 * band + slot, ((slot + 5 * band) % 32) | 0x100])
            time += 32
    table.append([time, 0x0006, 3])
    # comb registers as a host programs them, before training is enabled
    for address, value in sorted(loop.default_registers(LANES, period_log).items()):
        time += 32
        table.append([time, address, value])
    table.append([time + 32, 0x0002, control])
    assert time + 32 + 264 <= ALIGN
    skip = []
    for sample, address, data in writes:
        frame = -(-(sample + 200 - ALIGN) // 32)
        skip.append([frame - chip.SKIP_BEFORE_REQUANTIZER, frame + chip.SKIP_AFTER])
        table.append([sample, address, data])
    comb = {"kind": "comb", "amplitude": 40.0, "offsets": [-47, -16, 16, 47]}
    return {
        "name": "schedule", "L": LANES, "P": period_log, "seed": 3, "samples": samples,
        "strobes": list(range(ALIGN, samples - 64, STROBE_SPACING)),
        "writes": table, "faults": list(faults),
        "compare": {"first_frame": 0, "last_frame": frames - 1, "skip": skip},
        "stimulus": {"adc0": [comb], "adc1": [comb]},
    }


def run(case):
    return chip.run(case, stimulus(case))


def subset_mask(window, band):
    return sum(1 << lane for lane in range(LANES) if (band * LANES + lane) % 3 == window % 3)


def target_frame(window):
    return (window + 1) * PERIOD + LEAD


def end_frame(window):
    return (window + 1) * PERIOD


def landed(result):
    """Window -> per-band masks that flipped at the window's apply."""
    out = {}
    for record in result.applies:
        masks = [int(m) for m in record["mask"]] if record["applied"] else [0, 0]
        out[record["window"]] = (record["frame"], masks)
    return out


def status_bits(result, bit):
    return (result.frames[:, 0].astype(np.int64) >> bit) & 1


def link_epoch(result):
    return result.frames[:, LANES + 3].astype(np.int64) & 0xFF


# ----------------------------------------------------------------------------
# clean windows
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def clean():
    return run(make_case())


def test_clean_applies_land_at_target(clean):
    records = landed(clean)
    assert sorted(records) == list(range(WINDOWS))
    for window in range(WINDOWS):
        frame, masks = records[window]
        assert frame == target_frame(window)
        assert masks == [subset_mask(window, 0), subset_mask(window, 1)]


def test_clean_epoch_steps_at_target(clean):
    epoch = link_epoch(clean)
    m = np.arange(epoch.size)
    expected = sum((m >= target_frame(w)).astype(np.int64) for w in range(WINDOWS))
    assert epoch.tolist() == expected.tolist()
    assert not status_bits(clean, 4).any()


def test_clean_flip_changes_output_exactly_at_target(clean):
    frozen = run(make_case(control=TRAINING & ~TRAIN_ENABLE))
    first = target_frame(0)
    second = target_frame(1)
    differs = (clean.sample_i != frozen.sample_i) | (clean.sample_q != frozen.sample_q)
    assert not differs[:first].any()
    assert differs[first].any()
    subset = np.array([c % 3 == 0 for c in range(2 * LANES)])
    assert not differs[first:second, ~subset].any()
    assert differs[first:second, subset].any()
    # untrained lanes stay invalid until their own apply
    assert clean.invalid[first - 1, subset].all() and not clean.invalid[first, subset].any()
    assert clean.invalid[first, ~subset].all()


# ----------------------------------------------------------------------------
# comb stop
# ----------------------------------------------------------------------------

def comb_case(stop, restart):
    writes = [(write_sample(stop), 0x0002, TRAINING & ~COMB_RUN), (write_sample(restart), 0x0002, TRAINING)]
    return make_case(writes=writes)


def check_frozen(result, stop, restart):
    boundary = -(-restart // PERIOD) * PERIOD
    frozen = status_bits(result, 4)
    m = np.arange(frozen.size)
    assert frozen.tolist() == ((m >= stop) & (m < boundary)).astype(np.int64).tolist()
    return boundary


def test_comb_stop_inside_window():
    stop, restart = target_frame(1) + 24, target_frame(2) + 68
    result = run(comb_case(stop, restart))
    boundary = check_frozen(result, stop, restart)
    assert boundary == end_frame(3)
    records = landed(result)
    for window in range(WINDOWS):
        overlap = window * PERIOD < boundary and target_frame(window) > stop
        applied = records.get(window, (None, [0, 0]))[1]
        if overlap:
            assert applied == [0, 0], "window %d overlaps the stop" % window
        else:
            assert records[window] == (target_frame(window), [subset_mask(window, 0), subset_mask(window, 1)])
    assert sorted(w for w in records if any(records[w][1])) == [0, 1, 4, 5]


def test_comb_stop_between_window_end_and_target():
    stop, restart = end_frame(3) + 36, target_frame(3) + 62
    result = run(comb_case(stop, restart))
    boundary = check_frozen(result, stop, restart)
    assert boundary == end_frame(4)
    records = landed(result)
    assert 3 in records, "window 3 ended clean, so its apply must be issued and then cancelled"
    assert records[3] == (target_frame(3), [0, 0])
    assert records.get(4, (None, [0, 0]))[1] == [0, 0]
    for window in (0, 1, 2, 5):
        assert records[window] == (target_frame(window), [subset_mask(window, 0), subset_mask(window, 1)])


def test_comb_restart_waits_for_period_boundary():
    # a restart just after a boundary must wait a whole period
    stop, restart = target_frame(0) - 20, end_frame(1) + 12
    result = run(comb_case(stop, restart))
    assert check_frozen(result, stop, restart) == end_frame(2)
    records = landed(result)
    assert [w for w in records if any(records[w][1])] == [3, 4, 5]


# ----------------------------------------------------------------------------
# bad frames
# ----------------------------------------------------------------------------

def gap_case(frame, band=0, control=TRAINING):
    fault = {"kind": "adc_gap", "band": band, "start": event_sample(frame), "length": 40}
    return make_case(control=control, faults=[fault])


def release_frame(bad_frame):
    """Frame of the first strobe at or after the end of a 40-sample gap."""
    end = event_sample(bad_frame) + 40 - ALIGN
    grid = STROBE_SPACING // 32
    return -(-end // STROBE_SPACING) * grid


@pytest.mark.parametrize("bad_frame", [target_frame(1) + 24, end_frame(3) - 4, end_frame(3) + 1, target_frame(3) - 1,
                                       target_frame(3)])
def test_bad_frame_cancels_band(bad_frame):
    result = run(gap_case(bad_frame))
    release = release_frame(bad_frame)
    records = landed(result)
    for window in range(WINDOWS):
        start, target = window * PERIOD, target_frame(window)
        hit = bad_frame < target and release > start
        expected = [0 if hit else subset_mask(window, 0), subset_mask(window, 1)]
        assert records[window] == (target, expected), "window %d, bad frames %d..%d" % (
            window, bad_frame, release - 1)
    # the gap acts inside bad_frame, so the status shows it from the next frame
    frozen = status_bits(result, 4)
    m = np.arange(frozen.size)
    assert frozen.tolist() == ((m >= bad_frame + 1) & (m < release)).astype(np.int64).tolist()


# ----------------------------------------------------------------------------
# crossbar flips
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("flip", [end_frame(3) + 26, target_frame(3)])
def test_bin_flip_cancels_lane_alone(flip):
    lane = 3
    writes = []
    time = write_sample(flip) - 64 * 26
    for slot in range(LANES):
        bin_number = (slot + 17) % 32 if slot == lane else slot
        writes.append((time, 0x0100 + slot, bin_number | 0x100))
        time += 64
    writes.append((write_sample(flip), 0x0006, 1))
    result = run(make_case(writes=writes))
    records = landed(result)
    window = 3
    assert window * PERIOD <= flip <= target_frame(window)
    expected = subset_mask(window, 0)
    if flip < target_frame(window):
        expected &= ~(1 << lane)
    assert records[window] == (target_frame(window), [expected, subset_mask(window, 1)])
    for other in (0, 1, 2, 4, 5):
        assert records[other] == (target_frame(other), [subset_mask(other, 0), subset_mask(other, 1)])
    # the lane is untrained, and so invalid, from the flip on
    assert not result.invalid[flip - 1, lane]
    assert result.invalid[flip:, lane].all()


# ----------------------------------------------------------------------------
# channel flags
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("band, bad_frame", [(0, 600), (1, 345)])
def test_flags_flush_after_gap(band, bad_frame):
    result = run(gap_case(bad_frame, band=band, control=ALIGN_ENABLE))
    release = release_frame(bad_frame)
    rows = slice(band * LANES, (band + 1) * LANES)
    other = slice((1 - band) * LANES, (2 - band) * LANES)
    invalid = result.invalid
    assert invalid[:31].all()
    assert not invalid[31:bad_frame].any()
    assert invalid[bad_frame:release + 31, rows].all()
    assert not invalid[release + 31:, rows].any()
    assert not invalid[31:, other].any()
    flags = result.frames[:, 1].astype(np.int64) | (result.frames[:, 2].astype(np.int64) << 32)
    mask = sum(1 << c for c in range(band * LANES, (band + 1) * LANES))
    assert ((flags[bad_frame:release + 31] & mask) == mask).all()
    assert not (flags[release + 31:] & mask).any()


# ----------------------------------------------------------------------------
# loss and return
# ----------------------------------------------------------------------------

QUALIFY = 100000


def frame_of(time):
    return (time - ALIGN - 8) // 32


def first_strobe_frame(time):
    return -(-(time - ALIGN) // STROBE_SPACING) * (STROBE_SPACING // 32)


@pytest.mark.parametrize("kind", ["adc_gap", "ref_los"])
def test_loss_and_return(kind):
    start = event_sample(300)
    length = 2016
    fault = {"kind": kind, "start": start, "length": length}
    if kind == "adc_gap":
        fault["band"] = 1
    frames_needed = frame_of(start + length + QUALIFY) + 300
    case = make_case(control=ALIGN_ENABLE, faults=[fault], windows=frames_needed // PERIOD + 1)
    result = run(case)
    m = np.arange(result.frames.shape[0])
    release = first_strobe_frame(start + length + QUALIFY)
    if kind == "ref_los":
        # the flags clear at the second of two passing checks
        release += STROBE_SPACING // 32
    bad = (m >= frame_of(start)) & (m < release)
    # status shows an event from the frame after the one it acts on
    if kind == "adc_gap":
        lost = (m >= frame_of(start + 100) + 1) & (m < frame_of(start + length + QUALIFY) + 1)
        assert status_bits(result, 2).tolist() == lost.astype(np.int64).tolist()
        assert not status_bits(result, 1).any() and not status_bits(result, 0).any()
        bands = [1]
    else:
        shown = (m >= frame_of(start) + 1) & (m < release)
        assert status_bits(result, 0).tolist() == shown.astype(np.int64).tolist()
        assert not status_bits(result, 1).any() and not status_bits(result, 2).any()
        bands = [0, 1]
    flushed = np.array([bad[max(0, n - 31):n + 1].any() or n < 31 for n in m])
    for band in range(2):
        rows = result.invalid[:, band * LANES:(band + 1) * LANES]
        want = flushed if band in bands else m < 31
        assert rows.all(axis=1).tolist() == want.tolist()
        assert rows.any(axis=1).tolist() == want.tolist()
