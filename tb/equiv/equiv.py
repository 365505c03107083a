#!/usr/bin/env python3
# ============================================================================
# equiv.py   retimed unit against its previous version, cycle by cycle
# ============================================================================
import argparse
import concurrent.futures
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from make_prev import ROOT, HERE, SUFFIX, prev_path, read_table  # noqa: E402

KINDS = {"data": 0, "count": 1, "rare": 2, "const": 3, "pulse": 4, "reset": 5, "valid": 6, "index": 7, "frame": 8,
         "start": 9, "slow": 10, "low": 11, "high": 12}
RESET_RATE = 3000
TIME_LIMIT = 1800


# ----------------------------------------------------------------------------
# Options of a table row
# ----------------------------------------------------------------------------
def parse_options(row):
    options = {"params": {"new": {}, "prev": {}}, "maps": {"new": {}, "prev": {}},
               "clocks": {}, "domains": [], "renamed": {}, "early": {}, "late": [], "ignore": [], "when": {},
               "kinds": [], "const": {}, "streams": [], "ranges": {}, "gates": {},
               "arrays": {}, "timing": False, "seed": 1, "reset_rate": RESET_RATE}
    for token in row["options"]:
        key, _, value = token.partition(":")
        if token.startswith("-G"):
            side, _, assignment = token[2:].rpartition(":")
            name, _, number = assignment.partition("=")
            for target in ([side] if side else ["new", "prev"]):
                options["params"][target][name] = number
        elif key == "clock":
            name, _, timing = value.partition("=")
            period, _, phase = timing.partition("/")
            options["clocks"][name] = (float(period), float(phase or 0))
        elif key == "domain":
            clock, _, globs = value.partition("=")
            options["domains"].append((clock, globs.split(",")))
        elif key in ("new", "prev"):
            port, _, source = value.partition("=")
            source, _, delay = source.partition("@")
            options["maps"][key][port] = (source, int(delay or 0))
        elif key == "out":
            # NEW=PREV[@N[/CLK]]: the new output, N cycles of CLK late, against the previous one
            new, _, prev = value.partition("=")
            prev, _, delay = prev.partition("@")
            delay, _, clock = delay.partition("/")
            options["renamed"][new] = prev
            if int(delay or 0):
                options["early"][new] = (int(delay), clock)
        elif key == "late":
            # PORTS=N[/CLK]: new outputs N cycles of CLK after the previous ones
            globs, _, delay = value.partition("=")
            delay, _, clock = delay.partition("/")
            if not delay.isdigit() or int(delay) == 0:
                raise SystemExit(f"equiv: {row['name']}: {token} needs a delay of at least one cycle")
            options["late"].append((globs.split(","), int(delay), clock))
        elif key == "ignore":
            options["ignore"] += value.split(",")
        elif key in ("count", "rare", "slow", "low", "high", "pulse", "reset", "data"):
            options["kinds"].append((key, value.split(",")))
        elif key == "const":
            port, _, number = value.partition("=")
            options["const"][port] = int(number, 0)
        elif key == "stream":
            # NAME[/FLAGS][@LAG]=VALID,INDEX[/any],FRAME[@LEAD],START[/some=N], - for a port left out
            label, _, ports = value.partition("=")
            label, _, lag = label.partition("@")
            lag, *late_flags = lag.split("/")
            label, *flags = label.split("/")
            flags += late_flags
            valid, index, frame, start = (ports.split(",") + ["-"] * 4)[:4]
            index, _, order = index.partition("/")
            frame, _, lead = frame.partition("@")
            start, _, some = start.partition("/")
            options["streams"].append({
                "stream": label, "lag": int(lag or 0), "lead": int(lead or 0), "any": order == "any",
                "fixed": "fixed" in flags, "steady": "steady" in flags, "zero": "zero" in flags,
                "valid": valid, "index": index, "frame": frame, "start": start,
                "some": int(some.partition("=")[2] or 16) if some.startswith("some") else 0})
        elif key == "copy":
            port, _, source = value.partition("=")
            source, _, delay = source.partition("@")
            for side in ("new", "prev"):
                options["maps"][side][port] = (source, int(delay or 0))
        elif key == "range":
            port, _, limits = value.partition("=")
            low, _, high = limits.partition("-")
            options["ranges"][port] = (int(low, 0), int(high, 0))
        elif key == "gate":
            port, _, gate = value.partition("=")
            options["gates"][port] = gate
        elif key == "when":
            port, _, qualifier = value.partition("=")
            options["when"][port] = qualifier
        elif key == "array":
            # PORT=N: an input declared as an unpacked array of N elements
            port, _, count = value.partition("=")
            options["arrays"][port] = int(count)
        elif key == "timing":
            options["timing"] = True
        elif key == "seed":
            options["seed"] = int(value)
        elif key == "resets":
            options["reset_rate"] = int(value)
        else:
            raise SystemExit(f"equiv: {row['name']}: unknown option {token}")
    return options


