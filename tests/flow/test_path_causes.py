# ============================================================================
# test_path_causes.py   failing setup paths sorted by cause
# ============================================================================
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "path_causes.py"

REPORT = """setup_paths: 10 checks, 10 launch arcs, 0 checks on cells without a global clock (not timed)

== clk_dsp  period 10.000 ns  endpoints 10  below 0.00 ns 3  worst -0.900 ns  total -1.5 ns
  endpoints  worst_ns  from -> to
          2    -0.900  reset_copies.sv:23 -> framer.sv:10
          1    -0.600  decode.sv:5 -> decode.sv:9
  -- -0.900 ns  reset_copies.sv:23 -> framer.sv:10  setup 0.000 ns
       0.46 +0.46  reset_copies.sv:23               u_reset.held_TRELLIS_FF_Q/Q
      10.44 +9.98  framer.sv:10                     u_framer.state_TRELLIS_FF_Q/LSR
  -- -0.600 ns  decode.sv:5 -> decode.sv:9
       0.46 +0.46  decode.sv:5                      u_decode.select_TRELLIS_FF_Q/Q
       4.46 +4.00                                   u_decode.hit_LUT4_Z/A
       4.67 +0.21                                   u_decode.hit_LUT4_Z/F
       9.67 +5.00                                   u_decode.take_LUT4_Z/B
       9.88 +0.21                                   u_decode.take_LUT4_Z/F
      10.48 +0.60  decode.sv:9                      u_decode.take_TRELLIS_FF_Q/DI
  worst paths (slack, cells on the path, start -> end)
"""


def run(path):
    return subprocess.run([sys.executable, str(TOOL), str(path)], capture_output=True, text=True)


def test_causes_and_route_share(tmp_path):
    report = tmp_path / "setup.txt"
    report.write_text(REPORT)
    result = run(report)
    assert result.returncode == 0, result.stderr
    lines = {line[:28].strip(): line.split() for line in result.stdout.splitlines()[1:6]}
    assert lines["reset fan-out"][-5:] == ["1", "2", "-0.900", "96%", "1"]
    # 9.60 ns of routing in 10.48 ns of delay, two LUT levels
    assert lines["control decode"][-5:] == ["1", "1", "-0.600", "92%", "1"]


def test_report_without_header_rejected(tmp_path):
    report = tmp_path / "setup.txt"
    report.write_text(REPORT.split("\n", 1)[1])
    result = run(report)
    assert result.returncode != 0
    assert "no setup_paths header" in result.stdout + result.stderr
