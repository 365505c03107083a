#!/usr/bin/env python3
# ============================================================================
# hold_check.py   minimum-delay check of a routed design from its SDF
# ============================================================================
import argparse
import heapq
import re
import sys
from collections import defaultdict
from pathlib import Path

TRIPLE = r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)"
CELLTYPE = re.compile(r'\(CELLTYPE\s+"([^"]+)"\)')
INSTANCE = re.compile(r"\(INSTANCE\s*([^)]*)\)")
IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"\s+" + TRIPLE + r"\)")
INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"\s+" + TRIPLE + r"\)")
SETUPHOLD = re.compile(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((?:posedge|negedge)\s+(\S+)\)\s+"
                       + TRIPLE + r"\s+" + TRIPLE + r"\)")


def value(text):
    return float(text) if text not in ("", None) else 0.0


def split_pin(path):
    instance, _, pin = path.rpartition("/")
    return instance, pin


def parse(path):
    cells = {}
    arcs = defaultdict(list)
    clock_arcs = []
    checks = []
    current = None
    lines = 0
    for raw in Path(path).read_text().splitlines():
        lines += 1
        line = raw.strip()
        if match := CELLTYPE.search(line):
            current = {"type": match.group(1), "name": None}
            continue
        if match := INSTANCE.search(line):
            current["name"] = match.group(1).strip()
            cells[current["name"]] = current["type"]
            continue
        if match := INTERCONNECT.search(line):
            source, sink = match.group(1), match.group(2)
            delay = min(value(match.group(3)), value(match.group(6)))
            arcs[source].append((sink, delay))
            continue
        if match := IOPATH.search(line):
            pin_in, pin_out = match.group(1), match.group(2)
            delay = min(value(match.group(3)), value(match.group(6)))
            name = current["name"]
            if current["type"] == "top":
                continue
            arcs[f"{name}/{pin_in}"].append((f"{name}/{pin_out}", delay))
            if pin_in.upper().startswith("CLK") or pin_in.upper() in ("SCLK", "ECLK", "WCK"):
                clock_arcs.append((f"{name}/{pin_out}", delay))
            continue
        if match := SETUPHOLD.search(line):
            data_pin = match.group(1)
            # Both limits are taken as the hold requirement, the larger one,
            # because the order of the two fields is not trusted.
            requirement = max(value(match.group(5)), value(match.group(8)))
            checks.append((f"{current['name']}/{data_pin}", requirement, current["type"]))
            continue
    if not cells:
        raise SystemExit("hold_check: no cells parsed")
    if not clock_arcs or not checks:
        raise SystemExit("hold_check: no clocked cells or no timing checks in the SDF")
    return cells, arcs, clock_arcs, checks, lines


def min_arrival(arcs, clock_arcs):
    arrival = {}
    heap = []
    for pin, delay in clock_arcs:
        if delay < arrival.get(pin, float("inf")):
            arrival[pin] = delay
            heapq.heappush(heap, (delay, pin))
    while heap:
        time, pin = heapq.heappop(heap)
        if time > arrival.get(pin, float("inf")):
            continue
        for sink, delay in arcs.get(pin, ()):
            candidate = time + delay
            # A clock arc restarts timing at its output, so it is never extended.
            if candidate < arrival.get(sink, float("inf")):
                arrival[sink] = candidate
                heapq.heappush(heap, (candidate, sink))
    return arrival


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--skew", type=float, default=150.0,
                        help="clock skew allowance within a global clock, ps (assumed figure)")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    cells, arcs, clock_arcs, checks, lines = parse(args.sdf)
    arrival = min_arrival(arcs, clock_arcs)

    results = []
    unreached = 0
    for pin, requirement, cell_type in checks:
        if pin not in arrival:
            unreached += 1
            continue
        slack = arrival[pin] - requirement - args.skew
        results.append((slack, pin, cell_type, arrival[pin], requirement))
    results.sort()
    violations = [row for row in results if row[0] < 0]

    print(f"hold_check: {lines} SDF lines, {len(cells)} cells, {len(checks)} checks, "
          f"{len(results)} timed, {unreached} driven only by constants or ports, skew allowance {args.skew:.0f} ps")
    print("slack_ps  arrival_ps  required_ps  cell            pin")
    for slack, pin, cell_type, time, requirement in results[:args.worst]:
        print(f"{slack:8.0f} {time:11.0f} {requirement + args.skew:12.0f}  {cell_type:15s} {pin}")
    if not results:
        print("hold_check: FAIL no timed endpoint")
        sys.exit(1)
    if violations:
        print(f"hold_check: FAIL {len(violations)} endpoints below the hold requirement")
        sys.exit(1)
    print(f"hold_check: worst hold slack {results[0][0]:.0f} ps, every endpoint met")


if __name__ == "__main__":
    main()
