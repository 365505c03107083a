#!/usr/bin/env python3
# ============================================================================
# check_cdc.py   structural clock-crossing check of a netlist
# ============================================================================
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
         "$sdffce", "$dffsr", "$dffsre"}
FLOP_ASYNC = {"ARST", "AD", "ALOAD", "SET", "CLR"}
UNSUPPORTED = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2",
               "$memrd", "$memwr", "$fsm"}

# Registered vendor cells: clock pin, synchronous inputs and asynchronous inputs.
# None takes every input other than the clock.
PRIMITIVES = {
    "IDDRX1F":    ("SCLK", ["D"], ["RST"]),
    "ODDRX1F":    ("SCLK", ["D0", "D1"], ["RST"]),
    "ODDRX2F":    ("SCLK", ["D0", "D1", "D2", "D3"], ["RST"]),
    "MULT18X18D": ("CLK0", None, []),
}
PASS_THROUGH = {"DELAYF": ("A", "Z"), "DELAYG": ("A", "Z")}
CLOCK_BUFFERS = {"ECLKSYNCB": ("ECLKI", "ECLKO")}
CLOCK_SOURCES = {"EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}, "CLKDIVF": {"CDIVX"}}

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux",
           "$tribuf"}
CARRY = {"$add", "$sub", "$neg"}

RULES = {
    "1": "first flop input not straight from a flop of the sending clock",
    "2": "first flop output not only into one second flop of its clock",
    "3": "multi-bit bus through synchronizers",
}


class CheckError(Exception):
    pass


def register_name(text):
    return text.replace("$flatten", "").replace("$driver$", "").replace("\\", "")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top):
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        modules = data.get("modules", {})
        if top not in modules:
            raise CheckError(f"top module {top} not in {path}")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.names = defaultdict(list)

        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(name)

        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, int):
                    continue
                if port["direction"] in ("input", "inout"):
                    self.driver[bit] = ("port", name, index)
                if port["direction"] in ("output", "inout"):
                    self.loads[bit].append(("port", name, index))

        for name, cell in self.cells.items():
            ctype = cell["type"]
            if ctype in UNSUPPORTED or ctype.startswith("$_"):
                raise CheckError(f"cell {name} of type {ctype} is not handled; "
                                 "write the netlist before technology mapping")
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} of type {ctype} has no port directions")
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        if bit in self.driver and self.driver[bit][0] != "port":
                            raise CheckError(f"net bit {bit} ({self.net_name(bit)}) has two drivers")
                        self.driver[bit] = (name, port, index)
                    else:
                        self.loads[bit].append((name, port, index))

    def net_name(self, bit):
        names = self.names.get(bit)
        if not names:
            return f"bit {bit}"
        return min(names, key=lambda n: ("$" in n, n.count("."), len(n), n))

    def cell(self, name):
        return self.cells[name]


# ----------------------------------------------------------------------------
# State elements and their clocks
# ----------------------------------------------------------------------------
class Element:
    def __init__(self, name, kind, cell=None):
        self.name = name
        self.kind = kind
        self.cell = cell
        self.clock = None
        self.edge = None
        self.pins = []
        self.outputs = []