def matches(name, globs):
    return any(fnmatch.fnmatchcase(name, glob) for glob in globs)


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
def rtl_sources():
    files = [line.strip() for line in (ROOT / "flow/rtl_files.f").read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    return sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/models").glob("*.sv")) + files


def portlist(top, sources, params, work):
    # Synthesis view with the cell library, which defines the cells of the
    # primitive models again, so those are left out here
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    sources = [source for source in sources if not source.startswith("tb/models/")]
    output = work / f"ports_{top}.txt"
    output.unlink(missing_ok=True)
    generics = " ".join(f"-G {name}={value}" for name, value in params.items())
    script = (f"read_slang -D SYNTHESIS -v {cells}/ecp5/cells_bb.v {generics} --top {top} {' '.join(sources)}; "
              f"tee -q -o {output} portlist")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        detail = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise SystemExit(f"equiv: ports of {top} not read:\n" + "\n".join(detail[:20]))
    ports = []
    for line in output.read_text().splitlines():
        match = re.fullmatch(r"(input|output|inout) \[(\d+):0\] (\w+)", line.strip())
        if match:
            ports.append((match.group(3), match.group(1), int(match.group(2)) + 1))
        elif line.strip() and not line.startswith("module"):
            raise SystemExit(f"equiv: unparsed port line of {top}: {line}")
    if not ports:
        raise SystemExit(f"equiv: no ports read for {top}")
    return ports


def plan_ports(row, options, new_ports, prev_ports):
    new_in = {name: width for name, direction, width in new_ports if direction == "input"}
    prev_in = {name: width for name, direction, width in prev_ports if direction == "input"}
    new_out = {name: width for name, direction, width in new_ports if direction == "output"}
    prev_out = {name: width for name, direction, width in prev_ports if direction == "output"}
    errors = []

    def kind_of(name):
        kind = "reset" if name.startswith("rst") else "data"
        for key, globs in options["kinds"]:
            if matches(name, globs):
                kind = key
        if name in options["const"]:
            kind = "const"
        for stream in options["streams"]:
            for role in ("valid", "index", "frame", "start"):
                if stream[role] == name:
                    kind = role
        return kind

    # Clocks and their domains
    clocks = [name for name in new_in if name.startswith("clk")]
    if not clocks:
        raise SystemExit(f"equiv: {row['name']}: no clock port")
    for name in prev_in:
        if name.startswith("clk") and name not in clocks and name not in options["maps"]["prev"]:
            errors.append(f"clock {name} of the previous version has no source")

    def domain_of(name):
        domain = clocks[0]
        for clock, globs in options["domains"]:
            if matches(name, globs):
                domain = clock
        return domain

    # Stimulus: one reset bit per domain, then every driven input of the new version
    stimulus = []
    offset = 0
    for clock in clocks:
        stimulus.append({"name": f"reset_{clock}", "width": 1, "kind": "reset", "domain": clock, "offset": offset,
                         "group": -1, "lag": 0, "lead": 0, "flags": 0, "range": (0, 0), "gate": None})
        offset += 1
    driven = {}
    for name, width in new_in.items():
        # An input that the new version takes from another input is not
        # driven, but one that it takes from itself, delayed, is.
        if name in clocks or options["maps"]["new"].get(name, (name,))[0] != name:
            continue
        kind = kind_of(name)
        if kind == "reset":
            continue
        field = {"name": name, "width": width, "kind": kind, "domain": domain_of(name), "offset": offset,
                 "value": options["const"].get(name, 0), "group": -1, "lag": 0, "lead": 0, "flags": 0,
                 "range": options["ranges"].get(name, (0, 0)), "gate": options["gates"].get(name)}
        labels = list(dict.fromkeys(stream["stream"] for stream in options["streams"]))
        for stream in options["streams"]:
            if name in (stream["valid"], stream["index"], stream["frame"], stream["start"]):
                field.update(group=labels.index(stream["stream"]), lag=stream["lag"],
                             lead=stream["lead"] if name == stream["frame"] else 0,
                             flags=int(stream["any"] and name == stream["index"]) | 2 * int(stream["fixed"])
                             | 4 * int(bool(stream["some"]) and name == stream["start"]) | 8 * int(stream["steady"])
                             | 16 * int(stream["zero"]))
                if stream["some"] and name == stream["start"]:
                    field["value"] = stream["some"]
        stimulus.append(field)
        driven[name] = width
        offset += width

    def source_of(side, name, width):
        # Every bit of a clock vector takes the same clock
        if name in clocks:
            return name if width == 1 else f"{{{width}{{{name}}}}}"
        if kind_of(name) == "reset":
            bit = f"stim[{clocks.index(domain_of(name))}]"
            return f"{{{width}{{{'~' if name.endswith('_n') else ''}{bit}}}}}"
        if name in options["maps"][side]:
            source, delay = options["maps"][side][name]
            if source not in driven:
                errors.append(f"{side} input {name} is mapped to {source}, which is not a driven input")
                return "'0"
            if driven[source] != width:
                errors.append(f"{side} input {name} is {width} bits, its source {source} {driven[source]}")
            return f"s_{source}" if delay == 0 else f"d{delay}_{source}"
        if name in driven:
            if driven[name] != width:
                errors.append(f"input {name} is {width} bits in the {side} version, {driven[name]} in the new")
            return f"s_{name}"
        errors.append(f"input {name} of the {side} version has no source")
        return "'0"

    connections = {"new": {}, "prev": {}}
    for side, inputs in (("new", new_in), ("prev", prev_in)):
        for name, width in inputs.items():
            connections[side][name] = source_of(side, name, width)

    # Outputs: same name or renamed, unless ignored
    compared = []
    out_offset = 0
    used_prev = set()
    for name, width in new_out.items():
        if matches(name, options["ignore"]):
            continue
        prev_name = options["renamed"].get(name, name)
        if prev_name not in prev_out:
            errors.append(f"output {name} has no counterpart in the previous version")
            continue
        if prev_out[prev_name] != width:
            errors.append(f"output {name} is {width} bits, {prev_name} of the previous version {prev_out[prev_name]}")
            continue
        # A delayed side is registered in the wrapper on the clock of the output.
        early, early_clock = options["early"].get(name, (0, ""))
        late = [(delay, clock) for globs, delay, clock in options["late"] if matches(name, globs)]
        if early and late:
            errors.append(f"output {name} is delayed on both sides")
        delay, clock = late[-1] if late else (early, early_clock)
        clock = clock or clocks[0]
        if clock not in clocks:
            errors.append(f"output {name} is delayed on {clock}, which is not a clock")
        compared.append({"name": name, "prev": prev_name, "width": width, "offset": out_offset,
                         "delay": delay, "side": "prev" if late else "new", "clock": clock})
        used_prev.add(prev_name)
        out_offset += width
    for name in prev_out:
        if name not in used_prev and not matches(name, options["ignore"]):
            errors.append(f"output {name} of the previous version is not compared")
    for port, count in options["arrays"].items():
        if port not in new_in or new_in[port] % count:
            errors.append(f"array {port}={count} is not an input of the new version in {count} equal elements")
    for port, gate in options["gates"].items():
        if port not in driven or gate not in driven:
            errors.append(f"gate {port}={gate} names an input that is not driven")
    for stream in options["streams"]:
        for role in ("valid", "index", "frame", "start"):
            if stream[role] != "-" and stream[role] not in driven:
                errors.append(f"stream {role} {stream[role]} is not a driven input")
    compared_names = [field["name"] for field in compared]
    for port, qualifier in options["when"].items():
        if port not in compared_names or qualifier.lstrip("!") not in compared_names:
            errors.append(f"when {port}={qualifier} names an output that is not compared")
            continue
        delays = {(field["delay"], field["side"] if field["delay"] else "", field["clock"] if field["delay"] else "")
                  for field in compared if field["name"] in (port, qualifier.lstrip("!"))}
        if len(delays) > 1:
            errors.append(f"when {port}={qualifier} pairs outputs with different delays")
    for globs, delay, clock in options["late"]:
        if not any(matches(name, globs) for name in compared_names):
            errors.append(f"late:{','.join(globs)} matches no compared output")
    if errors:
        raise SystemExit(f"equiv: {row['name']}: ports do not pair:\n  " + "\n  ".join(errors))
    if not compared:
        raise SystemExit(f"equiv: {row['name']}: no output to compare")
    delays = sorted({(source, delay) for side in ("new", "prev")
                     for source, delay in options["maps"][side].values() if delay > 0})
    return {"clocks": clocks, "stimulus": stimulus, "inputs": {"new": new_in, "prev": prev_in},
            "outputs": {"new": new_out, "prev": prev_out}, "stim_width": offset, "connections": connections,
            "compared": compared, "out_width": out_offset, "delays": delays, "domain_of": domain_of}


# ----------------------------------------------------------------------------
# Generated wrapper and driver header
# ----------------------------------------------------------------------------
def wrapper(row, options, plan):
    stim_width = max(plan["stim_width"], 65)
    out_width = max(plan["out_width"], 65)
    lines = [f"// equiv_top   {row['name']}, generated by tb/equiv/equiv.py", "",
             "module equiv_top ("]
    lines += [f"    input  logic {clock}," for clock in plan["clocks"]]
    lines += [f"    input  logic [{stim_width - 1}:0] stim,",
              f"    output logic [{out_width - 1}:0] out_new,",
              f"    output logic [{out_width - 1}:0] out_prev",
              ");", ""]
    for field in plan["stimulus"][len(plan["clocks"]):]:
        lines.append(f"    wire [{field['width'] - 1}:0] s_{field['name']} = "
                     f"stim[{field['offset'] + field['width'] - 1}:{field['offset']}];")
    for source, delay in plan["delays"]:
        width = next(field["width"] for field in plan["stimulus"] if field["name"] == source)
        clock = plan["domain_of"](source)
        reset = f"stim[{plan['clocks'].index(clock)}]"
        lines += [f"    logic [{width - 1}:0] d{delay}_{source}, t{delay}_{source} [{delay}];",
                  f"    always_ff @(posedge {clock} or posedge {reset}) begin",
                  f"        if ({reset}) for (int i = 0; i < {delay}; i++) t{delay}_{source}[i] <= '0;",
                  "        else begin",
                  f"            t{delay}_{source}[0] <= s_{source};",
                  f"            for (int i = 1; i < {delay}; i++) t{delay}_{source}[i] <= t{delay}_{source}[i - 1];",
                  "        end",
                  "    end",
                  f"    assign d{delay}_{source} = t{delay}_{source}[{delay - 1}];"]
    lines.append("")
    for side, module in (("new", row["top"]), ("prev", row["top"] + SUFFIX)):
        params = options["params"][side]
        outputs = plan["outputs"][side]
        lines += [f"    wire [{width - 1}:0] {side}_{name};" for name, width in outputs.items()]
        # Unpacked array inputs take their elements from slices of the flat source
        connections = dict(plan["connections"][side])
        for name, count in options["arrays"].items():
            if name not in connections:
                continue
            width = plan["inputs"][side][name]
            element = width // count
            lines += [f"    wire [{width - 1}:0] {side}_flat_{name} = {connections[name]};",
                      f"    wire [{element - 1}:0] {side}_array_{name} [0:{count - 1}];"]
            lines += [f"    assign {side}_array_{name}[{k}] = {side}_flat_{name}[{element * (k + 1) - 1}:{element * k}];"
                      for k in range(count)]
            connections[name] = f"{side}_array_{name}"
        header = f"    {module}"
        if params:
            header += " #(" + ", ".join(f".{name}({value})" for name, value in params.items()) + ")"
        lines.append(f"{header} u_{side} (")
        ports = [f"        .{name}({source})" for name, source in connections.items()]
        ports += [f"        .{name}({side}_{name})" for name in outputs]
        lines.append(",\n".join(ports))
        lines.append("    );")
        for field in plan["compared"]:
            name = field["name"] if side == "new" else field["prev"]
            source = f"{side}_{name}"
            delay = field["delay"] if field["side"] == side else 0
            if delay:
                # No reset, so that reset values pass through as they do in
                # the unit. The driver leaves these outputs out while a reset
                # is held and for the delay after it.
                line = f"{side}_late_{field['name']}"
                lines += [f"    logic [{field['width'] - 1}:0] {line} [{delay}];",
                          f"    always_ff @(posedge {field['clock']})",
                          f"        for (int i = 0; i < {delay}; i++) {line}[i] <= i == 0 ? {source} : {line}[i - 1];"]
                source = f"{line}[{delay - 1}]"
            lines.append(f"    assign out_{side}[{field['offset'] + field['width'] - 1}:{field['offset']}] = {source};")
        if plan["out_width"] < out_width:
            lines.append(f"    assign out_{side}[{out_width - 1}:{plan['out_width']}] = '0;")
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def header(row, options, plan):
    clocks = plan["clocks"]
    lines = [f"// equiv_ports.h   {row['name']}, generated by tb/equiv/equiv.py", "#pragma once", "",
             f'static const char *UNIT = "{row["name"]}";',
             f"static const int SHIFT = {row['shift']};",
             f"static const int RESET_RATE = {options['reset_rate']};",
             f"static const int STIM_WIDTH = {plan['stim_width']};",
             f"static const int OUT_WIDTH = {plan['out_width']};",
             f"static const int CLOCKS = {len(clocks)};",
             "static const Clock clocks[] = {"]
    for clock in clocks:
        period, phase = options["clocks"].get(clock, (10.0, 0.0))
        lines.append(f'    {{"{clock}", {round(period * 1000)}, {round(phase * 1000)}}},')
    lines += ["};", "", "static void set_clock(Vequiv_top *top, int index, int value) {", "    switch (index) {"]
    lines += [f"    case {index}: top->{clock} = value; break;" for index, clock in enumerate(clocks)]
    lines += ["    }", "}", "", f"static const int FIELDS = {len(plan['stimulus'])};", "static const Field fields[] = {"]
    for field in plan["stimulus"]:
        gate = next((index for index, other in enumerate(plan["stimulus"]) if other["name"] == field["gate"]), -1)
        lines.append(f'    {{"{field["name"]}", {field["offset"]}, {field["width"]}, {KINDS[field["kind"]]}, '
                     f'{clocks.index(field["domain"])}, {field.get("value", 0)}ULL, {field["group"]}, '
                     f'{field["lag"]}, {field["lead"]}, {field["flags"]}, {field["range"][0]}ULL, '
                     f'{field["range"][1]}ULL, {gate}}},')
    lines += ["};", "", f"static const int OUTPUTS = {len(plan['compared'])};", "static const Field outputs[] = {"]
    names = [field["name"] for field in plan["compared"]]
    for field in plan["compared"]:
        qualifier = options["when"].get(field["name"], "")
        gate = names.index(qualifier.lstrip("!")) if qualifier else -1
        flags = 2 if qualifier.startswith("!") else 1 if qualifier else 0
        lines.append(f'    {{"{field["name"]}", {field["offset"]}, {field["width"]}, 0, {clocks.index(field["clock"])}, 0, -1, '
                     f'{field["delay"]}, 0, {flags}, 0, 0, {gate}}},')
    lines.append("};")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Build, run and verdict
# ----------------------------------------------------------------------------
def run_unit(row, build, seed=None, plant=None, verbose=False, trace=0, jobs=3, scale=1):
    options = parse_options(row)
    name = row["name"] + (f"_plant_{plant[0]}" if plant else "")
    cycles_wanted = row["cycles"] * scale
    work = build / name
    work.mkdir(parents=True, exist_ok=True)
    prev_file = prev_path(row)
    if not prev_file.exists():
        raise SystemExit(f"equiv: {prev_file.relative_to(ROOT)} is missing (python3 tb/equiv/make_prev.py)")

    sources = rtl_sources()
    if plant:
        kind, target, pattern, replacement = plant
        path = ROOT / target
        text = path.read_text()
        changed = text.replace(pattern, replacement, 1)
        if changed == text:
            raise SystemExit(f"equiv: plant {kind}: pattern not found in {target}")
        planted = work / Path(target).name
        planted.write_text(changed)
        sources = [str(planted) if source == target else source for source in sources]
        if str(planted) not in sources:
            raise SystemExit(f"equiv: plant {kind}: {target} is not a design source")

    new_ports = portlist(row["top"], sources, options["params"]["new"], work)
    prev_ports = portlist(row["top"] + SUFFIX, sources + [str(prev_file.relative_to(ROOT))],
                          options["params"]["prev"], work)
    plan = plan_ports(row, options, new_ports, prev_ports)
    (work / "equiv_top.sv").write_text(wrapper(row, options, plan))
    (work / "equiv_ports.h").write_text(header(row, options, plan))

    began = time.time()
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--x-assign", "0", "--x-initial", "0", "--timescale", "1ns/1ps",
               "--timing" if options["timing"] else "--no-timing",
               "--top-module", "equiv_top", "--Mdir", str(work / "obj"), "-o", "equiv",
               *(["--trace"] if trace else []), "-CFLAGS", f"-O1 -I{work}", *sources, str(prev_file.relative_to(ROOT)), str(work / "equiv_top.sv"),
               str(HERE / "equiv_main.cpp")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit(f"equiv: {name}: Verilator build failed")
    built = time.time() - began

    seed = seed if seed is not None else options["seed"]
    command = [str(work / "obj" / "equiv"), f"+cycles={cycles_wanted}", f"+seed={seed}",
               f"+verilator+seed+{seed}", f"+trace={trace}"]
    try:
        result = subprocess.run(command, cwd=work if trace else ROOT, capture_output=True, text=True,
                                timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        print(f"FAIL {name}: stopped after {TIME_LIMIT} s")
        return False, 0
    (work / "sim.log").write_text(result.stdout + result.stderr)
    ran = time.time() - began - built
    if verbose or (result.returncode != 0 and not plant):
        print(result.stdout[-4000:] + result.stderr[-2000:], end="")
    elif plant:
        print("".join(result.stdout.splitlines(keepends=True)[:2]), end="")

    # Verdict from the summary line alone
    summary = re.search(r"^equiv (\S+): (\d+) cycles, (\d+) compares, (\d+) resets, "
                        r"(\d+) of (\d+) output bits toggled, (\d+) differences$", result.stdout, re.M)
    if not summary:
        print(f"FAIL {name}: no summary line (exit {result.returncode})")
        return False, 0
    cycles, compares, resets, toggled, bits, differences = map(int, summary.groups()[1:])
    problems = []
    if cycles != cycles_wanted and not differences:
        problems.append(f"ran {cycles} of {cycles_wanted} cycles")
    if compares == 0:
        problems.append("compared nothing")
    if resets < 2:
        problems.append("no reset after the first")
    if toggled == 0:
        problems.append("no output bit toggled")
    if differences or result.returncode != 0:
        problems.append(f"{differences} differences, stopped at cycle {cycles}")
    verdict = ("DIFFERS" if problems else "SAME") if plant else ("FAIL" if problems else "PASS")
    print(f"{verdict} {name}: {row['top']} against {row['previous']}, shift {row['shift']}, "
          f"{cycles} cycles, {resets} resets, {toggled} of {bits} output bits toggled, "
          f"build {built:.0f} s, run {ran:.0f} s" + (f" ({'; '.join(problems)})" if problems else ""))
    return not problems, differences


def read_plants(path=HERE / "plants.tsv"):
    plants = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise SystemExit(f"{path.name}:{number}: expected 5 fields separated by tabs")
        plants.append(fields)
    return plants


def main():
    parser = argparse.ArgumentParser(description="compare retimed units with their previous versions")
    parser.add_argument("--stage", choices=["ci", "release", "all"], default="all",
                        help="ci: the rows of stage ci; release: every row but the retired ones, "
                             "which are listed as skipped")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--seed", type=int)
    parser.add_argument("--scale", type=int, default=1, help="cycles of every row times this")
    parser.add_argument("--plants", action="store_true",
                        help="also run the planted faults of plants.tsv, each of which must show a difference")
    parser.add_argument("--plant", nargs=4, metavar=("NAME", "FILE", "TEXT", "REPLACEMENT"),
                        help="change FILE of the new version before the build; the run must then differ")
    parser.add_argument("-j", "--jobs", type=int, default=3, help="units built and run at once")
    parser.add_argument("-v", "--verbose", action="store_true")
    parser.add_argument("--trace", type=int, default=0, metavar="CYCLES",
                        help="waves of the first CYCLES cycles in equiv.vcd of the build folder")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    for tool in ("verilator", "yosys", "yosys-config", "git"):
        if not shutil.which(tool):
            raise SystemExit(f"equiv: required tool {tool} is missing")
    table = read_table()
    rows = table
    if args.names:
        unknown = set(args.names) - {row["name"] for row in rows}
        if unknown:
            raise SystemExit(f"equiv: unknown unit {' '.join(sorted(unknown))}")
        rows = [row for row in rows if row["name"] in args.names]
    elif args.stage == "ci":
        rows = [row for row in rows if row["stage"] == "ci"]
    else:
        for row in rows:
            if row["stage"] == "retired":
                print(f"SKIPPED {row['name']}: retired row, see tb/equiv/units.tsv line {row['line']}")
        rows = [row for row in rows if row["stage"] != "retired"]
    jobs = [(row, args.plant) for row in rows]
    if args.plants:
        by_name = {row["name"]: row for row in table}
        for name, unit, path, text, replacement in read_plants():
            if unit not in by_name:
                raise SystemExit(f"equiv: plant {name} names unknown unit {unit}")
            jobs.append((by_name[unit], (name, path, text, replacement)))
    if not jobs:
        raise SystemExit("equiv: no unit selected")

    # Units side by side, each build on one core, three at a time
    build = (ROOT / args.build / "equiv").resolve()
    workers = min(args.jobs, len(jobs))

    def attempt(job):
        row, plant = job
        try:
            return run_unit(row, build, args.seed, plant, args.verbose, args.trace,
                            1 if workers > 1 else 3, args.scale)
        except SystemExit as error:
            print(f"FAIL {row['name']}: {error}")
            return False, 0

    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(attempt, jobs))

    # A planted fault passes only if the comparison ran and found a difference.
    passed = failed = 0
    for (row, plant), (ok, differences) in zip(jobs, results):
        if plant:
            caught = not ok and differences > 0
            print(f"{'PASS' if caught else 'FAIL'} plant {plant[0]} in {row['name']}: "
                  f"{'caught' if caught else 'not caught'}")
            ok = caught
        passed += ok
        failed += not ok
    print(f"equiv: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
