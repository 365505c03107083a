#!/usr/bin/env python3
# ============================================================================
# setup_paths.py   every failing setup endpoint of a routed design
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TRIPLE = r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)"
CELLTYPE = re.compile(r'\(CELLTYPE\s+"([^"]+)"\)')
INSTANCE = re.compile(r"\(INSTANCE\s*([^)]*)\)")
IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"\s+" + TRIPLE + r"\)")
INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"\s+" + TRIPLE + r"\)")
SETUPHOLD = re.compile(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+"
                       + TRIPLE + r"\s+" + TRIPLE + r"\)")
GLOBAL = re.compile(r"^\\\$gbuf\\\$(.+)/CLKO$")
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK"}
FALLING = " falling"


def value(text):
    return float(text) if text not in ("", None) else 0.0


def load_periods(path):
    """Period in ps of each FREQUENCY constraint, by net name."""
    periods = {}
    for line in Path(path).read_text().splitlines():
        fields = line.replace(";", " ").split()
        if not fields or fields[0] != "FREQUENCY":
            continue
        if len(fields) < 5 or fields[1] not in ("PORT", "NET") or fields[4] != "MHz":
            raise SystemExit(f"setup_paths: unparsed constraint: {line!r}")
        periods[fields[2].strip('"')] = 1e6 / float(fields[3])
    if not periods:
        raise SystemExit("setup_paths: no FREQUENCY constraint in the LPF")
    return periods


def clock_name(net, periods):
    """Constraint name of a global clock net."""
    for suffix in ("$TRELLIS_IO_IN",):
        net = net.replace("\\" + suffix.replace("$", "\\$"), "").replace(suffix, "")
    net = net.replace("\\$glbnet\\$", "").replace("$glbnet$", "").replace("\\", "")
    return net if net in periods else None


def parse(path, periods):
    arcs = defaultdict(list)
    launches = []
    checks = {}
    clock_of = {}
    cell_type = {}
    current = None
    for raw in Path(path).read_text().splitlines():
        line = raw.strip()
        if match := CELLTYPE.search(line):
            current = {"type": match.group(1), "name": None}
            continue
        if match := INSTANCE.search(line):
            current["name"] = match.group(1).strip()
            cell_type[current["name"]] = current["type"]
            continue
        if match := INTERCONNECT.search(line):
            source, sink = match.group(1), match.group(2)
            if glob := GLOBAL.match(source):
                name = clock_name(glob.group(1), periods)
                if name:
                    clock_of[sink] = name
                    insertion = max(value(match.group(5)), value(match.group(8)))
                    if insertion:
                        raise SystemExit(f"setup_paths: clock {name} reaches {sink} after {insertion:.0f} ps, "
                                         "and clock insertion delay is not timed")
                continue
            delay = max(value(match.group(5)), value(match.group(8)))
            arcs[source].append((sink, delay))
            continue
        if match := IOPATH.search(line):
            if current["type"] == "top":
                continue
            pin_in, pin_out = match.group(1), match.group(2)
            delay = max(value(match.group(5)), value(match.group(8)))
            cell = current["name"]
            if pin_in.upper() in CLOCK_PINS:
                launches.append((f"{cell}/{pin_in}", f"{cell}/{pin_out}", delay))
            else:
                arcs[f"{cell}/{pin_in}"].append((f"{cell}/{pin_out}", delay))
            continue
        if match := SETUPHOLD.search(line):
            data_pin, edge, clock_pin = match.group(1), match.group(2), match.group(3)
            # Setup is the first field and hold the second, in the SDF order that
            # nextpnr keeps from the Trellis database. A slice register's hold
            # field (0.23 to 0.27 ns) is no setup limit.
            requirement = value(match.group(6))
            # nextpnr writes one check for each data edge, so an endpoint is
            # kept once, with the larger limit.
            key = (f"{current['name']}/{data_pin}", f"{current['name']}/{clock_pin}", edge)
            checks[key] = max(checks.get(key, requirement), requirement)
    if not cell_type or not launches or not checks or not clock_of:
        raise SystemExit("setup_paths: no cells, launches, checks or global clock loads in the SDF")
    return arcs, launches, checks, clock_of, cell_type


def propagate(arcs, launches, clock_of, falling_cells=()):
    """Latest arrival per pin and launch clock edge, with the pin it came from."""
    arrival = defaultdict(dict)
    for clock_pin, out_pin, delay in launches:
        clock = clock_of.get(clock_pin)
        if clock is None:
            continue
        # The SDF clock-to-output arc carries no edge, so a register launches
        # on the edge of its own setup checks.
        if clock_pin.rpartition("/")[0] in falling_cells:
            clock += FALLING
        if delay > arrival[out_pin].get(clock, (-1.0, None))[0]:
            arrival[out_pin][clock] = (delay, clock_pin)

    indegree = defaultdict(int)
    for source, sinks in arcs.items():
        for sink, _ in sinks:
            indegree[sink] += 1
    ready = [pin for pin in arcs if indegree[pin] == 0]
    visited = 0
    while ready:
        pin = ready.pop()
        visited += 1
        times = arrival.get(pin)
        for sink, delay in arcs.get(pin, ()):
            if times:
                target = arrival[sink]
                for clock, (time, _) in times.items():
                    candidate = time + delay
                    if candidate > target.get(clock, (-1.0, None))[0]:
                        target[clock] = (candidate, pin)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    loops = [pin for pin, count in indegree.items() if count > 0]
    return arrival, loops


def trace(arrival, pin, clock):
    path = [pin]
    while True:
        _, previous = arrival[path[-1]][clock]
        if previous is None:
            break
        path.append(previous)
        if previous not in arrival:
            break
    return path[::-1]


