# ============================================================================
# test_setup_paths.py   endpoint slack from a routed SDF
# ============================================================================
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "setup_paths.py"
LPF = ROOT / "flow" / "javelina.lpf"
CASE = ROOT / "tests" / "cases" / "setup_paths" / "two_stage.sdf"


def run(sdf):
    return subprocess.run([sys.executable, str(TOOL), str(sdf), str(LPF)], capture_output=True, text=True)


def test_failing_endpoint_listed():
    # 0.4 + 3.0 + 0.3 + 6.5 ns of arrival and 0.2 ns of setup leave -0.4 ns at 100 MHz.
    result = run(CASE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "== clk_dsp  period 10.000 ns  endpoints 2  below 0.00 ns 1  worst -0.400 ns" in result.stdout
    assert "u_a -> u_b" in result.stdout
    assert "u_a.launch_TRELLIS_FF_Q -> u_b.capture_TRELLIS_FF_Q/DI" in result.stdout


def test_meeting_path_not_listed(tmp_path):
    sdf = tmp_path / "met.sdf"
    sdf.write_text(CASE.read_text().replace("(6500:6500:6500) (6500:6500:6500)", "(5000:5000:5000) (5000:5000:5000)"))
    result = run(sdf)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "below 0.00 ns 0  worst 1.100 ns" in result.stdout


def test_sdf_without_clock_fails(tmp_path):
    sdf = tmp_path / "unclocked.sdf"
    sdf.write_text(CASE.read_text().replace("\\$gbuf\\$clk_dsp/CLKO", "\\$gbuf\\$clk_unknown/CLKO"))
    result = run(sdf)
    assert result.returncode != 0
    assert "no cells, launches, checks or global clock loads" in result.stderr


def test_combinational_loop_fails(tmp_path):
    sdf = tmp_path / "loop.sdf"
    loop = "        (INTERCONNECT u_a.decode_LUT4_Z/F u_a.decode_LUT4_Z/A (100:100:100) (100:100:100))\n"
    text = CASE.read_text().replace("      )\n    )\n  )\n  (CELL\n    (CELLTYPE \"TRELLIS_FF\")",
                                    loop + "      )\n    )\n  )\n  (CELL\n    (CELLTYPE \"TRELLIS_FF\")", 1)
    sdf.write_text(text)
    result = run(sdf)
    assert result.returncode != 0
    assert "combinational loops" in result.stderr
