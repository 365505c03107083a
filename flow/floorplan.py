# ============================================================================
# floorplan.py   nextpnr-ecp5 unit regions, run before placement
# ============================================================================

# The regions and their sizes are derived in the floorplan document. Tile
# coordinates are those of LFE5U-85F: logic in columns 2 to 124 and rows 2
# to 93, multiplier rows at 10, 34 and 58, block RAM rows at 22, 46, 70, 82.

# Block RAM regions
# name            x0   y0   x1   y1   cell name prefixes
RAM_REGIONS = [
    ("band0",      2,   2,  63,  66, ["g_band[0]."]),
    ("band1",     62,   2, 124,  66, ["g_band[1]."]),
    ("loop",      30,  40,  95,  93, ["u_update_loop."]),
    ("link",       2,  56,  44,  93, ["u_link_framer."]),
]

# Multiplier blocks, by the column of their first multiplier
# The four multipliers of a DSP block share its clock inputs, and nextpnr
# 0.11 places multipliers of different clocks in one block without a word.
# Each clock domain therefore gets whole blocks of its own.
BAND0_BLOCKS = [(row, base) for row in (10, 34, 58) for base in (4, 13, 22, 31, 40, 49)]
LOOP_BLOCKS  = [(58, base) for base in (58, 69, 78, 87)]
BAND1_BLOCKS = ([(row, base) for row in (10, 34) for base in (58, 69, 78, 87, 96, 105, 114)]
                + [(58, base) for base in (96, 105, 114)])

# name            blocks          cell name prefixes
MULT_REGIONS = [
    ("mult_band0", BAND0_BLOCKS, ["g_band[0]."]),
    ("mult_band1", BAND1_BLOCKS, ["g_band[1]."]),
    ("mult_loop",  LOOP_BLOCKS,  ["u_update_loop."]),
]

# First column of the DSP block that holds a multiplier bel
MULT_OFFSET = {0: 0, 1: 1, 4: 4, 5: 5}


def block_of(loc):
    return (loc.y, loc.x - MULT_OFFSET[loc.z])


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
for name, x0, y0, x1, y1, prefixes in RAM_REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

mult_bels = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D":
        mult_bels.setdefault(block_of(ctx.getBelLocation(bel)), []).append(bel)

for name, blocks, prefixes in MULT_REGIONS:
    first = ctx.getBelLocation(mult_bels[blocks[0]][0])
    ctx.createRectangularRegion(name, first.x, first.y, first.x, first.y)
    for block in blocks:
        if len(mult_bels.get(block, [])) != 4:
            raise RuntimeError("floorplan: no DSP block at row %d, column %d" % block)
        for bel in mult_bels[block]:
            ctx.addBelToRegion(name, bel)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Only block RAMs and multipliers are held in the regions. Every logic cell
# was tried too (and then only flip-flops), and both placers then stalled
# in legalisation: a LUT or flip-flop packed with a cell of another region
# has no legal site. The hard blocks anchor each unit's logic instead,
# because the placer keeps the logic next to the blocks it feeds.
counts = {}
for cell_name, cell in ctx.cells:
    if cell.type == "DP16KD":
        regions = RAM_REGIONS
    elif cell.type == "MULT18X18D":
        regions = MULT_REGIONS
    else:
        continue
    for region in regions:
        name, prefixes = region[0], region[-1]
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] = counts.get(name, 0) + 1
            break
    else:
        if cell.type == "MULT18X18D":
            raise RuntimeError("floorplan: multiplier %s is in no region" % cell_name)

for region in RAM_REGIONS + MULT_REGIONS:
    print("floorplan: region %-10s %4d cells" % (region[0], counts.get(region[0], 0)))
    if counts.get(region[0], 0) == 0:
        raise RuntimeError("floorplan: region %s matched no cell" % region[0])
