#!/usr/bin/env python3
# ============================================================================
# compare_frames.py   link frames of two runs, word for word
# ============================================================================
import json
import re
import sys
from pathlib import Path

FRAME_WORDS = 32
SYNC = 0xBC
WORD = re.compile(r"[0-9a-fA-F]{8}")
SHOWN = 8


class Bad(Exception):
    pass


def read_frames(path):
    path = Path(path)
    if not path.is_file():
        raise Bad(f"{path} is missing")
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if not WORD.fullmatch(line):
            raise Bad(f"{path} line {number}: {line[:40]!r} is not one 32-bit word")
    if not lines:
        raise Bad(f"{path} is empty")
    if len(lines) % FRAME_WORDS:
        raise Bad(f"{path} ends inside a frame: {len(lines)} words, {len(lines) % FRAME_WORDS} after the last whole frame")
    words = [int(line, 16) for line in lines]
    return [words[i:i + FRAME_WORDS] for i in range(0, len(words), FRAME_WORDS)]


def frame_numbers(frames, first):
    """Frame number of every aligned frame, unwrapped from the 16-bit counter as the testbench does."""
    numbers = {}
    last = None
    for position, frame in enumerate(frames):
        word = frame[0]
        if word >> 24 != SYNC or not word >> 3 & 1:
            continue
        reference = first if last is None else last + 1
        number = (reference & ~0xFFFF) | (word >> 8 & 0xFFFF)
        if number > reference + 32768:
            number -= 65536
        if number < reference - 32768:
            number += 65536
        numbers[number] = position
        last = number
    return numbers


def compared_range(case_dir):
    path = Path(case_dir) / "case.json"
    if not path.is_file():
        raise Bad(f"{path} is missing")
    case = json.loads(path.read_text())
    first = case["compare"]["first_frame"]
    last = case["compare"]["last_frame"]
    skipped = set()
    for begin, end in case["compare"].get("skip", []):
        skipped.update(range(begin, end + 1))
    wanted = [f for f in range(first, last + 1) if f not in skipped]
    if not wanted:
        raise Bad(f"{path} compares no frame")
    return case["name"], first, wanted


def main(argv):
    names = ["RTL", "netlist"]
    if len(argv) == 7 and argv[1] == "--names":
        names = argv[2:4]
        argv = argv[:1] + argv[4:]
    if len(argv) != 4:
        print("usage: compare_frames.py [--names FIRST SECOND] CASE_DIR RTL_FRAMES NETLIST_FRAMES", file=sys.stderr)
        return 2
    try:
        name, first, wanted = compared_range(argv[1])
        runs = {names[0]: read_frames(argv[2]), names[1]: read_frames(argv[3])}

        # Both runs must reach every compared frame
        for run, frames in runs.items():
            numbers = frame_numbers(frames, first)
            missing = [f for f in wanted if f not in numbers]
            if missing:
                raise Bad(f"{run} run of {name} lacks {len(missing)} of {len(wanted)} compared frames, "
                          f"first {missing[0]}")
    except Bad as error:
        print(f"compare_frames: {error}")
        return 1

    rtl = runs[names[0]]
    netlist = runs[names[1]]
    differ = []
    for position in range(min(len(rtl), len(netlist))):
        words = [w for w in range(FRAME_WORDS) if rtl[position][w] != netlist[position][w]]
        if words:
            differ.append(position)
            if len(differ) <= SHOWN:
                w = words[0]
                print(f"compare_frames: frame {position} of the dump, words {words[:6]}: "
                      f"word {w} {netlist[position][w]:08x}, {names[0]} {rtl[position][w]:08x}")
    count = len(rtl) if len(rtl) == len(netlist) else max(len(rtl), len(netlist))
    if len(rtl) != len(netlist):
        print(f"compare_frames: the {names[0]} run dumped {len(rtl)} frames, the {names[1]} {len(netlist)}")
    same = min(len(rtl), len(netlist)) - len(differ)
    print(f"compare_frames: {name}: {same} passed, {count - same} failed "
          f"({count} frames in the dump, {len(wanted)} of them compared with the model)")
    return 0 if same == count else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
