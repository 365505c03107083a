#!/usr/bin/env python3
# ============================================================================
# mutants.py   planted faults that the project's checks must catch
# ============================================================================
import argparse
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIELDS = ["id", "file", "anchor", "operator", "check", "expect"]
EXPECTED = ("caught", "equivalent", "no build")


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
        reader = csv.DictReader(handle, delimiter="\t", restval="")
        rows = [row for row in reader if not row["id"].startswith("#")]
    if reader.fieldnames != FIELDS:
        raise SystemExit(f"mutants: table header {reader.fieldnames}, want {FIELDS}")

    # An empty expect field means the row must be caught
    for row in rows:
        row["expect"] = row["expect"] or "caught"
        if None in row or "" in (row[field] for field in FIELDS) or row["operator"] not in OPERATORS \
                or row["expect"] not in EXPECTED:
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
    fresh = not Path(args.table).exists() or Path(args.table).stat().st_size == 0
    with open(args.table, "a", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        if fresh:
            writer.writerow(FIELDS)
        for row in drawn:
            writer.writerow([row[field] for field in FIELDS[:-1]])
    for row in drawn:
        print("\t".join(row[field] for field in FIELDS[:-1]))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A check must not write outside its own copy, so variables that move a
# build folder or change what a check does are dropped from its environment.
SCRUBBED = ("BUILD", "BUILD_DIR", "EXTRA", "MUTATE")
LINT = ("verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP "
        "--top-module javelina_top -GL=24 tb/models/*.sv $(grep -v '^//' flow/rtl_files.f)")


def copy_tree(work):
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(ROOT, work, ignore=shutil.ignore_patterns("build", ".git"), symlinks=True)
    (work / "build").mkdir()


def plant(row, work):
    copy_tree(work)
    target = work / row["file"]
    lines, index = find_line(target.read_text(), row["anchor"])
    mutated = OPERATORS[row["operator"]](lines[index])
    if mutated is None or mutated == lines[index]:
        raise SystemExit(f"mutants: {row['id']} operator {row['operator']} does not apply")
    lines[index] = mutated
    target.write_text("\n".join(lines))


def in_design(path):
    listed = (ROOT / "flow" / "rtl_files.f").read_text().split()
    return path in listed


def execute(name, command, work, log, timeout, lint=False):
    environment = {key: value for key, value in os.environ.items() if key not in SCRUBBED}
    with open(log, "w") as handle:
        if lint:
            handle.write(f"$ {LINT}\n")
            handle.flush()
            result = subprocess.run(LINT, shell=True, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment)
            if result.returncode != 0:
                return name, "no build", 0.0
        handle.write(f"$ {command}\n")
        handle.flush()

        # A timed-out check is stopped with its whole process group, simulators included
        began = time.monotonic()
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return name, "time-out", time.monotonic() - began
        handle.write(f"$ exit {code}\n")
    return name, verdict(code, Path(log).read_text(errors="replace")), time.monotonic() - began


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# A check exits 0 when it passes, 1 when a comparison or an assertion fails
# and 3 when a build of the design or of its testbench fails. Any other exit,
# and an exit 1 with a crash in the log, is a check error and never a catch.
TEST_FAILED = 1
BUILD_FAILED = 3
CRASHES = ("Traceback (most recent call last)", "Segmentation fault", "Aborted", "Bus error",
           "Illegal instruction", "Floating point exception", "Killed", "core dumped",
           "killed by signal", "Internal Error")


def verdict(code, text):
    if code == 0:
        return "missed"
    if code == BUILD_FAILED:
        return "no build"
    if code == TEST_FAILED and not any(crash in text for crash in CRASHES):
        return "caught"
    return "check error"


def tail(path, count):
    return "\n".join(Path(path).read_text(errors="replace").splitlines()[-count:])


def run(args):
    began = time.monotonic()
    rows = read_table(args.table)
    if len(rows) < 3:
        raise SystemExit("mutants: fewer than three planted faults")
    chosen = [row for row in rows if not args.only or row["id"] in args.only]
    if args.only and len(chosen) != len(set(args.only)):
        raise SystemExit(f"mutants: unknown id in {args.only}")
    if args.jobs < 1:
        raise SystemExit("mutants: --jobs must be at least 1")
    if any(in_design(row["file"]) for row in chosen) and not shutil.which("verilator"):
        raise SystemExit("mutants: verilator is missing, so no row can be elaborated")
    top = ROOT / "build" / "mutants"
    (top / "logs").mkdir(parents=True, exist_ok=True)
    checks = sorted({row["check"] for row in chosen})

    # Copies and planted faults, before any check runs
    for number, check in enumerate(checks):
        copy_tree(top / f"baseline{number}")
    for row in chosen:
        plant(row, top / row["id"])

    # Every check must pass on the unchanged tree, or a catch means nothing
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(execute, check, check, top / f"baseline{number}",
                               top / "logs" / f"baseline{number}.log", args.timeout)
                   for number, check in enumerate(checks)]
    baseline = {}
    for number, future in enumerate(futures):
        check, outcome, seconds = future.result()
        outcome = "passed" if outcome == "missed" else outcome
        baseline[check] = seconds
        print(f"baseline {outcome:11s} {seconds:5.0f} s  {check}", flush=True)
        if outcome == "passed":
            shutil.rmtree(top / f"baseline{number}")
        else:
            print(tail(top / "logs" / f"baseline{number}.log", 20))
    failing = [number for number in range(len(checks)) if (top / f"baseline{number}").exists()]
    if failing:
        raise SystemExit(f"mutants: {len(failing)} checks fail on the unchanged tree")

    # Longest checks start first, and results are printed in table order
    order = sorted(chosen, key=lambda row: -baseline[row["check"]])
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {row["id"]: pool.submit(execute, row["id"], row["check"], top / row["id"],
                                          top / "logs" / f"{row['id']}.log", args.timeout,
                                          lint=in_design(row["file"]))
                   for row in order}

    # A row fails the run when its verdict is not the one the table lists
    listed = {"caught": "caught", "equivalent": "missed", "no build": "no build"}
    counts = {}
    off = []
    for row in chosen:
        _, outcome, seconds = futures[row["id"]].result()
        counts[outcome] = counts.get(outcome, 0) + 1
        note = ""
        if outcome != listed[row["expect"]]:
            off.append(row["id"])
            note = f"  (listed {row['expect']})"
        elif row["expect"] != "caught":
            note = f"  (listed {row['expect']})"
        if outcome == "caught":
            shutil.rmtree(top / row["id"])
        print(f"{row['id']:5s} {outcome:11s} {seconds:5.0f} s  {row['operator']:16s} "
              f"{row['file']}: {row['anchor'][:60]}{note}")
        if outcome == "no build" and row["id"] in off:
            print(f"      {row['id']} does not build, which is not a catch; list it as no build "
                  f"and draw another fault for its unit")
        elif outcome == "time-out":
            print(f"      {row['id']} ran past {args.timeout} s, which is not a catch")
        elif outcome == "check error":
            print(f"      {row['id']} stopped its check with an error, which is not a catch")

    summary = ", ".join(f"{counts[name]} {name}" for name in ("caught", "missed", "no build", "check error",
                                                             "time-out") if name in counts)
    print(f"mutants: {len(checks)} baselines and {len(chosen)} rows in {time.monotonic() - began:.0f} s, "
          f"{args.jobs} at a time, logs in {top / 'logs'}")
    print(f"mutants: {summary}")
    if off:
        print(f"mutants: FAIL {len(off)} rows off their listed verdict: {' '.join(off)}")
        sys.exit(1)
    print("mutants: every row has its listed verdict")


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
    two.add_argument("--jobs", type=int, default=int(os.environ.get("MUTANT_JOBS", 6)))
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
