#!/usr/bin/env python3
# ============================================================================
# unit_resources.py   cells per instance of a hierarchical netlist
# ============================================================================
import argparse
import json
import sys

PRIMITIVES = {
    "LUT4": "LUT4",
    "CCU2C": "CCU2C",
    "TRELLIS_FF": "FF",
    "TRELLIS_DPR16X4": "DPR16X4",
    "DP16KD": "EBR",
    "MULT18X18D": "MULT",
}
COLUMNS = ["LUTs", "LUT4", "CCU2C", "FF", "DPR16X4", "EBR", "MULT"]

# Cells that carry no logic of their own and are left out of the counts
IGNORED = {"PFUMX", "L6MUX21", "VHI", "VLO", "TRELLIS_IO", "IB", "OB", "BB", "IDDRX1F", "ODDRX1F", "ODDRX2F",
           "DELAYF", "DELAYG", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "$_TBUF_", "$check", "$specify2",
           "$specify3"}


def totals(modules, name, cache, path):
    if name in cache:
        return cache[name]
    if name in path:
        raise SystemExit(f"unit_resources: module {name} instantiates itself")
    counts = dict.fromkeys(COLUMNS, 0)
    children = []
    for cell_name, cell in modules[name].get("cells", {}).items():
        kind = cell["type"]
        primitive = kind.split("\\")[-1]
        if primitive in PRIMITIVES:
            counts[PRIMITIVES[primitive]] += 1
        elif primitive in IGNORED:
            continue
        elif kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            sub, _ = totals(modules, kind, cache, path + [name])
            for column in COLUMNS:
                counts[column] += sub[column]
            children.append((cell_name, kind))
        else:
            raise SystemExit(f"unit_resources: cell {cell_name} of {name} has unknown type {kind}")
    counts["LUTs"] = counts["LUT4"] + 2 * counts["CCU2C"]
    cache[name] = (counts, children)
    return cache[name]


def main(argv=None):
    parser = argparse.ArgumentParser(description="cells per instance of a netlist synthesized without flattening")
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=3, help="instance levels below the top to print")
    args = parser.parse_args(argv)

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        raise SystemExit(f"unit_resources: no module {args.top} in {args.netlist}")
    cache = {}
    top, _ = totals(modules, args.top, cache, [])
    if top["LUT4"] == 0 or top["FF"] == 0:
        raise SystemExit(f"unit_resources: {args.top} holds no LUT or flip-flop, so the netlist is not mapped")

    rows = []

    def walk(name, kind, depth):
        counts, children = cache[kind]
        rows.append(("  " * depth + name, kind.split("$")[0], counts))
        if depth < args.depth:
            for child, child_kind in sorted(children):
                walk(child, child_kind, depth + 1)

    walk(args.top, args.top, 0)
    width = max(len(r[0]) for r in rows) + 2
    kind_width = max(len(r[1]) for r in rows) + 2
    print("instance".ljust(width) + "module".ljust(kind_width) + "".join(c.rjust(9) for c in COLUMNS))
    for name, kind, counts in rows:
        print(name.ljust(width) + kind.ljust(kind_width) + "".join(str(counts[c]).rjust(9) for c in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