class Design:
    def __init__(self, netlist):
        self.net = netlist
        self.elements = []
        self.by_cell = {}
        self.memories = {}
        self.output_of = {}
        self.unclocked_sources = set()
        self._collect()

    def trace_clock(self, bit, owner):
        inverted = False
        seen = set()
        while True:
            if not isinstance(bit, int):
                raise CheckError(f"{owner}: clock pin tied to {bit}")
            if bit in seen:
                raise CheckError(f"{owner}: clock loop at {self.net.net_name(bit)}")
            seen.add(bit)
            driver = self.net.driver.get(bit)
            if driver is None:
                raise CheckError(f"{owner}: clock net {self.net.net_name(bit)} has no driver")
            if driver[0] == "port":
                break
            cell = self.net.cell(driver[0])
            ctype, port = cell["type"], driver[1]
            if port in CLOCK_SOURCES.get(ctype, ()):
                break
            if ctype in CLOCK_BUFFERS and port == CLOCK_BUFFERS[ctype][1]:
                bit = cell["connections"][CLOCK_BUFFERS[ctype][0]][0]
                continue
            if ctype in ("$not", "$pos", "$buf") and port == "Y":
                inverted ^= ctype == "$not"
                bit = cell["connections"]["A"][driver[2]]
                continue
            if ctype == "$logic_not" and len(cell["connections"]["A"]) == 1 and driver[2] == 0:
                inverted = not inverted
                bit = cell["connections"]["A"][0]
                continue
            raise CheckError(f"{owner}: clock traced to {ctype} {register_name(driver[0])}, "
                             "which is neither a buffer nor a clock source")
        return self.net.net_name(bit), inverted

    def _add(self, element, clock_bit, polarity):
        root, inverted = self.trace_clock(clock_bit, element.name)
        element.clock = root
        element.edge = "rise" if polarity ^ inverted else "fall"
        self.elements.append(element)
        if element.cell:
            self.by_cell[element.cell] = element
        for port, bits in element.outputs:
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.output_of[bit] = (element, port, index)

    def _collect(self):
        writes = defaultdict(list)
        for name, cell in self.net.cells.items():
            ctype = cell["type"]
            connections = cell["connections"]
            directions = cell["port_directions"]
            parameters = cell.get("parameters", {})

            if ctype in FLOPS:
                element = Element(register_name(name), "flop", name)
                element.pins = [(p, "async" if p in FLOP_ASYNC else "sync", bits)
                                for p, bits in connections.items() if p not in ("CLK", "Q")]
                element.outputs = [("Q", connections["Q"])]
                polarity = int(parameters.get("CLK_POLARITY", "1"), 2) & 1
                self._add(element, connections["CLK"][0], polarity)

            elif ctype in PRIMITIVES:
                clock, sync, asynchronous = PRIMITIVES[ctype]
                inputs = [p for p, d in directions.items() if d == "input" and p != clock]
                if ctype == "MULT18X18D":
                    used = {v for k, v in parameters.items() if k.startswith("REG_") and k.endswith("_CLK")}
                    if used - {"NONE", "CLK0"}:
                        raise CheckError(f"{name}: multiplier registers on {sorted(used)}, only CLK0 handled")
                    inputs = [p for p in inputs if not re.fullmatch(r"CLK[1-3]", p)]
                    if parameters.get("RESETMODE", "SYNC") != "SYNC":
                        asynchronous = [p for p in inputs if p.startswith("RST")]
                if sync is None:
                    sync = [p for p in inputs if p not in asynchronous]
                element = Element(register_name(name), ctype, name)
                element.pins = [(p, "async" if p in asynchronous else "sync", connections[p])
                                for p in inputs if p in connections]
                element.outputs = [(p, connections[p]) for p, d in directions.items()
                                   if d == "output" and p in connections]
                self._add(element, connections[clock][0], 1)

            elif ctype == "$memwr_v2":
                if int(parameters.get("CLK_ENABLE", "1"), 2) & 1 == 0:
                    raise CheckError(f"{name}: asynchronous memory write is not handled")
                memory = register_name(parameters["MEMID"])
                element = Element(memory, "memory write", name)
                element.pins = [(p, "sync", connections[p]) for p in ("ADDR", "DATA", "EN")]
                polarity = int(parameters.get("CLK_POLARITY", "1"), 2) & 1
                self._add(element, connections["CLK"][0], polarity)
                writes[memory].append(element)

            elif ctype == "$memrd_v2" and int(parameters.get("CLK_ENABLE", "0"), 2) & 1:
                memory = register_name(parameters["MEMID"])
                element = Element(f"{memory} (read)", "memory read", name)
                element.pins = [(p, "async" if p == "ARST" else "sync", connections[p])
                                for p in ("ADDR", "EN", "SRST", "ARST")]
                element.memory = memory
                element.outputs = [("DATA", connections["DATA"])]
                polarity = int(parameters.get("CLK_POLARITY", "1"), 2) & 1
                self._add(element, connections["CLK"][0], polarity)

            elif ctype in CLOCK_SOURCES:
                for port, bits in connections.items():
                    if directions[port] == "output":
                        self.unclocked_sources.update(b for b in bits if isinstance(b, int))

            elif not ctype.startswith("$") and ctype not in PASS_THROUGH and ctype not in CLOCK_BUFFERS:
                if any(d == "output" for d in directions.values()):
                    raise CheckError(f"cell {name} of type {ctype} is not handled")

        # Memories written in two clocks have no single domain.
        for memory, ports in writes.items():
            clocks = {p.clock for p in ports}
            if len(clocks) > 1:
                raise CheckError(f"memory {memory} written on {sorted(clocks)}")
            self.memories[memory] = ports[0]


