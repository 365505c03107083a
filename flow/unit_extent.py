# ============================================================================
# unit_extent.py   placed extent of each unit, run before routing
# ============================================================================

# Prints, for each unit, the number of placed logic cells, their mean tile
# and the columns and rows that hold the middle 80% of them, so that a
# congested area of the router heatmap can be matched to the units in it.
# A cell belongs to the first two levels of its name (g_band[0].u_lane_path),
# which can be another unit's for a LUT that took a foreign net alias.

def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) > 2 and parts[0].startswith("g_band"):
        return ".".join(parts[:2]) + "." + parts[2].split("_TRELLIS")[0].split("_LUT4")[0].split("_CCU2C")[0]
    if len(parts) > 1:
        return parts[0] + "." + parts[1].split("_TRELLIS")[0].split("_LUT4")[0].split("_CCU2C")[0]
    return "top"


def middle(values):
    values = sorted(values)
    return values[len(values) // 10], values[(len(values) * 9) // 10]


units = {}
blocks = {}
for cell_name, cell in ctx.cells:
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    if cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        units.setdefault(unit_of(cell_name), []).append((loc.x, loc.y))
    elif cell.type in ("MULT18X18D", "DP16KD"):
        blocks.setdefault((unit_of(cell_name), cell.type), []).append((loc.x, loc.y))

print("unit_extent: %-48s %6s %11s %9s %9s" % ("unit", "cells", "mean x, y", "columns", "rows"))
for unit, places in sorted(units.items(), key=lambda item: -len(item[1])):
    if len(places) < 200:
        continue
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    x0, x1 = middle(xs)
    y0, y1 = middle(ys)
    print("unit_extent: %-48s %6d %5.0f, %3.0f %4d-%-4d %4d-%-4d"
          % (unit, len(places), sum(xs) / len(xs), sum(ys) / len(ys), x0, x1, y0, y1))

print("unit_extent: %-48s %-10s %s" % ("unit", "block", "tiles (column, row)"))
for (unit, kind), places in sorted(blocks.items()):
    tiles = sorted(set(places))
    print("unit_extent: %-48s %-10s %d at %s" % (unit, kind, len(places),
                                                  " ".join("%d,%d" % tile for tile in tiles)))
