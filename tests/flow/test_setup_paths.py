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
FIELDS = ROOT / "tests" / "cases" / "setup_paths" / "register_fields.sdf"


def run(sdf, *options):
    return subprocess.run([sys.executable, str(TOOL), str(sdf), str(LPF), *options], capture_output=True, text=True)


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


# Grade-7 register figures of the Trellis database
def test_setup_field_is_the_first():
    # 9.956 ns of arrival at a slice M input: setup 0, not the 0.268 ns hold field.
    result = run(FIELDS, "--margin", "10")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "    0.044   5  u_eq.product_TRELLIS_FF_Q -> u_eq.part_TRELLIS_FF_Q/M" in result.stdout


def test_block_ram_setup_below_hold():
    # 9.800 ns into DIB0, setup 0.132 ns and hold 0.228 ns.
    result = run(FIELDS, "--margin", "10")
    assert "    0.068   2  u_eq.product_TRELLIS_FF_Q -> u_fb.line_ram/DIB0" in result.stdout


def test_reset_setup_above_hold():
    # 9.500 ns into LSR, setup 0.356 ns and hold 0.
    result = run(FIELDS, "--margin", "10")
    assert "    0.144   2  u_eq.product_TRELLIS_FF_Q -> u_fb.frame_TRELLIS_FF_Q/LSR" in result.stdout


def test_falling_launch_has_half_a_period():
    # A falling-edge register into a rising-edge one has 5 ns at 100 MHz.
    result = run(FIELDS, "--margin", "10", "--detail", "1")
    assert "   -0.060   2  u_io.out_TRELLIS_FF_Q -> u_io.back_TRELLIS_FF_Q/DI" in result.stdout
    assert "launched falling" in result.stdout


def test_each_endpoint_counted_once():
    # Every check is written for both data edges.
    result = run(FIELDS)
    assert "== clk_dsp  period 10.000 ns  endpoints 4  below 0.00 ns 1  worst -0.060 ns" in result.stdout


def test_clock_insertion_delay_fails(tmp_path):
    sdf = tmp_path / "insertion.sdf"
    sdf.write_text(FIELDS.read_text().replace("u_fb.line_ram/CLKB (0:0:0) (0:0:0)", "u_fb.line_ram/CLKB (0:60:120) (0:60:120)"))
    result = run(sdf)
    assert result.returncode != 0
    assert "clock insertion delay is not timed" in result.stderr