def load_sources(path):
    """RTL file and line of every cell of a Yosys JSON netlist."""
    import json
    sources = {}
    for module in json.loads(Path(path).read_text())["modules"].values():
        for name, cell in module.get("cells", {}).items():
            lines = [item for item in cell.get("attributes", {}).get("src", "").split("|")
                     if item.startswith("rtl/")]
            sources[name] = ",".join(line.split("/")[-1].rpartition(".")[0] for line in lines[:2])
    return sources


def place(pin, sources, depth):
    """Source line of a start or end cell, else its name prefix."""
    cell = pin.rpartition("/")[0].replace("\\", "")
    if cell in sources and sources[cell]:
        return sources[cell].split(",")[0]
    return unit(pin, depth)


def unit(name, depth):
    parts = name.replace("\\", "").rpartition("/")[0].split(".")[:-1]
    return ".".join(parts[:depth]) or "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("lpf")
    parser.add_argument("--paths", type=int, default=30, help="failing paths listed per clock")
    parser.add_argument("--depth", type=int, default=3, help="name levels that make a unit")
    parser.add_argument("--margin", type=float, default=0.0, help="slack below which an endpoint is listed, ns")
    parser.add_argument("--detail", type=int, default=0, help="paths per unit pair printed pin by pin")
    parser.add_argument("--netlist", help="synthesized JSON netlist, for the source line of each cell")
    args = parser.parse_args()

    periods = load_periods(args.lpf)
    sources = load_sources(args.netlist) if args.netlist else {}
    arcs, launches, checks, clock_of, cell_type = parse(args.sdf, periods)
    falling_cells = {data_pin.rpartition("/")[0] for data_pin, _, edge in checks if edge == "negedge"}
    arrival, loops = propagate(arcs, launches, clock_of, falling_cells)
    if loops:
        raise SystemExit(f"setup_paths: {len(loops)} pins on combinational loops, for example {loops[0]}")

    results = defaultdict(list)
    setup_of = {}
    untimed = 0
    for (data_pin, clock_pin, edge), requirement in checks.items():
        clock = clock_of.get(clock_pin)
        if clock is None:
            untimed += 1
            continue
        times = arrival.get(data_pin, {})
        for launch in (clock, clock + FALLING):
            if launch not in times:
                continue
            same_edge = (launch == clock) == (edge == "posedge")
            period = periods[clock] if same_edge else periods[clock] / 2
            slack = (period - requirement - times[launch][0]) / 1000.0
            results[clock].append((slack, data_pin, launch))
            setup_of[data_pin] = requirement

    print(f"setup_paths: {len(checks)} checks, {len(launches)} launch arcs, "
          f"{untimed} checks on cells without a global clock (not timed)")
    for clock in sorted(results):
        rows = sorted(results[clock])
        failing = [row for row in rows if row[0] < args.margin]
        total = sum(row[0] for row in failing if row[0] < 0)
        endpoints = len({row[1] for row in rows})
        below = len({row[1] for row in failing})
        print(f"\n== {clock}  period {periods[clock] / 1000:.3f} ns  endpoints {endpoints}  "
              f"below {args.margin:.2f} ns {below}  worst {rows[0][0]:.3f} ns  total {total:.1f} ns")
        groups = defaultdict(lambda: [0, float("inf")])
        listed = []
        for slack, pin, launch in failing:
            path = trace(arrival, pin, launch)
            start, end = path[0], path[-1]
            key = (place(start, sources, args.depth), place(end, sources, args.depth))
            groups[key][0] += 1
            groups[key][1] = min(groups[key][1], slack)
            listed.append((slack, path, launch))
        print("  endpoints  worst_ns  from -> to")
        for key, (count, worst) in sorted(groups.items(), key=lambda item: item[1][1]):
            print(f"  {count:9d} {worst:9.3f}  {key[0]} -> {key[1]}")
        if args.detail:
            shown_groups = defaultdict(int)
            starts = set()
            for slack, path, launch in listed:
                key = (place(path[0], sources, args.depth), place(path[-1], sources, args.depth))
                start = path[0].rpartition("/")[0]
                if shown_groups[key] >= args.detail or start in starts:
                    continue
                shown_groups[key] += 1
                starts.add(start)
                print(f"  -- {slack:.3f} ns  {key[0]} -> {key[1]}  setup {setup_of[path[-1]] / 1000:.3f} ns"
                      + (f"  launched{FALLING}" if launch != clock else ""))
                previous = 0.0
                for pin in path[1:]:
                    time = arrival[pin][launch][0]
                    cell = pin.rpartition("/")[0].replace("\\", "")
                    where = sources.get(cell, sources.get(cell.split("$")[0], ""))
                    print(f"     {time / 1000:6.2f} {(time - previous) / 1000:+5.2f}  {where:32s} {pin[-100:]}")
                    previous = time
        print("  worst paths (slack, cells on the path, start -> end)")
        seen = set()
        shown = 0
        for slack, path, _ in listed:
            start = path[0].rpartition("/")[0]
            if (start, path[-1]) in seen:
                continue
            seen.add((start, path[-1]))
            cells = []
            for pin in path:
                cell = pin.rpartition("/")[0]
                if not cells or cells[-1] != cell:
                    cells.append(cell)
            print(f"  {slack:7.3f} {len(cells):3d}  {start} -> {path[-1]}")
            shown += 1
            if shown >= args.paths:
                break
    if not results:
        print("setup_paths: FAIL no timed endpoint")
        sys.exit(1)


if __name__ == "__main__":
    main()
