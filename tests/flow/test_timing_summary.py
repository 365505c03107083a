# ============================================================================
# test_timing_summary.py   clock and crossing checks of the routed log
# ============================================================================
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "timing_summary.py"
LPF = ROOT / "flow" / "javelina.lpf"
BOUNDS = ROOT / "flow" / "crossings.tsv"

CLOCKS = {
    "$glbnet$adc0_clk_p$TRELLIS_IO_IN": (190.1, 100.0),
    "$glbnet$adc1_clk_p$TRELLIS_IO_IN": (188.4, 100.0),
    "$glbnet$qspi_sck$TRELLIS_IO_IN":   (150.2, 50.0),
    "$glbnet$clk_dsp":                  (104.5, 100.0),
    "$glbnet$clk_sram":                 (120.7, 100.0),
    "$glbnet$clk_link_edge":            (350.0, 200.0),
    "$glbnet$u_link_tx.sclk":           (300.0, 100.0),
    "$glbnet$clk_comb":                 (95.3, 90.0),
}


def setup_name(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def write_run(folder, clocks, crossing_ns=2.0, setup_slack=None, half_period=(), reported=None):
    lines = ["Info: Placement", "Info: Max frequency for clock '$glbnet$clk_dsp': 50.00 MHz (FAIL at 100.00 MHz)",
             "Info: Routing"]
    for name in clocks if reported is None else reported:
        capture = "negedge" if name in half_period else "posedge"
        lines.append(f"Info: Critical path report for clock '{name}' (posedge -> {capture}):")
    for name, (fmax, target) in clocks.items():
        status = "PASS" if fmax >= target else "FAIL"
        lines.append(f"Info: Max frequency for clock '{name}': {fmax:.2f} MHz ({status} at {target:.2f} MHz)")
    lines.append(f"Info: Max delay posedge $glbnet$clk_comb -> posedge $glbnet$clk_dsp: {crossing_ns:.2f} ns")
    log = folder / "nextpnr.log"
    log.write_text("\n".join(lines) + "\n")
    report = folder / "report.json"
    report.write_text(json.dumps({"utilization": {"TRELLIS_FF": {"used": 10, "available": 20}}}))
    setup = folder / "setup.txt"
    sections = ["setup_paths: 12 checks, 10 launch arcs, 0 checks on cells without a global clock (not timed)"]
    for name, (fmax, target) in clocks.items():
        slack = (setup_slack or {}).get(name, 1000 / target - 1000 / fmax)
        sections.append(f"\n== {setup_name(name)}  period {1000 / target:.3f} ns  endpoints 2  "
                        f"below 0.00 ns {int(slack < 0)}  worst {slack:.3f} ns  total {min(slack, 0):.1f} ns")
    setup.write_text("\n".join(sections) + "\n")
    return log, report


def run(log, report, setup=None):
    setup = setup or log.parent / "setup.txt"
    return subprocess.run([sys.executable, str(TOOL), "--lpf", str(LPF), "--setup", str(setup), str(log),
                           str(report), str(BOUNDS)], capture_output=True, text=True)


def test_every_clock_met_passes(tmp_path):
    result = run(*write_run(tmp_path, CLOCKS))
    assert result.returncode == 0, result.stdout
    assert "every clock met with at least 0.150 ns of setup slack in nextpnr's log and in the SDF setup report" \
        in result.stdout


def test_missing_clock_fails(tmp_path):
    clocks = dict(CLOCKS)
    del clocks["$glbnet$clk_comb"]
    result = run(*write_run(tmp_path, clocks))
    assert result.returncode == 1
    assert "constrained clock clk_comb has no figure" in result.stdout


def test_renamed_clock_fails(tmp_path):
    clocks = dict(CLOCKS)
    clocks["$glbnet$clk_sram_renamed"] = clocks.pop("$glbnet$clk_sram")
    result = run(*write_run(tmp_path, clocks))
    assert result.returncode == 1
    assert "constrained clock clk_sram has no figure" in result.stdout


def test_missed_clock_fails(tmp_path):
    clocks = dict(CLOCKS)
    clocks["$glbnet$clk_dsp"] = (99.9, 100.0)
    result = run(*write_run(tmp_path, clocks))
    assert result.returncode == 1
    assert "clock $glbnet$clk_dsp at 99.90 MHz misses 100.00 MHz" in result.stdout


def test_crossing_over_bound_fails(tmp_path):
    result = run(*write_run(tmp_path, CLOCKS, crossing_ns=10.5))
    assert result.returncode == 1
    assert "exceeds" in result.stdout


def test_unrouted_log_fails(tmp_path):
    log, report = write_run(tmp_path, CLOCKS)
    log.write_text(log.read_text().replace("Info: Routing", "Info: Placing"))
    result = run(log, report)
    assert result.returncode == 1
    assert "no routing section" in result.stdout


# Both views
def test_clock_missed_in_sdf_view_fails(tmp_path):
    # nextpnr meets clk_dsp at 100.44 MHz, the SDF view puts it at -0.224 ns.
    clocks = dict(CLOCKS)
    clocks["$glbnet$clk_dsp"] = (100.44, 100.0)
    result = run(*write_run(tmp_path, clocks, setup_slack={"$glbnet$clk_dsp": -0.224}))
    assert result.returncode == 1
    assert "clock $glbnet$clk_dsp misses by 0.224 ns in the SDF setup report, where nextpnr meets it" in result.stdout
    assert "$glbnet$clk_dsp                             100.44      100.00   +0.4%     0.044        -0.224  FAIL" \
        in result.stdout


def test_clock_missing_from_sdf_view_fails(tmp_path):
    log, report = write_run(tmp_path, CLOCKS)
    setup = tmp_path / "setup.txt"
    setup.write_text("\n".join(line for line in setup.read_text().splitlines() if "== clk_comb " not in line))
    result = run(log, report)
    assert result.returncode == 1
    assert "clock $glbnet$clk_comb has no figure in the SDF setup report" in result.stdout


def test_missing_setup_report_fails(tmp_path):
    log, report = write_run(tmp_path, CLOCKS)
    result = run(log, report, setup=tmp_path / "none.txt")
    assert result.returncode == 1
    assert "missing SDF setup report" in result.stdout


def test_failed_setup_report_fails(tmp_path):
    log, report = write_run(tmp_path, CLOCKS)
    (tmp_path / "setup.txt").write_text("setup_paths: 0 checks\nsetup_paths: FAIL no timed endpoint\n")
    result = run(log, report)
    assert result.returncode == 1
    assert "has no clock section" in result.stdout


def test_setup_report_required():
    result = subprocess.run([sys.executable, str(TOOL), "--lpf", str(LPF), "log", "report"],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "--setup" in result.stderr


# Skew bar of 150 ps on both views
def test_nextpnr_slack_below_skew_fails(tmp_path):
    # 101.00 MHz leaves 0.099 ns at 100 MHz, met but within the skew.
    clocks = dict(CLOCKS)
    clocks["$glbnet$clk_dsp"] = (101.0, 100.0)
    result = run(*write_run(tmp_path, clocks, setup_slack={"$glbnet$clk_dsp": 0.4}))
    assert result.returncode == 1
    assert "clock $glbnet$clk_dsp has 0.099 ns of setup slack in nextpnr's figure, below the 0.150 ns skew bar" \
        in result.stdout


def test_sdf_slack_below_skew_fails(tmp_path):
    result = run(*write_run(tmp_path, CLOCKS, setup_slack={"$glbnet$clk_comb": 0.149}))
    assert result.returncode == 1
    assert "clock $glbnet$clk_comb has 0.149 ns of setup slack in the SDF setup report, below the 0.150 ns skew bar" \
        in result.stdout
    assert "nextpnr's figure" not in result.stdout


def test_slack_at_skew_passes(tmp_path):
    # 101.52 MHz is 0.150 ns to the picosecond.
    clocks = dict(CLOCKS)
    clocks["$glbnet$clk_dsp"] = (101.52, 100.0)
    result = run(*write_run(tmp_path, clocks, setup_slack={"$glbnet$clk_dsp": 0.150}))
    assert result.returncode == 0, result.stdout
    assert "$glbnet$clk_dsp                             101.52      100.00   +1.5%     0.150         0.150  PASS" \
        in result.stdout


def test_half_period_path_has_half_the_slack(tmp_path):
    # At 50.40 MHz the period leaves 0.159 ns, and a path between opposite edges half of it.
    clocks = dict(CLOCKS)
    clocks["$glbnet$qspi_sck$TRELLIS_IO_IN"] = (50.4, 50.0)
    result = run(*write_run(tmp_path, clocks, setup_slack={"$glbnet$qspi_sck$TRELLIS_IO_IN": 5.0}))
    assert result.returncode == 0, result.stdout
    result = run(*write_run(tmp_path, clocks, setup_slack={"$glbnet$qspi_sck$TRELLIS_IO_IN": 5.0},
                            half_period={"$glbnet$qspi_sck$TRELLIS_IO_IN"}))
    assert result.returncode == 1
    assert "clock $glbnet$qspi_sck$TRELLIS_IO_IN has 0.079 ns of setup slack in nextpnr's figure" in result.stdout


def test_clock_without_critical_path_fails(tmp_path):
    reported = [name for name in CLOCKS if name != "$glbnet$clk_sram"]
    result = run(*write_run(tmp_path, CLOCKS, reported=reported))
    assert result.returncode == 1
    assert "clock $glbnet$clk_sram has no critical path report in the log" in result.stdout
