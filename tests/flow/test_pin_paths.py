# ============================================================================
# test_pin_paths.py   pin to register delays from a routed SDF
# ============================================================================
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "pin_paths.py"
CASES = ROOT / "tests" / "cases" / "pin_paths"
SDF = CASES / "two_pins.sdf"
LPF = CASES / "pins.lpf"


def run(sdf, *options, lpf=LPF):
    return subprocess.run([sys.executable, str(TOOL), str(sdf), str(lpf), *options], capture_output=True, text=True)


def row(output, port, path):
    for line in output.splitlines():
        fields = line.split()
        if fields[:2] == [port, path]:
            return fields
    raise AssertionError(f"no {port} {path} row in\n{output}")


def test_every_pin_path_listed():
    result = run(SDF)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pin_paths: PASS 8 pin paths" in result.stdout
    assert row(result.stdout, "qspi_sck", "clock")[3:6] == ["DCCA", "0.250", "0.250"]


def test_io_cell_register_paths():
    # pad to PADDI and IOLDO to pad are the fixed wires of the I/O cell
    result = run(SDF)
    assert row(result.stdout, "qspi_io[0]", "in")[2:6] == ["1", "SIOLOGIC", "0.050", "0.050"]
    assert row(result.stdout, "qspi_io[0]", "out")[2:6] == ["1", "SIOLOGIC", "0.100", "0.100"]


def test_fabric_paths_through_logic():
    # 2.0 to 3.0 ns into the inverter, 0.141 to 0.161 ns through it, 0.3 to 0.4 ns to T
    result = run(SDF)
    assert row(result.stdout, "qspi_io[0]", "enable")[2:7] == ["1", "TRELLIS_FF", "2.441", "3.561", "0.395"]
    # the M input is reached first, the decode LUT gives the largest delay into DI
    assert row(result.stdout, "qspi_io[1]", "in")[2:6] == ["2", "TRELLIS_FF", "3.100", "3.761"]
    # the reset LUT stops at the LSR inputs, the synchronizer is reached directly
    assert row(result.stdout, "qspi_cs_n", "in")[2:6] == ["3", "TRELLIS_FF", "2.800", "3.861"]


def test_fabric_register_fails_the_io_cell_rule():
    result = run(SDF, "--io-register", r"qspi_io")
    assert result.returncode == 1
    assert "FAIL qspi_io[1] in: first register is TRELLIS_FF, not an I/O cell" in result.stdout
    assert "FAIL qspi_io[1] out: register is TRELLIS_FF, not an I/O cell" in result.stdout
    assert "qspi_io[0] in:" not in result.stdout
    assert run(SDF, "--io-register", r"qspi_io\[0\]").returncode == 0


def test_missing_pad_fails(tmp_path):
    sdf = tmp_path / "missing.sdf"
    sdf.write_text(SDF.read_text().replace("(INSTANCE qspi_io\\[1\\]\\$tr_io)", "(INSTANCE spare\\$tr_io)"))
    result = run(sdf)
    assert result.returncode == 1
    assert "FAIL qspi_io[1]: no pad cell qspi_io[1]$tr_io in the SDF" in result.stdout


def test_unconnected_pad_fails(tmp_path):
    sdf = tmp_path / "unconnected.sdf"
    lines = [line for line in SDF.read_text().splitlines(keepends=True) if "qspi_cs_n\\$tr_io/O" not in line]
    sdf.write_text("".join(lines))
    result = run(sdf)
    assert result.returncode == 1
    assert "FAIL qspi_cs_n: the pad cell has no routed connection" in result.stdout


def test_pad_without_register_fails(tmp_path):
    sdf = tmp_path / "dangling.sdf"
    sdf.write_text(SDF.read_text().replace("u_reset.u_cs_n.stage_TRELLIS_FF_Q/M (2800", "u_spare_LUT4_Z/A (2800")
                   .replace("u_qspi.transaction_reset_LUT4_Z/C (3000", "u_spare_LUT4_Z/B (3000"))
    result = run(sdf)
    assert result.returncode == 1
    assert "FAIL qspi_cs_n: the pad output reaches no register" in result.stdout


def test_unparsed_line_fails(tmp_path):
    sdf = tmp_path / "unparsed.sdf"
    sdf.write_text(SDF.read_text().replace("qspi_io\\[0\\]\\$tr_io\\$IOL/PADDI (50:50:50) (50:50:50)",
                                           "qspi_io\\[0\\]\\$tr_io\\$IOL/PADDI (50:50:50)"))
    result = run(sdf)
    assert result.returncode == 1
    assert "FAIL unparsed SDF line" in result.stderr


def test_unmatched_ports_fail():
    result = run(SDF, "--ports", "^sram_")
    assert result.returncode == 1
    assert "no constrained port matches" in result.stderr


def test_limits():
    # the enable of qspi_io[0] takes 3.561 ns, that of qspi_io[1] 2.561 ns
    assert run(SDF, "--limit", r"qspi_io:enable:3.6").returncode == 0
    result = run(SDF, "--limit", r"qspi_io:enable:3.0")
    assert result.returncode == 1
    assert "FAIL qspi_io[0] enable: 3.561 ns exceeds the limit of 3.000 ns" in result.stdout
    assert "qspi_io[1] enable:" not in result.stdout


def test_limit_without_path_fails():
    result = run(SDF, "--limit", r"qspi_sck:in:1.0")
    assert result.returncode == 1
    assert "limit qspi_sck:in matches no pin path" in result.stdout
    assert run(SDF, "--limit", r"qspi_io:sideways:1.0").returncode == 1
