#!/usr/bin/env python3
# ============================================================================
# path_causes.py   failing setup paths sorted by cause
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUP = re.compile(r"^\s+(\d+)\s+(-?\d+\.\d+)\s+(.+?) -> (.+)$")
DETAIL = re.compile(r"^\s+-- (-?\d+\.\d+) ns\s+(.+?) -> (.+?)(?:\s+setup\s+-?\d+\.\d+ ns)?$")
HOP = re.compile(r"^\s+(\d+\.\d+) ([+-]\d+\.\d+)\s+(?:(\S+)\s+)?(\S+)$")
CLOCK = re.compile(r"^== (\S+)\s+period")
CELL_OUTPUTS = re.compile(r"/(F\d?|Q\d?|FCO|OFX\d|DO[AB]?\d+|P\d+|R\d+|S[01]|CDIVX|CLKO)$")
CARRY_INPUTS = re.compile(r"/FCI$")
RESET_SOURCES = ("reset_copies.sv", "reset_sync.sv")
CAUSES = ["reset fan-out", "memory or multiplier output", "arithmetic", "control decode",
          "routing between regions"]
LONG_ROUTE_NS = 3.0


# ----------------------------------------------------------------------------
# Report reading
# ----------------------------------------------------------------------------
def read_report(path):
    """Failing groups and their pin-by-pin worst paths, by clock."""
    groups = []
    paths = []
    clock = None
    current = None
    for line in Path(path).read_text().splitlines():
        if match := CLOCK.match(line):
            clock = match.group(1)
            current = None
            continue
        if match := DETAIL.match(line):
            current = {"clock": clock, "slack": float(match.group(1)), "start": match.group(2).strip(),
                       "end": match.group(3).strip(), "hops": []}
            paths.append(current)
            continue
        if current is not None and (match := HOP.match(line)):
            current["hops"].append((float(match.group(2)), match.group(4)))
            continue
        if match := GROUP.match(line):
            if float(match.group(2)) < 0 and clock:
                groups.append({"clock": clock, "count": int(match.group(1)), "slack": float(match.group(2)),
                               "start": match.group(3).strip(), "end": match.group(4).strip()})
            current = None
            continue
        if line.startswith("  worst paths"):
            current = None
    if not line_count_ok(path):
        raise SystemExit(f"path_causes: {path} has no setup_paths header")
    return groups, paths


def line_count_ok(path):
    return Path(path).read_text().startswith("setup_paths:")


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def measure(path):
    route = cell = longest = 0.0
    levels = 0
    carry = memory = False
    for delta, pin in path["hops"]:
        if CELL_OUTPUTS.search(pin) or CARRY_INPUTS.search(pin):
            cell += delta
            levels += pin.endswith("/F")
            carry |= "CCU2" in pin
            memory |= bool(re.search(r"/(DO[AB]?\d+|P\d+|R\d+)$", pin))
        else:
            route += delta
            longest = max(longest, delta)
    return {"route": route, "cell": cell, "longest": longest, "levels": levels, "carry": carry,
            "memory": memory, "end_pin": path["hops"][-1][1].rpartition("/")[2] if path["hops"] else ""}


def cause(path, figures):
    if path["start"].startswith(RESET_SOURCES) or figures["end_pin"] == "LSR" and figures["levels"] == 0:
        return "reset fan-out"
    if figures["memory"]:
        return "memory or multiplier output"
    if figures["carry"]:
        return "arithmetic"
    if figures["levels"] >= 2:
        return "control decode"
    return "routing between regions"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="setup.txt files written by setup_paths.py")
    parser.add_argument("--paths", action="store_true", help="list every classified path")
    args = parser.parse_args()

    totals = defaultdict(lambda: {"endpoints": 0, "paths": 0, "route": 0.0, "delay": 0.0, "long": 0,
                                  "worst": 0.0})
    unmatched = 0
    for report in args.reports:
        groups, paths = read_report(report)
        run = Path(report).parent.name
        by_group = {}
        for path in paths:
            if not path["hops"]:
                raise SystemExit(f"path_causes: no hops under a detailed path in {report}")
            by_group.setdefault((path["clock"], path["start"], path["end"]), path)
        for group in groups:
            path = by_group.get((group["clock"], group["start"], group["end"]))
            if path is None:
                unmatched += group["count"]
                continue
            figures = measure(path)
            kind = cause(path, figures)
            entry = totals[kind]
            entry["endpoints"] += group["count"]
            entry["paths"] += 1
            entry["route"] += figures["route"]
            entry["delay"] += figures["route"] + figures["cell"]
            entry["long"] += figures["longest"] >= LONG_ROUTE_NS
            entry["worst"] = min(entry["worst"], group["slack"])
            if args.paths:
                print(f"{run:12s} {group['clock']:9s} {group['slack']:7.3f} {group['count']:4d}  {kind:28s} "
                      f"route {figures['route']:5.2f} of {figures['route'] + figures['cell']:5.2f} ns  "
                      f"longest {figures['longest']:5.2f}  levels {figures['levels']}  "
                      f"{group['start']} -> {group['end']}")

    print("cause                         groups  endpoints  worst_ns  route_share  longest_route_over_3ns")
    for kind in CAUSES:
        entry = totals.get(kind)
        if not entry:
            print(f"{kind:28s} {0:7d} {0:10d}  {'-':>8s}  {'-':>11s}  {'-':>6s}")
            continue
        share = entry["route"] / entry["delay"] if entry["delay"] else 0.0
        print(f"{kind:28s} {entry['paths']:7d} {entry['endpoints']:10d}  {entry['worst']:8.3f}  "
              f"{share * 100:10.0f}%  {entry['long']:6d}")
    print(f"failing endpoints in groups without a detailed path: {unmatched}")
    if not totals:
        print("path_causes: no failing path classified")


if __name__ == "__main__":
    sys.exit(main())
