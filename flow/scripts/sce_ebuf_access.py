import math
import os

import odb
from openroad import Design, Tech

TURNED = {"R90", "R270", "MXR90", "MYR90"}

tech = Tech()
design = Design(tech)
design.readDb(os.environ["SCE_ACCESS_INPUT"])
block = design.getBlock()
database = block.getDataBase()
db_tech = database.getTech()

# Planted fault of a test case
if os.environ.get("SCE_ACCESS_FAULT"):
    exec(open(os.environ["SCE_ACCESS_FAULT"]).read())


def fail(number, message):
    try:
        design.evalTclString(f"utl::error FLW {number} {{{message}}}")
    finally:
        raise SystemExit(1)


def info(number, message):
    design.evalTclString(f"utl::info FLW {number} {{{message}}}")


# TURNED SRAMS
rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
turned = [inst for inst in rams if inst.getOrient() in TURNED]
if not rams:
    fail(930, "no fakeram_256x64 instance in the block")
for inst in rams:
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(931, f"{inst.getName()} is not fixed in place")

# SIGNAL PINS AND THE EDGE THEY FACE
m4 = db_tech.findLayer("M4")
v4 = db_tech.findLayer("V4")
m5 = db_tech.findLayer("M5")
m5_tracks = set(block.findTrackGrid(m5).getGridX())
pins = []
for inst in turned:
    box = inst.getBBox()
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() != "SIGNAL" or iterm.getNet() is None:
            continue
        pin = iterm.getBBox()
        centre = (pin.xMin() + pin.xMax()) // 2
        if pin.yMin() == box.yMin():
            side = "south"
        elif pin.yMax() == box.yMax():
            side = "north"
        else:
            fail(932, f"{inst.getName()}/{iterm.getMTerm().getName()} does not lie on the north or south edge")
        if (pin.xMin() + pin.xMax()) % 2 or centre not in m5_tracks:
            fail(933, f"{inst.getName()}/{iterm.getMTerm().getName()} centre x {centre} is off the M5 tracks")
        pins.append((inst, iterm, pin, centre, side))

# LANDING VIAS
# The default VIA45 pad runs along M4 and would overhang the pin into the
# SRAM's M4 obstruction. These vias turn the pad to run across M4, with its
# inner end flush with the pin's inner edge and the rest outside the SRAM,
# long enough to meet the M4 minimum area on its own. They are block vias so
# that the written DEF carries their geometry to the stream-out.
cut_half = 12
enclosure = 11
width = 2 * cut_half
length = math.ceil(m4.getArea() * db_tech.getDbUnitsPerMicron() ** 2 / width)
vias = {}
for side, sign in (("south", 1), ("north", -1)):
    name = f"VIA45_EDGE_{side.upper()}"
    via = block.findVia(name)
    if via is None:
        via = odb.dbVia.create(block, name)
        inner = cut_half + enclosure
        odb.dbBox.create(via, v4, -cut_half, -cut_half, cut_half, cut_half)
        odb.dbBox.create(via, m4, -cut_half, min(sign * inner, sign * (inner - length)),
                         cut_half, max(sign * inner, sign * (inner - length)))
        odb.dbBox.create(via, m5, -cut_half, -inner, cut_half, inner)
    vias[side] = via

# M5 landings clear of the supply
# A landing under a supply strap would short, so such a pin stops the hook and
# the SRAM has to move by a strap pitch.
supply = []
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                continue
            if wire.getTechLayer().getName() == "M5":
                supply.append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
spacing = m5.getSpacing()
landings = {}
for inst, iterm, pin, centre, side in pins:
    y = pin.yMax() - cut_half - enclosure if side == "south" else pin.yMin() + cut_half + enclosure
    landing = (centre - cut_half - spacing, y - cut_half - enclosure - spacing,
               centre + cut_half + spacing, y + cut_half + enclosure + spacing)
    for strap in supply:
        if strap[0] < landing[2] and landing[0] < strap[2] and strap[1] < landing[3] and landing[1] < strap[3]:
            fail(934, f"{inst.getName()}/{iterm.getMTerm().getName()} M5 landing meets a supply strap")
    landings[(inst.getName(), iterm.getMTerm().getName())] = y

# STANDARD CELL ACCESS
# The router's own pin access finds none on a turned SRAM pin and stops, so it
# runs with those pins set aside and the SRAM points are added after it.
saved = [(iterm, iterm.getNet()) for _, iterm, _, _, _ in pins]
for iterm, _ in saved:
    iterm.disconnect()
design.evalTclString("pin_access")
for iterm, net in saved:
    iterm.connect(net)

# SRAM ACCESS POINTS
for inst, iterm, pin, centre, side in pins:
    origin_x, origin_y = inst.getLocation()
    y = landings[(inst.getName(), iterm.getMTerm().getName())]
    for mpin in iterm.getMTerm().getMPins():
        point = odb.dbAccessPoint.create(block, mpin, inst.getPinAccessIdx())
        point.setPoint(odb.Point(centre - origin_x, y - origin_y))
        point.setLayer(m4)
        point.setAccess(True, "UP")
        point.addBlockVia(1, vias[side])
        iterm.setAccessPoint(mpin, point)

for inst in turned:
    sides = sorted({side for owner, _, _, _, side in pins if owner == inst})
    info(935, f"{inst.getName()} {inst.getOrient()}: signal pins face {' and '.join(sides)}, "
              f"{sum(1 for owner, *_ in pins if owner == inst)} access points on M5 tracks")
for inst in rams:
    if inst.getOrient() not in TURNED:
        info(936, f"{inst.getName()} {inst.getOrient()}: upright, left to the router's pin access")

odb.write_db(database, os.environ["SCE_ACCESS_OUTPUT"])
