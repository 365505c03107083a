# ============================================================================
# floorplan.py   nextpnr-ecp5 unit part regions, run before placement
# ============================================================================

# Tile coordinates are those of LFE5U-85F: logic in columns 2 to 124 and
# rows 2 to 93, multiplier rows at 10, 34 and 58, block RAM rows at 22, 46,
# 70 and 82. A DSP block is named by its row and the column of its first
# multiplier (4, 13, 22, 31, 40, 49 left of the centre, 58, 69, 78, 87, 96,
# 105, 114 right of it), and holds four multipliers on one clock.
# Cells are selected by the hdlname that synthesis keeps on every cell.

# Unit parts
# Each band runs down its half of the die from its ADC bank to the link
# bank: polyphase branches and pretwiddle on row 10, FFT and Farrow
# resampler on row 34, equalizer on row 58. The update loop takes the
# centre, between the two equalizers it trains. A region filled to the
# last multiplier or block RAM made the static placer stall in
# legalisation (run 49), so every region keeps at least one spare in eight.
# Parts on one row share a region.
LEFT  = (4, 13, 22, 31, 40, 49)
RIGHT = (69, 78, 87, 96, 105, 114)

# name       hdlname scopes                                                     DSP blocks                                       block RAM rectangle
PARTS = [
    ("b0_front", ["g_band[0].u_filterbank.branches", "g_band[0].u_filterbank.twiddle"],
                 [(10, c) for c in LEFT],                                       (4, 22, 56, 22)),
    ("b0_middle", ["g_band[0].u_filterbank.fft", "g_band[0].u_lane_path.u_farrow", "g_band[0].u_lane_path.u_crossbar"],
                 [(34, c) for c in LEFT],                                       (31, 46, 56, 46)),
    ("b0_eq",    ["g_band[0].u_lane_path.u_equalizer"],
                 [(58, c) for c in LEFT[:5]],                                   (4, 46, 29, 46)),
    ("loop",     ["u_update_loop.u_correlator", "u_update_loop.u_engine"],
                 [(58, 49), (58, 58), (58, 69), (34, 58)],                      (31, 70, 85, 70)),
    ("b1_front", ["g_band[1].u_filterbank.branches", "g_band[1].u_filterbank.twiddle"],
                 [(10, c) for c in RIGHT],                                      (69, 22, 121, 22)),
    ("b1_middle", ["g_band[1].u_filterbank.fft", "g_band[1].u_lane_path.u_farrow", "g_band[1].u_lane_path.u_crossbar"],
                 [(34, c) for c in RIGHT],                                      (58, 46, 85, 46)),
    ("b1_eq",    ["g_band[1].u_lane_path.u_equalizer"],
                 [(58, c) for c in RIGHT[1:]],                                  (87, 46, 121, 46)),
    ("framer",   ["u_link_framer"],
                 [],                                                            (4, 70, 20, 82)),
]

# First column of the DSP block that holds a multiplier bel
MULT_OFFSET = {0: 0, 1: 1, 4: 4, 5: 5}


def block_of(loc):
    return (loc.y, loc.x - MULT_OFFSET[loc.z])


def scope_of(cell):
    if "hdlname" not in cell.attrs:
        return ""
    return ".".join(str(cell.attrs["hdlname"]).split(" ")[:-1])


def part_for(scope):
    for part in PARTS:
        for part_scope in part[1]:
            if scope == part_scope or scope.startswith(part_scope + "."):
                return part
    return None


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
mult_bels = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D":
        mult_bels.setdefault(block_of(ctx.getBelLocation(bel)), []).append(bel)

used_blocks = {}
made = set()
for name, scope, blocks, rect in PARTS:
    for block in blocks:
        if len(mult_bels.get(block, [])) != 4:
            raise RuntimeError("floorplan: no DSP block at row %d, column %d" % block)
        if used_blocks.setdefault(block, name) != name:
            raise RuntimeError("floorplan: DSP block %s given to %s and %s" % (block, used_blocks[block], name))
    if blocks and name + "_mult" not in made:
        first = ctx.getBelLocation(mult_bels[blocks[0]][0])
        ctx.createRectangularRegion(name + "_mult", first.x, first.y, first.x, first.y)
        made.add(name + "_mult")
    for block in blocks:
        for bel in mult_bels[block]:
            ctx.addBelToRegion(name + "_mult", bel)
    if rect is not None and name + "_ram" not in made:
        ctx.createRectangularRegion(name + "_ram", *rect)
        made.add(name + "_ram")

# Logic regions
# The logic of the units that carry the remaining failing paths is held in
# rectangles of its own, which do not overlap. Every other logic cell is free.
# name          hdlname scope                          columns, rows
LOGIC_PARTS = [
    ("b0_cross_logic", "g_band[0].u_lane_path.u_crossbar",      (22, 36, 44, 52)),
    ("b1_cross_logic", "g_band[1].u_lane_path.u_crossbar",      (64, 36, 86, 52)),
    ("distributor",    "u_update_loop.u_distributor",           (46, 28, 63, 56)),
    ("align",          "u_align",                               (52, 14, 63, 24)),
    ("b0_requant",     "g_band[0].u_lane_path.u_requantizer",   (18, 64, 29, 74)),
    ("b1_requant",     "g_band[1].u_lane_path.u_requantizer",   (76, 60, 87, 70)),
]

for name, scope, rect in LOGIC_PARTS:
    ctx.createRectangularRegion(name, *rect)
    made.add(name)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Block RAMs and multipliers are held by part, so the hard blocks anchor
# each part's logic. Holding every logic cell of every unit made both
# placers stall in legalisation, so logic is held only for LOGIC_PARTS.
counts = {}
for cell_name, cell in ctx.cells:
    if cell.type not in ("DP16KD", "MULT18X18D"):
        continue
    part = part_for(scope_of(cell))
    kind = "_mult" if cell.type == "MULT18X18D" else "_ram"
    if part is None or part[0] + kind not in made:
        raise RuntimeError("floorplan: %s %s is in no region" % (cell.type, cell_name))
    ctx.constrainCellToRegion(cell_name, part[0] + kind)
    counts[part[0] + kind] = counts.get(part[0] + kind, 0) + 1

# Carry chains are placed as one cluster from their first cell, and the
# feed-in cell that nextpnr adds in front of a chain has no hdlname, so it
# takes the region of the chain it feeds.
def port_net(cell, port_name):
    for name, port in cell.ports:
        if name == port_name:
            return port.net
    return None


def logic_part(cell):
    scope = scope_of(cell)
    hops = 0
    while not scope and cell.type == "TRELLIS_COMB" and hops < 3:
        net = port_net(cell, "FCO")
        users = list(net.users) if net is not None else []
        if not users:
            break
        cell = users[0].cell
        scope = scope_of(cell)
        hops += 1
    for name, part_scope, rect in LOGIC_PARTS:
        if scope == part_scope or scope.startswith(part_scope + "."):
            return name
    return None


for cell_name, cell in ctx.cells:
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        continue
    name = logic_part(cell)
    if name is not None:
        ctx.constrainCellToRegion(cell_name, name)
        counts[name] = counts.get(name, 0) + 1

for region in sorted(made):
    print("floorplan: region %-14s %4d cells" % (region, counts.get(region, 0)))
    if counts.get(region, 0) == 0:
        raise RuntimeError("floorplan: region %s matched no cell" % region)
