#!/usr/bin/env python3
# ============================================================================
# timing_summary.py   clock, crossing and utilization figures of a run
# ============================================================================
import json
import re
import sys
from pathlib import Path

FREQ = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CROSS = re.compile(r"Max delay (posedge|negedge) (\S+)\s+-> (posedge|negedge) (\S+)\s*: ([\d.]+) ns")
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL",
             "ECLKSYNCB", "CLKDIVF", "IDDRX1F", "ODDRX1F", "ODDRX2F", "DELAYF", "DELAYG", "DCCA"]


def parse_log(text):
    # The last block of figures is the post-route one.
    blocks = text.split("Info: Routing")
    tail = blocks[-1] if len(blocks) > 1 else text
    clocks = {name: (float(fmax), status, float(target)) for name, fmax, status, target in FREQ.findall(tail)}
    crossings = {(src, dst): float(ns) for _, src, _, dst, ns in CROSS.findall(tail)}
    return clocks, crossings, len(blocks) > 1


def load_bounds(path):
    bounds = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"timing_summary: unparsed bound line: {line!r}")
        bounds[(fields[0], fields[1])] = float(fields[2])
    return bounds


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: timing_summary.py NEXTPNR_LOG REPORT_JSON [CROSSING_BOUNDS]")
    log_path, report_path = Path(sys.argv[1]), Path(sys.argv[2])
    failures = []

    if not log_path.exists():
        raise SystemExit(f"timing_summary: missing log {log_path}")
    clocks, crossings, routed = parse_log(log_path.read_text())
    if not routed:
        failures.append("log has no routing section")
    if not clocks:
        failures.append("log has no clock figures")

    # Clocks
    print("clock                                     fmax_MHz  target_MHz  margin  result")
    for name, (fmax, status, target) in sorted(clocks.items()):
        margin = fmax / target - 1.0
        print(f"{name:40s} {fmax:9.2f} {target:11.2f} {margin:+7.1%}  {status}")
        if status != "PASS":
            failures.append(f"clock {name} at {fmax:.2f} MHz misses {target:.2f} MHz")

    # Crossings
    bounds = load_bounds(sys.argv[3]) if len(sys.argv) > 3 else {}
    if len(sys.argv) > 3 and not bounds:
        failures.append(f"crossing bound file {sys.argv[3]} has no entries")
    if crossings:
        print()
        print("crossing                                                       max_ns  bound_ns")
    for (src, dst), ns in sorted(crossings.items()):
        bound = bounds.get((src, dst))
        text = f"{bound:8.2f}" if bound is not None else "    none"
        print(f"{src + ' -> ' + dst:60s} {ns:8.2f} {text}")
        if bounds and bound is None:
            failures.append(f"crossing {src} -> {dst} has no bound")
        elif bound is not None and ns > bound:
            failures.append(f"crossing {src} -> {dst} at {ns:.2f} ns exceeds {bound:.2f} ns")

    # Utilization
    if not report_path.exists():
        failures.append(f"missing report {report_path}")
    else:
        report = json.loads(report_path.read_text())
        use = report.get("utilization", {})
        print()
        print("resource        used  available   share")
        for cell in RESOURCES:
            if cell in use:
                used, available = use[cell]["used"], use[cell]["available"]
                print(f"{cell:14s} {used:5d} {available:10d} {used / max(available, 1):7.1%}")

    if failures:
        print()
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print()
    print("timing: every clock met")


if __name__ == "__main__":
    main()
