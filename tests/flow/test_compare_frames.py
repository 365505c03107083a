# ============================================================================
# test_compare_frames.py   link frames of two runs, word for word
# ============================================================================
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tb" / "gate" / "compare_frames.py"
LEADING = 3
COMPARED = 40


def frame(number, salt, aligned=True):
    word0 = 0xBC << 24 | (number & 0xFFFF) << 8 | (0x8 if aligned else 0)
    return [word0] + [(number * 2654435761 + w * 40503 + salt) & 0xFFFFFFFF for w in range(1, 32)]


def frames(salt=0, first=0):
    out = [frame(0, salt + 7, aligned=False) for _ in range(LEADING)]
    return out + [frame(first + n, salt) for n in range(COMPARED)]


def write(path, frame_list, cut=0):
    words = [w for f in frame_list for w in f]
    words = words[:len(words) - cut]
    path.write_text("".join(f"{w:08x}\n" for w in words))
    return path


def case(tmp_path, last=COMPARED - 1, skip=()):
    folder = tmp_path / "case"
    folder.mkdir(exist_ok=True)
    (folder / "case.json").write_text(json.dumps(
        {"name": "train_short26", "compare": {"first_frame": 0, "last_frame": last, "skip": list(skip)}}))
    return folder


def run(case_dir, rtl, netlist):
    return subprocess.run([sys.executable, str(TOOL), str(case_dir), str(rtl), str(netlist)],
                          capture_output=True, text=True)


def test_identical_frames_pass(tmp_path):
    rtl = write(tmp_path / "rtl.hex", frames())
    netlist = write(tmp_path / "netlist.hex", frames())
    result = run(case(tmp_path), rtl, netlist)
    assert result.returncode == 0, result.stdout
    assert f"{LEADING + COMPARED} passed, 0 failed" in result.stdout


def test_one_flipped_word_fails(tmp_path):
    changed = frames()
    changed[LEADING + 17][9] ^= 1 << 12
    rtl = write(tmp_path / "rtl.hex", frames())
    netlist = write(tmp_path / "netlist.hex", changed)
    result = run(case(tmp_path), rtl, netlist)
    assert result.returncode == 1
    assert f"frame {LEADING + 17} of the dump, words [9]" in result.stdout
    assert "1 failed" in result.stdout


def test_flipped_word_in_a_leading_frame_fails(tmp_path):
    changed = frames()
    changed[0][31] ^= 1
    result = run(case(tmp_path), write(tmp_path / "rtl.hex", frames()), write(tmp_path / "netlist.hex", changed))
    assert result.returncode == 1


def test_frames_of_another_case_fail(tmp_path):
    rtl = write(tmp_path / "rtl.hex", frames())
    netlist = write(tmp_path / "netlist.hex", frames(salt=99))
    result = run(case(tmp_path), rtl, netlist)
    assert result.returncode == 1
    assert "0 passed" in result.stdout


def test_empty_file_fails(tmp_path):
    rtl = write(tmp_path / "rtl.hex", frames())
    netlist = tmp_path / "netlist.hex"
    netlist.write_text("")
    for pair in ((rtl, netlist), (netlist, rtl), (netlist, netlist)):
        result = run(case(tmp_path), *pair)
        assert result.returncode == 1
        assert "is empty" in result.stdout


def test_missing_file_fails(tmp_path):
    rtl = write(tmp_path / "rtl.hex", frames())
    result = run(case(tmp_path), rtl, tmp_path / "absent.hex")
    assert result.returncode == 1
    assert "is missing" in result.stdout


def test_file_cut_inside_a_frame_fails(tmp_path):
    rtl = write(tmp_path / "rtl.hex", frames())
    netlist = write(tmp_path / "netlist.hex", frames(), cut=5)
    result = run(case(tmp_path), rtl, netlist)
    assert result.returncode == 1
    assert "ends inside a frame" in result.stdout


def test_both_files_cut_at_a_frame_fail(tmp_path):
    short = frames()[:LEADING + COMPARED - 4]
    rtl = write(tmp_path / "rtl.hex", short)
    netlist = write(tmp_path / "netlist.hex", short)
    result = run(case(tmp_path), rtl, netlist)
    assert result.returncode == 1
    assert "lacks 4 of 40 compared frames, first 36" in result.stdout


def test_extra_frame_fails(tmp_path):
    rtl = write(tmp_path / "rtl.hex", frames())
    netlist = write(tmp_path / "netlist.hex", frames() + [frame(COMPARED, 0)])
    result = run(case(tmp_path), rtl, netlist)
    assert result.returncode == 1
    assert "dumped 43 frames, the netlist 44" in result.stdout


def test_unaligned_only_fails(tmp_path):
    unaligned = [frame(n, 0, aligned=False) for n in range(COMPARED)]
    rtl = write(tmp_path / "rtl.hex", unaligned)
    result = run(case(tmp_path), rtl, rtl)
    assert result.returncode == 1
    assert "lacks 40 of 40" in result.stdout


def test_line_that_is_not_a_word_fails(tmp_path):
    rtl = write(tmp_path / "rtl.hex", frames())
    netlist = write(tmp_path / "netlist.hex", frames())
    text = netlist.read_text().splitlines()
    text[70] = "xxxxxxxx"
    netlist.write_text("\n".join(text) + "\n")
    result = run(case(tmp_path), rtl, netlist)
    assert result.returncode == 1
    assert "line 71" in result.stdout


def test_skipped_frames_need_not_arrive(tmp_path):
    kept = frames()[:LEADING + 10] + frames()[LEADING + 15:]
    rtl = write(tmp_path / "rtl.hex", kept)
    result = run(case(tmp_path, skip=[[10, 14]]), rtl, rtl)
    assert result.returncode == 0, result.stdout


def test_named_runs_report_their_names(tmp_path):
    changed = frames()
    changed[LEADING + 5][4] ^= 1
    result = subprocess.run([sys.executable, str(TOOL), "--names", "release", "tree", str(case(tmp_path)),
                             str(write(tmp_path / "release.hex", frames())),
                             str(write(tmp_path / "tree.hex", changed + [frame(COMPARED, 0)]))],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert f"frame {LEADING + 5} of the dump, words [4]" in result.stdout
    assert "release" in result.stdout and "the release run dumped 43 frames, the tree 44" in result.stdout
