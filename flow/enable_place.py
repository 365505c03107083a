# ============================================================================
# enable_place.py   QSPI output enable beside its pins
# ============================================================================

# The enable register is a fabric flip-flop on the falling SCK edge, and it
# reaches each tristate input through an inverter LUT. nextpnr does not time
# these routes, nor the qspi_cs_n reset gate that clears the register. Before
# routing, each inverter is moved to the free logic tile nearest its pin, and
# the register to the one nearest the middle between the pins and the reset
# gate, unless a cell is nearer already. The 5.000 and 7.000 ns limits of
# tools/pin_paths.py then share the distance from the gate to the pins.

LOGIC = ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW")


def fail(message):
    raise RuntimeError("enable_place: " + message)


def driver(cell, port):
    net = cell.ports[port].net
    if net is None or net.driver.cell is None:
        fail("%s.%s has no driver" % (cell.name, port))
    return net.driver.cell


# Pins, inverters and register
pins = {}
inverters = {}
registers = set()
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO" or not name.startswith("qspi_io["):
        continue
    inverter = driver(cell, "T")
    if inverter.type != "TRELLIS_COMB":
        fail("%s.T is driven by a %s" % (name, inverter.type))
    sources = set()
    for port in ("A", "B", "C", "D"):
        net = inverter.ports[port].net
        if net is not None and net.driver.cell is not None and net.driver.cell.type != "TRELLIS_COMB":
            sources.add(net.driver.cell.name)
    if len(sources) != 1:
        fail("%s has %d register inputs" % (inverter.name, len(sources)))
    pins[name] = ctx.getBelLocation(cell.bel)
    inverters[name] = inverter
    registers |= sources
if len(pins) != 4 or len(registers) != 1:
    fail("%d qspi_io pins with %d enable registers, expected 4 and 1" % (len(pins), len(registers)))
register = ctx.cells[registers.pop()]
if register.type != "TRELLIS_FF":
    fail("enable register %s is a %s" % (register.name, register.type))

# Tiles with no logic cell placed
tiles = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in LOGIC:
        continue
    loc = ctx.getBelLocation(bel)
    tile = tiles.setdefault((loc.x, loc.y), {"free": True, "bels": {}})
    if not ctx.checkBelAvail(bel):
        tile["free"] = False
    tile["bels"].setdefault(kind, []).append((loc.z, bel))


def move(cells, x_to, y_to):
    """Move cells (one LUT, or a flip-flop with the LUT of its DI) into slice A
    of the free tile nearest (x_to, y_to), unless the first is nearer."""
    candidates = sorted((abs(x - x_to) + abs(y - y_to), x, y)
                        for (x, y), tile in tiles.items() if tile["free"])
    if not candidates:
        fail("no free logic tile for %s" % cells[0].name)
    distance, x, y = candidates[0]
    old = ctx.getBelLocation(cells[0].bel)
    if abs(old.x - x_to) + abs(old.y - y_to) <= distance:
        print("enable_place: %s stays at (%d, %d), target (%.1f, %.1f)"
              % (cells[0].name, old.x, old.y, x_to, y_to))
        return
    bels = {"TRELLIS_COMB": "X%d/Y%d/SLICEA.K0" % (x, y), "TRELLIS_FF": "X%d/Y%d/SLICEA.FF0" % (x, y)}
    for cell in cells:
        ctx.unbindBel(cell.bel)
    for cell in cells:
        ctx.bindBel(bels[cell.type], cell, STRENGTH_USER)
    for cell in cells:
        if not ctx.isBelLocationValid(cell.bel, False):
            fail("%s is not a valid place for %s" % (cell.bel, cell.name))
    tiles[(x, y)]["free"] = False
    print("enable_place: %s moved from (%d, %d) to (%d, %d), target (%.1f, %.1f)"
          % (" and ".join(cell.name for cell in cells), old.x, old.y, x, y, x_to, y_to))


# The register's data comes through DI from the LUT in its own slice, or
# through M from routing
try:
    data = register.ports["DI"].net
except KeyError:
    data = None
pair = [register]
if data is not None and data.driver.cell is not None:
    lut = data.driver.cell
    if lut.type != "TRELLIS_COMB" or ctx.getBelLocation(lut.bel).x != ctx.getBelLocation(register.bel).x \
            or ctx.getBelLocation(lut.bel).y != ctx.getBelLocation(register.bel).y:
        fail("DI of %s comes from %s, not a LUT of its slice" % (register.name, lut.name))
    pair = [register, lut]

# Moves
for name in sorted(pins):
    move([inverters[name]], pins[name].x, pins[name].y)
x_pins = sum(loc.x for loc in pins.values()) / 4
y_pins = sum(loc.y for loc in pins.values()) / 4
gate = register.ports["LSR"].net
if gate is None or gate.driver.cell is None or gate.driver.cell.bel is None:
    fail("%s has no placed reset gate" % register.name)
gate_loc = ctx.getBelLocation(gate.driver.cell.bel)
move(pair, (x_pins + gate_loc.x) / 2, (y_pins + gate_loc.y) / 2)
