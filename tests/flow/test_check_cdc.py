# ============================================================================
# test_check_cdc.py   clock-crossing check on a two-clock block
# ============================================================================
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "cdc"
TOOL = ROOT / "tools" / "check_cdc.py"


def netlist(tmp_path, define=None):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is missing")
    path = tmp_path / f"crossings_{define or 'clean'}.json"
    option = f"-D {define} " if define else ""
    script = (f"read_slang {option}{CASES / 'crossings.sv'} --top crossings; hierarchy -top crossings; "
              f"proc; flatten; opt_clean; write_json {path}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, capture_output=True)
    return path


def check(path, exceptions=CASES / "exceptions.tsv"):
    result = subprocess.run([sys.executable, str(TOOL), str(path), "--exceptions", str(exceptions),
                             "--top", "crossings"], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_clean_block_passes(tmp_path):
    code, output = check(netlist(tmp_path))
    assert code == 0, output
    assert "excepted rule 1 0, rule 2 1, rule 3 1 by 2 of 2 exceptions" in output
    assert "check_cdc: PASS" in output


def test_decoded_input_fails(tmp_path):
    code, output = check(netlist(tmp_path, "DECODED"))
    assert code == 1
    assert "rule 1  state (clk_a) -> busy_first.D (clk_b), 1 bit: through $reduce_bool busy" in output


def test_first_flop_into_logic_fails(tmp_path):
    code, output = check(netlist(tmp_path, "ONE_FLOP"))
    assert code == 1
    assert "rule 2  busy (clk_a) -> busy_first.D (clk_b), 1 bit: feeds $logic_and seen" in output


def test_binary_bus_fails_and_its_gray_exception_is_stale(tmp_path):
    code, output = check(netlist(tmp_path, "BINARY"))
    assert code == 1
    assert "rule 3  count -> bus_first.D [3]" in output
    assert "exception on line 2 (rule 3, count_gray -> bus_first.D) matches no violation" in output


def test_inverted_and_falling_edge_clock_is_one_domain(tmp_path):
    code, output = check(netlist(tmp_path, "INVERTED"))
    assert code == 0, output
    assert "clk_b                    rising      7   falling    2" in output


def test_clock_from_logic_is_an_error(tmp_path):
    code, output = check(netlist(tmp_path, "GATED"))
    assert code == 2
    assert "busy_gated: clock traced to $logic_and" in output


def test_unused_exception_fails(tmp_path):
    exceptions = tmp_path / "exceptions.tsv"
    exceptions.write_text((CASES / "exceptions.tsv").read_text()
                          + "1\tstate\tbusy_first.D\tA decode that the clean block does not have at all.\n")
    code, output = check(netlist(tmp_path), exceptions)
    assert code == 1
    assert "exception on line 4 (rule 1, state -> busy_first.D) matches no violation" in output


def test_malformed_exception_is_an_error(tmp_path):
    exceptions = tmp_path / "exceptions.tsv"
    exceptions.write_text("3 count_gray bus_first.D Gray count of the sending side\n")
    code, output = check(netlist(tmp_path), exceptions)
    assert code == 2
    assert "expected rule, source, sink and reason separated by tabs" in output


def test_missing_netlist_is_an_error(tmp_path):
    code, output = check(tmp_path / "none.json")
    assert code == 2
    assert "cannot read netlist" in output
