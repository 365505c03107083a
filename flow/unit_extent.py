# ============================================================================
# unit_extent.py   placed extent of each unit part, run before routing
# ============================================================================

# A cell belongs to the unit part named by its hdlname attribute, which
# synthesis keeps on every LUT and flip-flop. The bands' parts are three
# levels deep (g_band[0] u_lane_path u_farrow), the update loop's and the
# SRAM subsystem's two, and the rest one. Cells that nextpnr adds (carry
# feed-ins, global buffers) have no hdlname and count as top.

DEPTH = {"g_band[0]": 3, "g_band[1]": 3, "u_update_loop": 2, "u_sram": 2}


def part_of(cell):
    if "hdlname" not in cell.attrs:
        return "top"
    scopes = ".".join(str(cell.attrs["hdlname"]).split(" ")[:-1]).split(".")
    if scopes == [""]:
        return "top"
    return ".".join(scopes[:DEPTH.get(scopes[0], 1)])


def middle(values):
    values = sorted(values)
    return values[len(values) // 10], values[(len(values) * 9) // 10]


# Placed cells by part
parts = {}
blocks = {}
for cell_name, cell in ctx.cells:
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    if cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        parts.setdefault(part_of(cell), []).append((loc.x, loc.y))
    elif cell.type in ("MULT18X18D", "DP16KD"):
        blocks.setdefault((part_of(cell), cell.type), []).append((loc.x, loc.y))

# Extents
print("unit_extent: %-36s %6s %11s %9s %9s %9s %9s" % ("part", "cells", "mean x, y", "columns", "rows",
                                                        "box 80%", "box all"))
for part, places in sorted(parts.items(), key=lambda item: -len(item[1])):
    if len(places) < 100:
        continue
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    x0, x1 = middle(xs)
    y0, y1 = middle(ys)
    print("unit_extent: %-36s %6d %5.0f, %3.0f %4d-%-4d %4d-%-4d %9d %9d"
          % (part, len(places), sum(xs) / len(xs), sum(ys) / len(ys), x0, x1, y0, y1,
             (x1 - x0 + 1) * (y1 - y0 + 1), (max(xs) - min(xs) + 1) * (max(ys) - min(ys) + 1)))

print("unit_extent: %-36s %-10s %s" % ("part", "block", "tiles (column, row)"))
for (part, kind), places in sorted(blocks.items()):
    tiles = sorted(set(places))
    print("unit_extent: %-36s %-10s %d at %s" % (part, kind, len(places),
                                                  " ".join("%d,%d" % tile for tile in tiles)))
