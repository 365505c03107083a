#!/usr/bin/env python3
# ============================================================================
# pin_paths.py   routed delay between each pin and its registers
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
SETUPHOLD = re.compile(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((?:posedge|negedge)\s+(\S+)\)\s+"
                       + TRIPLE + r"\s+" + TRIPLE + r"\)")
STATEMENTS = ("(INTERCONNECT", "(IOPATH", "(SETUPHOLD", "(CELLTYPE", "(INSTANCE")
LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"[^"]+"\s*;')

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "CLKI", "ECLK", "SCLK"}
IO_CELLS = {"IOLOGIC", "SIOLOGIC"}
# Pins by which an I/O cell register leaves for the pad or the fabric. The
# SDF of nextpnr-ecp5 0.11 holds no clock-to-output arc for most of them.
IO_CELL_OUTPUTS = {"IOLDO", "IOLTO", "INFF", "RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3"}
PAD_SUFFIX = "$tr_io"
PAD_PINS = {"I": "out", "IOLDO": "out", "T": "enable", "IOLTO": "enable"}


def plain(name):
    return name.replace("\\", "")


def delays(match, first):
    """Least and largest figure of a rising and falling triple pair, in ps."""
    numbers = [match.group(first + index) for index in (0, 1, 2, 3, 4, 5)]
    numbers = [float(number) for number in numbers if number not in ("", None)]
    if not numbers:
        raise SystemExit(f"pin_paths: FAIL no delay in {match.group(0)!r}")
    return min(numbers), max(numbers)


def parse_sdf(path):
    """Arcs, register pins and cell types of a routed SDF."""
    forward = defaultdict(list)
    backward = defaultdict(list)
    checked = set()
    launched = {}
    cell_type = {}
    kind = None
    instance = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not any(word in line for word in STATEMENTS):
            continue
        if match := CELLTYPE.search(line):
            kind, instance = match.group(1), None
            continue
        if match := INSTANCE.search(line):
            instance = plain(match.group(1).strip())
            cell_type[instance] = kind
            continue
        if match := INTERCONNECT.search(line):
            source, sink = plain(match.group(1)), plain(match.group(2))
            least, largest = delays(match, 3)
            forward[source].append((sink, least, largest))
            backward[sink].append((source, least, largest))
            continue
        if match := IOPATH.search(line):
            if kind == "top":
                continue
            pin_in, pin_out = f"{instance}/{match.group(1)}", f"{instance}/{match.group(2)}"
            least, largest = delays(match, 3)
            if match.group(1).upper() in CLOCK_PINS and kind != "DCCA":
                launched[pin_out] = (least, largest)
            else:
                forward[pin_in].append((pin_out, least, largest))
                backward[pin_out].append((pin_in, least, largest))
            continue
        if match := SETUPHOLD.search(line):
            checked.add(f"{instance}/{match.group(1)}")
            continue
        raise SystemExit(f"pin_paths: FAIL unparsed SDF line {number}: {line[:120]!r}")
    if not cell_type or not forward:
        raise SystemExit("pin_paths: FAIL no cells or interconnect in the SDF")
    return forward, backward, checked, launched, cell_type


def load_ports(lpf):
    ports = []
    for line in Path(lpf).read_text().splitlines():
        if line.lstrip().startswith("LOCATE") and "COMP" in line:
            match = LOCATE.match(line.strip())
            if not match:
                raise SystemExit(f"pin_paths: FAIL unparsed constraint: {line!r}")
            ports.append(match.group(1))
    if not ports:
        raise SystemExit("pin_paths: FAIL no LOCATE COMP constraint in the LPF")
    return ports


def cell_of(pin):
    return pin.rpartition("/")[0]


def endpoint_kind(pin, checked, cell_type):
    """What a pin reached from a pad is: a register input, a clock or neither."""
    cell, _, name = pin.rpartition("/")
    kind = cell_type.get(cell)
    if name.upper() in CLOCK_PINS or kind in ("DCCA", "EHXPLLL", "ECLKSYNCB", "TRELLIS_ECLKBUF"):
        return "clock"
    if pin in checked or kind in IO_CELLS or kind in ("DP16KD", "MULT18X18D", "TRELLIS_FF"):
        return "register"
    return None


def reach_forward(start, forward, checked, cell_type):
    """Least and largest delay from a pad output to each first register pin."""
    found = {}
    best = {start: (0.0, 0.0)}
    order = [start]
    seen = {start}
    index = 0
    # Pins are visited breadth first and relaxed until no delay changes,
    # which is exact for the small acyclic cones behind a pad.
    changed = True
    while changed:
        changed = False
        for pin in list(order):
            least, largest = best[pin]
            if pin != start and endpoint_kind(pin, checked, cell_type):
                found[pin] = best[pin]
                continue
            for sink, arc_least, arc_largest in forward.get(pin, ()):
                candidate = (least + arc_least, largest + arc_largest)
                old = best.get(sink)
                new = candidate if old is None else (min(old[0], candidate[0]), max(old[1], candidate[1]))
                if new != old:
                    best[sink] = new
                    changed = True
                if sink not in seen:
                    seen.add(sink)
                    order.append(sink)
        index += 1
        if index > 64:
            raise SystemExit(f"pin_paths: FAIL no settled delays behind {start}")
    return found


