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
CRITICAL = re.compile(r"Critical path report for clock '([^']+)' \((posedge|negedge) -> (posedge|negedge)\)")
SETUP = re.compile(r"== (\S+)\s+period [\d.]+ ns\s+endpoints \d+\s+below -?[\d.]+ ns \d+\s+worst (-?[\d.]+) ns")
PLL_ONLY = {"ref_10m"}
# Clock skew within one global network, an assumed figure shared with the
# hold check. It is added to every crossing delay before the bound is
# applied, and every clock needs at least this setup slack in both views,
# because neither view holds clock skew.
SKEW_NS = 0.15
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL",
             "ECLKSYNCB", "CLKDIVF", "IDDRX1F", "ODDRX1F", "ODDRX2F", "DELAYF", "DELAYG", "DCCA"]


def parse_log(text):
    # The last block of figures is the post-route one.
    blocks = text.split("Info: Routing")
    tail = blocks[-1] if len(blocks) > 1 else text
    clocks = {name: (float(fmax), status, float(target)) for name, fmax, status, target in FREQ.findall(tail)}
    half = {name: launch != capture for name, launch, capture in CRITICAL.findall(tail)}
    crossings = {}
    for src_edge, src, _, dst, ns in CROSS.findall(tail):
        key = (src, dst) if src_edge == "posedge" else (f"negedge:{src}", dst)
        crossings[key] = max(crossings.get(key, 0.0), float(ns))
    return clocks, half, crossings, len(blocks) > 1


def load_clocks(path):
    """Clock names of the FREQUENCY constraints of an LPF file."""
    names = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "FREQUENCY":
            if len(fields) < 4 or fields[1] not in ("PORT", "NET"):
                raise SystemExit(f"timing_summary: unparsed constraint: {line!r}")
            names.append(fields[2].strip('"'))
    return names


def log_name(name):
    """Constraint name of a clock as nextpnr-ecp5 reports it."""
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[: -len("$TRELLIS_IO_IN")]
    return name


def nextpnr_slack(fmax, target, half_period):
    """Setup slack in ns of the path that sets nextpnr's figure for a clock.

    nextpnr doubles the delay of a path between opposite edges before it
    takes the frequency, so such a path has half the slack of the period.
    """
    slack = 1000.0 / target - 1000.0 / fmax
    return slack / 2 if half_period else slack


def load_setup(path):
    """Worst slack in ns of each clock in a setup_paths report, and whether it failed."""
    text = Path(path).read_text()
    worst = {match.group(1): float(match.group(2)) for match in SETUP.finditer(text)}
    return worst, "setup_paths: FAIL" in text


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
    args = sys.argv[1:]
    options = {}
    while len(args) >= 2 and args[0] in ("--lpf", "--setup"):
        options[args[0]], args = args[1], args[2:]
    lpf = options.get("--lpf")
    setup_path = options.get("--setup")
    if len(args) < 2 or setup_path is None:
        raise SystemExit("usage: timing_summary.py [--lpf LPF] --setup SETUP_PATHS_REPORT "
                         "NEXTPNR_LOG REPORT_JSON [CROSSING_BOUNDS]")
    log_path, report_path = Path(args[0]), Path(args[1])
    bound_path = args[2] if len(args) > 2 else None
    failures = []

    if not log_path.exists():
        raise SystemExit(f"timing_summary: missing log {log_path}")
    clocks, half, crossings, routed = parse_log(log_path.read_text())
    if not routed:
        failures.append("log has no routing section")
    if not clocks:
        failures.append("log has no clock figures")

    # SDF view
    # A clock is met only where nextpnr and tools/setup_paths.py both meet it,
    # until the two views have agreed on every run.
    setup_worst = {}
    if not Path(setup_path).exists():
        failures.append(f"missing SDF setup report {setup_path}")
    else:
        setup_worst, setup_failed = load_setup(setup_path)
        if setup_failed:
            failures.append(f"SDF setup report {setup_path} reports a failure")
        if not setup_worst:
            failures.append(f"SDF setup report {setup_path} has no clock section")

    # Clocks
    # Slacks are compared in whole picoseconds, the resolution of both reports.
    print("clock                                     fmax_MHz  target_MHz  margin  slack_ns  sdf_slack_ns  result")
    for name, (fmax, status, target) in sorted(clocks.items()):
        margin = fmax / target - 1.0
        slack = setup_worst.get(log_name(name))
        own = nextpnr_slack(fmax, target, half[name]) if name in half else None
        met = (status == "PASS" and own is not None and round(own, 3) >= SKEW_NS
               and slack is not None and round(slack, 3) >= SKEW_NS)
        own_text = f"{own:8.3f}" if own is not None else "    none"
        slack_text = f"{slack:12.3f}" if slack is not None else "        none"
        print(f"{name:40s} {fmax:9.2f} {target:11.2f} {margin:+7.1%}  {own_text}  {slack_text}  "
              f"{'PASS' if met else 'FAIL'}")
        if status != "PASS":
            failures.append(f"clock {name} at {fmax:.2f} MHz misses {target:.2f} MHz")
        elif own is None:
            failures.append(f"clock {name} has no critical path report in the log")
        elif round(own, 3) < SKEW_NS:
            failures.append(f"clock {name} has {own:.3f} ns of setup slack in nextpnr's figure, "
                            f"below the {SKEW_NS:.3f} ns skew bar")
        if slack is None:
            failures.append(f"clock {name} has no figure in the SDF setup report")
        elif slack < 0.0:
            where = ", where nextpnr meets it" if status == "PASS" else ""
            failures.append(f"clock {name} misses by {-slack:.3f} ns in the SDF setup report{where}")
        elif round(slack, 3) < SKEW_NS:
            failures.append(f"clock {name} has {slack:.3f} ns of setup slack in the SDF setup report, "
                            f"below the {SKEW_NS:.3f} ns skew bar")

    # Every constrained clock must be in the log. REF_10M only feeds the two
    # PLLs, so nextpnr reports no register domain for it.
    if lpf is not None:
        reported = {log_name(name) for name in clocks}
        for name in load_clocks(lpf):
            if name in PLL_ONLY:
                continue
            if name not in reported:
                failures.append(f"constrained clock {name} has no figure in the log")

    # Crossings
    bounds = load_bounds(bound_path) if bound_path else {}
    if bound_path and not bounds:
        failures.append(f"crossing bound file {bound_path} has no entries")
    if crossings:
        print()
        print(f"crossing (delay plus {SKEW_NS:.2f} ns skew)                            max_ns  bound_ns")
    for (src, dst), ns in sorted(crossings.items()):
        bound = bounds.get((src, dst))
        total = ns + SKEW_NS
        text = f"{bound:8.2f}" if bound is not None else "    none"
        print(f"{src + ' -> ' + dst:60s} {total:8.2f} {text}")
        if bounds and bound is None:
            failures.append(f"crossing {src} -> {dst} has no bound")
        elif bound is not None and total > bound:
            failures.append(f"crossing {src} -> {dst} at {total:.2f} ns exceeds {bound:.2f} ns")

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
    print(f"timing: every clock met with at least {SKEW_NS:.3f} ns of setup slack in nextpnr's log "
          f"and in the SDF setup report")


if __name__ == "__main__":
    main()
