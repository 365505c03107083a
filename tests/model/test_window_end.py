# ============================================================================
# test_window_end.py   window-end cycle model
# ============================================================================

from dataclasses import replace

import pytest

from model import window_end
from model.window_end import CORDICS, RESOURCES, STEPS, Design, evaluate, schedule, shortest_period


def test_step_counts_of_the_chosen_design():
    design = Design()
    assert design.subset_lanes == 18
    assert design.products() == (768, 4 * 12 * (60 + 32) + 12 * 60)
    cycles = design.step_cycles()
    assert cycles["fft"] == (96, 0)
    assert cycles["fit"] == (67, 0)
    assert cycles["tone phases"] == (352, 0)
    assert cycles["writes"] == (13, 0)
    assert replace(design, cordic="pipelined1").step_cycles()["tone phases"] == (32, 22)
    assert replace(design, cordic="pipelined2").step_cycles()["tone phases"] == (16, 22)


def test_serial_schedule_is_the_sum_of_its_steps():
    design = Design(in_flight=1)
    per_lane = sum(hold + latency for hold, latency in design.step_cycles().values())
    assert evaluate(design)["lanes"] == design.subset_lanes * per_lane


def test_serial_schedule_with_the_present_cordic_overruns_at_80_mhz():
    at_90 = evaluate(Design(in_flight=1, comb_mhz=90.0))
    at_80 = evaluate(Design(in_flight=1, comb_mhz=80.0))
    assert 27500 < at_90["total"] < 29000
    assert 0.93 < at_90["used"] < 0.98
    assert at_80["total"] > at_80["budget"]
    assert not at_90["holds"] and not at_80["holds"]
    assert shortest_period(Design(in_flight=1, comb_mhz=80.0)) == 13


def test_chosen_schedule_holds_at_both_clocks_and_p_11_does_not():
    for clock in (90.0, 85.714, 80.0):
        chosen = Design(cordic="pipelined1", in_flight=2, comb_mhz=clock)
        assert evaluate(chosen)["holds"]
        assert shortest_period(chosen) == 12
    at_80 = evaluate(Design(cordic="pipelined2", in_flight=3, comb_mhz=80.0, P=11))
    assert at_80["total"] > at_80["budget"]
    assert at_80["busy"]["processors"] > at_80["budget"] - at_80["before_lanes"] - at_80["after_lanes"]


def test_overlap_lies_between_the_busiest_resource_and_the_serial_schedule():
    for cordic in CORDICS:
        serial = evaluate(Design(cordic=cordic, in_flight=1))["lanes"]
        for in_flight in (2, 3, 18):
            result = evaluate(Design(cordic=cordic, in_flight=in_flight))
            assert max(result["busy"].values()) <= result["lanes"] <= serial


@pytest.mark.parametrize("cordic", sorted(CORDICS))
@pytest.mark.parametrize("in_flight", [1, 2, 3])
def test_schedule_keeps_resources_order_and_lanes_in_flight(cordic, in_flight):
    design = Design(cordic=cordic, in_flight=in_flight)
    records = schedule(design)
    assert len(records) == design.subset_lanes * len(STEPS)

    for resource in RESOURCES:
        held = sorted((r["start"], r["release"]) for r in records if r["resource"] == resource)
        for (_, release), (start, _) in zip(held, held[1:]):
            assert start >= release, resource

    by_lane = {}
    for r in records:
        by_lane.setdefault(r["lane"], {})[r["step"]] = r
    for lane, steps in by_lane.items():
        for (before, _), (after, _) in zip(STEPS, STEPS[1:]):
            assert steps[after]["start"] >= steps[before]["ready"], (lane, after)

    entries = sorted((steps["fft"]["start"], lane) for lane, steps in by_lane.items())
    assert [lane for _, lane in entries] == sorted(by_lane)
    for start, _ in entries:
        active = sum(1 for steps in by_lane.values() if steps["fft"]["start"] <= start < steps["writes"]["ready"])
        assert active <= in_flight


def test_loop_fifo_figures():
    result = evaluate(Design(P=12))
    assert result["coefficient_entries"] == 18 * 13 + 3
    assert result["coefficient_level"] <= 15
    assert result["distributor_share"] < 0.01
    assert evaluate(Design(comb_mhz=80.0))["correlator_use"] < 1.0


def test_cordic_costs():
    assert CORDICS["iterative2"].cost() == (2 * (1035 + 2 * 162), 2 * 456)
    luts, ffs = CORDICS["pipelined1"].cost()
    assert (luts, ffs) == (2 * (70 * 18 + 22 * 19 + 70), 70 * 18 + 22 * 19 + 70 + 12 * 21)
    assert CORDICS["pipelined2"].cost() == (2 * luts, 2 * ffs)


@pytest.mark.parametrize("change", [
    dict(tones=24),
    dict(tones=1),
    dict(P=7),
    dict(P=14),
    dict(tones=32, P=8, lanes=26, taps=0),
    dict(in_flight=0),
    dict(comb_mhz=0.0),
    dict(comb_mhz=20.0),
    dict(cordic="fast"),
    dict(lanes=0),
    dict(bands=3),
    dict(margin=1.0),
    dict(solve_products=-1),
])
def test_bad_design_is_refused(change):
    with pytest.raises(ValueError):
        evaluate(replace(Design(), **change))


def test_command_line(capsys, tmp_path):
    out = tmp_path / "schedule.json"
    assert window_end.main(["--clock", "80", "--period", "12", "--cordic", "pipelined1", "--in-flight", "2",
                            "--steps", "--json", str(out)]) == 0
    assert "tap solve" in capsys.readouterr().out
    assert out.read_text().startswith("{")
    assert window_end.main(["--clock", "80", "--period", "12", "--cordic", "iterative2", "--in-flight", "1"]) == 1
    with pytest.raises(SystemExit):
        window_end.main(["--tones", "24"])