# ----------------------------------------------------------------------------
# Combinational cones
# ----------------------------------------------------------------------------
class Cones:
    def __init__(self, design):
        self.design = design
        self.net = design.net
        self.clocks = {}

    def inputs(self, driver):
        """Input bits and memories that one output bit of a cell depends on."""
        name, port, index = driver
        cell = self.net.cell(name)
        ctype = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})

        if ctype == "$memrd_v2":
            return connections["ADDR"] + connections["EN"], register_name(parameters["MEMID"])
        if ctype in PASS_THROUGH:
            return [connections[PASS_THROUGH[ctype][0]][index]], None
        if ctype in CLOCK_BUFFERS:
            return [connections[CLOCK_BUFFERS[ctype][0]][index]], None
        if ctype in BITWISE or ctype in CARRY:
            result = []
            for operand in ("A", "B"):
                bits = connections.get(operand)
                if not bits:
                    continue
                signed = int(parameters.get(f"{operand}_SIGNED", "0"), 2) & 1
                if ctype in CARRY:
                    result += bits[:index + 1]
                elif index < len(bits):
                    result.append(bits[index])
                elif signed:
                    result.append(bits[-1])
            if ctype in ("$mux", "$tribuf"):
                result += connections.get("S", connections.get("EN", []))
            if ctype == "$bwmux":
                result.append(connections["S"][index])
            return result, None
        if ctype == "$pmux":
            width = len(connections["A"])
            return ([connections["A"][index]] + connections["B"][index::width]
                    + connections["S"]), None
        result = []
        for p, bits in connections.items():
            if cell["port_directions"][p] == "input":
                result += bits
        return result, None

    def clocks_of(self, start):
        """Clocks of every state element in the combinational cone of a bit."""
        if not isinstance(start, int):
            return frozenset()
        if start in self.clocks:
            return self.clocks[start]
        stack = [(start, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.clocks:
                continue
            source = self.design.output_of.get(bit)
            driver = self.net.driver.get(bit)
            if source:
                self.clocks[bit] = frozenset([source[0].clock])
                continue
            if driver is None or driver[0] == "port" or bit in self.design.unclocked_sources:
                self.clocks[bit] = frozenset()
                continue
            bits, memory = self.inputs(driver)
            bits = [b for b in bits if isinstance(b, int)]
            if not expanded:
                if bit in active:
                    raise CheckError(f"combinational loop through {self.net.net_name(bit)}")
                active.add(bit)
                stack.append((bit, True))
                stack.extend((b, False) for b in bits if b not in self.clocks)
                continue
            active.discard(bit)
            result = set()
            for b in bits:
                result |= self.clocks[b]
            if memory and memory in self.design.memories:
                result.add(self.design.memories[memory].clock)
            self.clocks[bit] = frozenset(result)
        return self.clocks[start]

    def sources(self, start, foreign):
        """State elements of the given clocks that reach a bit through logic."""
        found = set()
        stack = [start]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if not (self.clocks_of(bit) & foreign):
                continue
            source = self.design.output_of.get(bit)
            if source:
                found.add((source[0], source[2]))
                continue
            bits, memory = self.inputs(self.net.driver[bit])
            if memory and memory in self.design.memories and self.design.memories[memory].clock in foreign:
                found.add((self.design.memories[memory], None))
            stack.extend(bits)
        return found


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
class Checker:
    def __init__(self, design):
        self.design = design
        self.net = design.net
        self.cones = Cones(design)
        self.strip_paths = {}
        self.hold_load = {}
        for element in design.elements:
            if element.kind != "flop":
                continue
            d_bits = dict((p, bits) for p, _, bits in element.pins)["D"]
            for index, bit in enumerate(d_bits):
                data, path = self.strip(element, index, bit)
                self.strip_paths[(element, index)] = (data, path)
                for step in path:
                    self.hold_load[step] = (element, index)

    def strip(self, element, index, bit):
        """Follow a D input back through its enable and reset multiplexers."""
        own = element.outputs[0][1][index]
        path = []
        while isinstance(bit, int):
            driver = self.net.driver.get(bit)
            if driver is None or driver[0] == "port":
                break
            cell = self.net.cell(driver[0])
            if cell["type"] != "$mux":
                break
            connections = cell["connections"]
            a, b = connections["A"][driver[2]], connections["B"][driver[2]]
            select = connections["S"][0]
            if not self.cones.clocks_of(select) <= {element.clock}:
                break
            if a == own or not isinstance(a, int):
                path.append((driver[0], "B", driver[2]))
                bit = b
            elif b == own or not isinstance(b, int):
                path.append((driver[0], "A", driver[2]))
                bit = a
            else:
                break
        return bit, path

    def label(self, cell_name, bit):
        cell = self.net.cell(cell_name)
        name = self.net.net_name(bit) if bit is not None else "$"
        if "$" not in name:
            return f"{cell['type']} {register_name(name)}"
        source = re.search(r"([^/|]+):(\d+)", cell.get("attributes", {}).get("src", ""))
        place = f"{source.group(1)}:{source.group(2)}" if source else register_name(cell_name)
        return f"{cell['type']} at {place}"

    def describe(self, bit):
        driver = self.net.driver.get(bit)
        if driver is None or driver[0] == "port":
            return self.net.net_name(bit)
        return self.label(driver[0], bit)

    def run(self):
        crossings = defaultdict(lambda: {"bits": set(), "findings": defaultdict(set)})
        first_flops = []
        for element in self.design.elements:
            for pin, timing, bits in element.pins:
                for index, bit in enumerate(bits):
                    clocks = self.cones.clocks_of(bit)
                    foreign = clocks - {element.clock}
                    if not foreign:
                        continue
                    sources = self.cones.sources(bit, foreign)
                    if not sources:
                        raise CheckError(f"{element.name}.{pin}[{index}]: foreign clock without a source")
                    finding = self.first_rule(element, pin, timing, index, bit)
                    for source, source_index in sources:
                        entry = crossings[(source, element, pin)]
                        entry["bits"].add((source_index, index))
                        if finding:
                            entry["findings"]["1"].add(finding)
                    if finding is None:
                        data, _ = self.strip_paths[(element, index)]
                        first_flops.append((element, index, self.design.output_of[data][::2]))
        # A registered read port takes its memory as data.
        for element in self.design.elements:
            memory = self.design.memories.get(getattr(element, "memory", None))
            if memory and memory.clock != element.clock:
                entry = crossings[(memory, element, "DATA")]
                entry["bits"].add((None, 0))
                entry["findings"]["1"].add("memory read in the receiving clock")

        synchronizers = []
        for element, index, (source, source_index) in first_flops:
            finding = self.second_rule(element, index)
            if finding:
                crossings[(source, element, "D")]["findings"]["2"].update(f"feeds {f}" for f in finding)
            else:
                synchronizers.append((element, index, (source, source_index)))
        buses = self.buses(synchronizers)
        return crossings, synchronizers, buses

    def first_rule(self, element, pin, timing, index, bit):
        if timing == "async":
            return f"enters asynchronous pin {pin}"
        if element.kind == "memory write":
            return f"enters memory write port {pin}"
        if element.kind == "memory read":
            return f"enters memory read port {pin}"
        if element.kind != "flop":
            return f"enters {element.kind} pin {pin}"
        if pin != "D":
            return f"enters {pin} pin"
        data, _ = self.strip_paths[(element, index)]
        source = self.design.output_of.get(data)
        if source is None:
            return f"through {self.describe(data)}"
        if source[0].clock == element.clock:
            return f"through same-clock register {source[0].name}"
        return None

    def second_rule(self, element, index):
        own = element.outputs[0][1][index]
        seconds = set()
        others = []
        for load in self.net.loads.get(own, []):
            if load[0] == "port":
                others.append(f"output port {load[1]}")
                continue
            owner = self.hold_load.get(load)
            if owner == (element, index):
                continue
            if owner is None:
                target = self.design.by_cell.get(load[0])
                if target and target.kind == "flop" and load[1] == "D":
                    owner = (target, load[2])
            if owner and self.strip_paths.get(owner, (None,))[0] == own:
                second, _ = owner
                if second.clock != element.clock or second.edge != element.edge:
                    others.append(f"flop {second.name} on {second.clock} {second.edge}")
                else:
                    seconds.add(owner)
                continue
            cell = self.net.cell(load[0])
            outputs = [bits for p, bits in cell["connections"].items()
                       if cell["port_directions"][p] == "output"]
            target = next((b for bits in outputs for b in bits if isinstance(b, int)), None)
            others.append(self.label(load[0], target))
        if others:
            return others
        if len(seconds) != 1:
            return [f"{len(seconds)} second flops"]
        return None

    def buses(self, synchronizers):
        """Group the synchronizers of one receiving register, and those that
        take bits of one sending register into one clock."""
        parent = {}

        def find(key):
            while parent.setdefault(key, key) != key:
                parent[key] = parent[parent[key]]
                key = parent[key]
            return key

        for element, _, (source, _) in synchronizers:
            parent[find(("to", element))] = find(("from", source, element.clock))
        groups = defaultdict(list)
        for element, index, (source, source_index) in synchronizers:
            groups[find(("to", element))].append((source, source_index, element, index))
        return [g for g in groups.values() if len({(s, i) for s, i, _, _ in g}) > 1]


# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
def pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")))


def read_exceptions(path):
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read exceptions {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        fields = [f.strip() for f in fields if f.strip()]
        if len(fields) != 4:
            raise CheckError(f"{path}:{number}: expected rule, source, sink and reason separated by tabs")
        rules, source, sink, reason = fields
        rules = rules.split(",")
        if any(r not in RULES for r in rules):
            raise CheckError(f"{path}:{number}: unknown rule {','.join(rules)}")
        if len(reason.split()) < 6:
            raise CheckError(f"{path}:{number}: the reason is too short to be one")
        rows.append({"line": number, "rules": set(rules), "source": pattern(source),
                     "sink": pattern(sink), "text": f"{source} -> {sink}", "reason": reason, "used": 0})
    return rows


def waive(exceptions, rule, sources, sinks):
    for row in exceptions:
        if (rule in row["rules"]
                and all(row["source"].fullmatch(s) for s in sources)
                and all(row["sink"].fullmatch(s) for s in sinks)):
            row["used"] += 1
            return row
    return None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Clock-crossing check of a Yosys JSON netlist "
                                     "written before technology mapping.")
    parser.add_argument("netlist")
    parser.add_argument("--exceptions", required=True)
    parser.add_argument("--top", default="javelina_top")
    parser.add_argument("--report", help="file for the list of every crossing")
    args = parser.parse_args()

    try:
        exceptions = read_exceptions(args.exceptions)
        design = Design(Netlist(args.netlist, args.top))
        checker = Checker(design)
        crossings, synchronizers, buses = checker.run()
    except CheckError as error:
        print(f"check_cdc: ERROR {error}")
        return 2

    violations = []
    waived = defaultdict(int)
    lines = []
    for (source, sink, pin), entry in sorted(crossings.items(),
                                             key=lambda kv: (kv[0][1].name, kv[0][0].name, kv[0][2])):
        width = len({i for _, i in entry["bits"]})
        status = "passes"
        for rule in sorted(entry["findings"]):
            row = waive(exceptions, rule, [source.name], [f"{sink.name}.{pin}"])
            findings = sorted(entry["findings"][rule])
            text = ", ".join(findings[:4]) + (f" and {len(findings) - 4} more" if len(findings) > 4 else "")
            if row:
                waived[rule] += 1
                status = f"rule {rule} excepted (line {row['line']})"
            else:
                status = f"RULE {rule} VIOLATED"
                violations.append(f"rule {rule}  {source.name} ({source.clock}) -> {sink.name}.{pin} "
                                  f"({sink.clock}), {width} bit{'s' if width > 1 else ''}: {text}")
        lines.append(f"{source.clock:>16} -> {sink.clock:<16} {source.name} -> {sink.name}.{pin} "
                     f"[{width}]  {status}")

    for group in buses:
        sources = sorted({s.name for s, _, _, _ in group})
        sinks = sorted({f"{e.name}.D" for _, _, e, _ in group})
        width = len({(s, i) for s, i, _, _ in group})
        row = waive(exceptions, "3", sources, sinks)
        label = f"{', '.join(sources)} -> {', '.join(sinks)} [{width}]"
        if row:
            waived["3"] += 1
            lines.append(f"{'bus':>16}    {label}  rule 3 excepted (line {row['line']})")
        else:
            violations.append(f"rule 3  {label}: {RULES['3']}, not listed as Gray-coded or static")
            lines.append(f"{'bus':>16}    {label}  RULE 3 VIOLATED")

    for row in exceptions:
        if not row["used"]:
            violations.append(f"exception on line {row['line']} (rule {','.join(sorted(row['rules']))}, "
                              f"{row['text']}) matches no violation")

    clocks = defaultdict(lambda: defaultdict(int))
    for element in design.elements:
        clocks[element.clock][element.edge] += 1
    print(f"check_cdc: {len(design.elements)} clocked elements on {len(clocks)} clocks, "
          f"{len(crossings)} crossing register pairs, {len(synchronizers)} synchronizer bits")
    for clock in sorted(clocks):
        print(f"  {clock:<24} rising {clocks[clock]['rise']:>6}   falling {clocks[clock]['fall']:>4}")
    print(f"check_cdc: excepted rule 1 {waived['1']}, rule 2 {waived['2']}, rule 3 {waived['3']} "
          f"by {sum(1 for r in exceptions if r['used'])} of {len(exceptions)} exceptions")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    for violation in violations:
        print(f"VIOLATION  {violation}")
    if violations:
        print(f"check_cdc: FAIL, {len(violations)} violation{'s' if len(violations) > 1 else ''}")
        return 1
    print("check_cdc: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
