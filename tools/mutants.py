#!/usr/bin/env python3
# ============================================================================
# mutants.py   planted faults that the project's checks must catch
# ============================================================================
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIELDS = ["id", "file", "anchor", "operator", "check"]


# ----------------------------------------------------------------------------
# Fault operators
# ----------------------------------------------------------------------------
def outside_brackets(line, start):
    return line[:start].count("[") == line[:start].count("]")


def op_flip_compare(line):
    # Only comparisons inside parentheses, so a non-blocking assignment is never taken
    for old, new in (("==", "!="), ("!=", "=="), (">=", "<"), ("<=", ">"), (" < ", " >= "), (" > ", " <= ")):
        for match in re.finditer(re.escape(old), line):
            depth = line[:match.start()].count("(") - line[:match.start()].count(")")
            if depth > 0:
                return line[:match.start()] + new + line[match.end():]
    return None


def op_off_by_one(line):
    # Constants in bit selects are skipped, because a wider select is often truncated away
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", line):
        if outside_brackets(line, match.start(1)):
            value = int(match.group(1)) + 1
            return line[:match.start(1)] + str(value) + line[match.end(1):]
    return None


def op_swap_add_sub(line):
    match = re.search(r"(?<=\w|\)|\]) ([+-]) (?=\w|\()", line)
    if not match:
        return None
    sign = "-" if match.group(1) == "+" else "+"
    return line[:match.start(1)] + sign + line[match.end(1):]


def op_invert_condition(line):
    match = re.search(r"\bif \(", line)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(line)):
        depth += {"(": 1, ")": -1}.get(line[index], 0)
        if depth == 0:
            condition = line[match.end():index]
            return line[:match.start()] + f"if (!({condition}))" + line[index + 1:]
    return None


def op_drop_line(line):
    return ""


def op_halve_value(line):
    match = re.search(r"(\d+(?:\.\d+)?)\s*MHZ", line, re.I)
    if not match:
        return None
    return line[:match.start(1)] + f"{float(match.group(1)) / 2:g}" + line[match.end(1):]


OPERATORS = {
    "flip_compare": op_flip_compare,
    "off_by_one": op_off_by_one,
    "swap_add_sub": op_swap_add_sub,
    "invert_condition": op_invert_condition,
    "drop_line": op_drop_line,
    "halve_value": op_halve_value,
}
RTL_OPERATORS = ["flip_compare", "off_by_one", "swap_add_sub", "invert_condition"]
CONSTRAINT_OPERATORS = ["halve_value", "drop_line"]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def read_table(path):
    with open(path, newline="") as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if not row["id"].startswith("#")]
    for row in rows:
        if set(row) != set(FIELDS) or row["operator"] not in OPERATORS:
            raise SystemExit(f"mutants: bad table row {row}")
    return rows


def find_line(text, anchor):
    lines = text.split("\n")
    hits = [index for index, line in enumerate(lines) if anchor in line]
    if len(hits) != 1:
        raise SystemExit(f"mutants: anchor {anchor!r} matches {len(hits)} lines")
    return lines, hits[0]


def draw(args):
    rng = random.Random(args.seed)
    rows = read_table(args.table) if Path(args.table).exists() else []
    next_id = max([int(row["id"][1:]) for row in rows], default=0) + 1
    files = [Path(name) for name in args.files]
    drawn = []
    while len(drawn) < args.count:
        path = rng.choice(files)
        text = (ROOT / path).read_text()
        lines = text.split("\n")
        index = rng.randrange(len(lines))
        line = lines[index].strip()
        if not line or line.startswith(("//", "#")) or len(line) < 12:
            continue
        names = CONSTRAINT_OPERATORS if path.suffix == ".lpf" else RTL_OPERATORS
        operator = rng.choice(names)
        if OPERATORS[operator](lines[index]) in (None, lines[index]):
            continue
        if sum(1 for other in lines if line in other) != 1:
            continue
        drawn.append({"id": f"M{next_id}", "file": str(path), "anchor": line,
                      "operator": operator, "check": args.check})
        next_id += 1
    with open(args.table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t")
        if not rows and Path(args.table).stat().st_size == 0:
            writer.writeheader()
        writer.writerows(drawn)
    for row in drawn:
        print("\t".join(row[field] for field in FIELDS))


def run(args):
    rows = read_table(args.table)
    if len(rows) < 3:
        raise SystemExit("mutants: fewer than three planted faults")
    # Every check must pass on the unchanged tree, or a catch means nothing
    base = ROOT / "build" / "mutants" / "baseline"
    if base.exists():
        shutil.rmtree(base)
    shutil.copytree(ROOT, base, ignore=shutil.ignore_patterns("build", ".git"), symlinks=True)
    (base / "build").mkdir()
    for check in sorted({row["check"] for row in rows if not args.only or row["id"] in args.only}):
        result = subprocess.run(check, shell=True, cwd=base, capture_output=True, text=True, timeout=args.timeout)
        if result.returncode != 0:
            print(result.stdout[-2000:], result.stderr[-2000:])
            raise SystemExit(f"mutants: check fails on the unchanged tree: {check}")
        print(f"baseline passes: {check}")

    caught = missed = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        work = ROOT / "build" / "mutants" / row["id"]
        if work.exists():
            shutil.rmtree(work)
        shutil.copytree(ROOT, work, ignore=shutil.ignore_patterns("build", ".git"), symlinks=True)
        (work / "build").mkdir()
        target = work / row["file"]
        lines, index = find_line(target.read_text(), row["anchor"])
        mutated = OPERATORS[row["operator"]](lines[index])
        if mutated is None or mutated == lines[index]:
            raise SystemExit(f"mutants: {row['id']} operator {row['operator']} does not apply")
        lines[index] = mutated
        target.write_text("\n".join(lines))
        result = subprocess.run(row["check"], shell=True, cwd=work, capture_output=True, text=True,
                                timeout=args.timeout)
        verdict = "caught" if result.returncode != 0 else "MISSED"
        caught += result.returncode != 0
        missed += result.returncode == 0
        print(f"{row['id']:5s} {verdict:7s} {row['operator']:16s} {row['file']}: {row['anchor'][:60]}")
    print(f"mutants: {caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("draw")
    one.add_argument("table")
    one.add_argument("--seed", type=int, required=True)
    one.add_argument("--count", type=int, default=1)
    one.add_argument("--check", required=True)
    one.add_argument("files", nargs="+")
    two = sub.add_parser("run")
    two.add_argument("table")
    two.add_argument("--only", nargs="*")
    two.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