def reach_backward(end, backward, launched, cell_type):
    """Least and largest delay from each launching register pin to a pad input."""
    found = {}
    best = {end: (0.0, 0.0)}
    order = [end]
    seen = {end}
    rounds = 0
    changed = True
    while changed:
        changed = False
        for pin in list(order):
            least, largest = best[pin]
            cell, _, name = pin.rpartition("/")
            if pin != end and (pin in launched or (cell_type.get(cell) in IO_CELLS and name in IO_CELL_OUTPUTS)):
                found[pin] = best[pin]
                continue
            for source, arc_least, arc_largest in backward.get(pin, ()):
                candidate = (least + arc_least, largest + arc_largest)
                old = best.get(source)
                new = candidate if old is None else (min(old[0], candidate[0]), max(old[1], candidate[1]))
                if new != old:
                    best[source] = new
                    changed = True
                if source not in seen:
                    seen.add(source)
                    order.append(source)
        rounds += 1
        if rounds > 64:
            raise SystemExit(f"pin_paths: FAIL no settled delays ahead of {end}")
    return found


def summarize(found, cell_type, launched=None):
    """One row per pin direction: endpoints, their cell types, least and largest route."""
    kinds = sorted({cell_type.get(cell_of(pin), "?") for pin in found})
    least = min(value[0] for value in found.values())
    largest = max(value[1] for value in found.values())
    worst = max(found, key=lambda pin: found[pin][1])
    launch = ""
    if launched is not None:
        figures = [launched[pin] for pin in found if pin in launched]
        launch = f"{max(f[1] for f in figures) / 1000:.3f}" if figures else "-"
    return len(found), ",".join(kinds), least / 1000, largest / 1000, worst, launch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("lpf")
    parser.add_argument("--ports", default=r"^qspi_", help="regular expression of the ports listed")
    parser.add_argument("--io-register", default="",
                        help="regular expression of ports whose data registers must sit in the I/O cell")
    parser.add_argument("--limit", action="append", default=[], metavar="PORTS:PATH:NS",
                        help="largest routed delay allowed on a path (in, out, enable, clock) of the ports")
    args = parser.parse_args()

    limits = []
    for text in args.limit:
        pattern, _, rest = text.rpartition(":")
        pattern, _, path = pattern.rpartition(":")
        try:
            limits.append((re.compile(pattern), path, float(rest)))
        except (re.error, ValueError):
            raise SystemExit(f"pin_paths: FAIL unparsed limit {text!r}")
        if not pattern or path not in ("in", "out", "enable", "clock"):
            raise SystemExit(f"pin_paths: FAIL unparsed limit {text!r}")

    ports = [port for port in load_ports(args.lpf) if re.search(args.ports, port)]
    if not ports:
        raise SystemExit(f"pin_paths: FAIL no constrained port matches {args.ports!r}")
    forward, backward, checked, launched, cell_type = parse_sdf(args.sdf)

    failures = []
    rows = []
    for port in ports:
        pad = port + PAD_SUFFIX
        if pad not in cell_type:
            failures.append(f"{port}: no pad cell {pad} in the SDF")
            continue
        directions = 0
        if forward.get(pad + "/O"):
            directions += 1
            found = reach_forward(pad + "/O", forward, checked, cell_type)
            registers = {pin: value for pin, value in found.items()
                         if endpoint_kind(pin, checked, cell_type) == "register"}
            clocks = {pin: value for pin, value in found.items() if pin not in registers}
            if registers:
                rows.append((port, "in", *summarize(registers, cell_type)))
            elif clocks:
                rows.append((port, "clock", *summarize(clocks, cell_type)))
            else:
                failures.append(f"{port}: the pad output reaches no register")
            if registers and re.search(args.io_register or r"(?!)", port):
                outside = sorted({cell_type.get(cell_of(pin)) for pin in registers} - IO_CELLS)
                if outside:
                    failures.append(f"{port} in: first register is {','.join(outside)}, not an I/O cell")
        for pin, direction in PAD_PINS.items():
            if not backward.get(f"{pad}/{pin}"):
                continue
            directions += 1
            found = reach_backward(f"{pad}/{pin}", backward, launched, cell_type)
            if not found:
                failures.append(f"{port} {direction}: no register drives the pad's {pin} input")
                continue
            rows.append((port, direction, *summarize(found, cell_type, launched)))
            if direction == "out" and re.search(args.io_register or r"(?!)", port):
                outside = sorted({cell_type.get(cell_of(source)) for source in found} - IO_CELLS)
                if outside:
                    failures.append(f"{port} out: register is {','.join(outside)}, not an I/O cell")
        if not directions:
            failures.append(f"{port}: the pad cell has no routed connection")

    print(f"pin_paths: {len(ports)} ports matching {args.ports!r}, delays in ns from pad to register "
          "pin or back, routing and logic only")
    print(f"{'port':20s} {'path':7s} {'ends':>4s}  {'cells':22s} {'least':>7s} {'largest':>8s} "
          f"{'clk-q':>6s}  worst end")
    for port, direction, count, kinds, least, largest, worst, launch in rows:
        print(f"{port:20s} {direction:7s} {count:4d}  {kinds:22s} {least:7.3f} {largest:8.3f} "
              f"{launch or '':>6s}  {worst[-90:]}")
    for pattern, path, limit in limits:
        matched = [row for row in rows if pattern.search(row[0]) and row[1] == path]
        if not matched:
            failures.append(f"limit {pattern.pattern}:{path} matches no pin path")
        for port, direction, _, _, _, largest, _, _ in matched:
            if largest > limit:
                failures.append(f"{port} {direction}: {largest:.3f} ns exceeds the limit of {limit:.3f} ns")
    for failure in failures:
        print(f"pin_paths: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"pin_paths: PASS {len(rows)} pin paths")


if __name__ == "__main__":
    main()
