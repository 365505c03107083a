# ============================================================================
# test_mutants.py   planted-fault verdicts and table rows
# ============================================================================
import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("mutants", ROOT / "tools" / "mutants.py")
mutants = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(mutants)

HEADER = "id\tfile\tanchor\toperator\tcheck\texpect\r\n"
ROW = "M1\trtl/link/link_framer.sv\telse if (a_word == 5'(TAG_WORD))\tinvert_condition\tbash tb/unit/link/run.sh"


def table(tmp_path, text):
    path = tmp_path / "mutants.tsv"
    path.write_text(text, newline="")
    return path


# Verdicts from the exit status and the output
@pytest.mark.parametrize("code, text, verdict", [
    (0, "PASS", "missed"),
    (1, "FAIL  lane\n", "caught"),
    (3, "run.sh: build failed\n", "no build"),
    (2, "usage\n", "check error"),
    (139, "", "check error"),
    (1, "Traceback (most recent call last):\n  File x\n", "check error"),
    (1, "run.sh: line 24: 4711 Segmentation fault (core dumped) ./tb\nFAIL  main\n", "check error"),
    (1, "filterbank: simulator killed by signal 11\n", "check error"),
])
def test_verdict(code, text, verdict):
    assert mutants.verdict(code, text) == verdict


def test_build_failure_is_never_a_catch():
    assert mutants.verdict(mutants.BUILD_FAILED, "%Error: x.sv:3: syntax error\n") != "caught"


# Table
def test_empty_expect_means_caught(tmp_path):
    rows = mutants.read_table(table(tmp_path, HEADER + ROW + "\r\n" + ROW.replace("M1", "M2") + "\tequivalent\r\n"))
    assert [row["expect"] for row in rows] == ["caught", "equivalent"]


def test_no_build_listed(tmp_path):
    rows = mutants.read_table(table(tmp_path, HEADER + ROW + "\tno build\r\n"))
    assert rows[0]["expect"] == "no build"


def test_unknown_expect_fails(tmp_path):
    with pytest.raises(SystemExit, match="bad table row"):
        mutants.read_table(table(tmp_path, HEADER + ROW + "\tbuild failure\r\n"))


def test_extra_field_fails(tmp_path):
    with pytest.raises(SystemExit, match="bad table row"):
        mutants.read_table(table(tmp_path, HEADER + ROW + "\tcaught\tspare\r\n"))


def test_old_header_fails(tmp_path):
    with pytest.raises(SystemExit, match="table header"):
        mutants.read_table(table(tmp_path, HEADER.replace("\texpect", "") + ROW + "\r\n"))


def test_committed_table_reads():
    rows = mutants.read_table(ROOT / "tests" / "mutants.tsv")
    assert {row["expect"] for row in rows} <= set(mutants.EXPECTED)
    assert any(row["id"] == "M5" and row["expect"] == "equivalent" for row in rows)
