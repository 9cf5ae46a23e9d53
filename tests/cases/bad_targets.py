"""Copy of a level's database that misses each target of checks/targets.py.

Usage: openroad -python bad_targets.py INPUT.odb OUTPUT.odb

Every LVT cell becomes SLVT, the die, core and rows grow 40 um to the east
(a wider outline and a lower utilization), the first routed signal net gets a
wire on M8, and at the top u_quad0 moves 6 um north, which widens its channel
to u_quad1.
"""
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()

# Threshold voltage
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_L"):
        master = database.findMaster(name[:-1] + "SL")
        if master is not None and inst.swapMaster(master):
            swapped += 1

# Outline
die = block.getDieArea()
grow = 40 * dbu
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + grow, die.yMax() + (6 * dbu if block.getName() == "lme_top" else 0)))
for row in list(block.getRows()):
    site = row.getSite()
    box = row.getBBox()
    odb.dbRow_create(block, row.getName() + "_east", site, box.xMax(), box.yMin(), row.getOrient(),
                     row.getDirection(), grow // site.getWidth(), site.getWidth())
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + grow, core.yMax()))

# A signal wire on M8
m8 = tech.findLayer("M8")
for net in block.getNets():
    if net.getSigType() == "SIGNAL" and net.getWire() is not None:
        encoder = odb.dbWireEncoder()
        wire = net.getWire()
        odb.dbWire_destroy(wire)
        wire = odb.dbWire_create(net)
        encoder.begin(wire)
        encoder.newPath(m8, "ROUTED")
        encoder.addPoint(core.xMin(), core.yMin())
        encoder.addPoint(core.xMin() + dbu, core.yMin())
        encoder.end()
        print(f"bad_targets: {net.getName()} rewired on M8")
        break

# Channel at the top
quad = block.findInst("u_quad0")
if quad is not None:
    quad.setPlacementStatus("PLACED")
    x, y = quad.getLocation()
    quad.setLocation(x, y + 6 * dbu)

odb.write_db(database, target)
print(f"bad_targets: {swapped} cells swapped to SLVT, die {die.dx() / dbu + 40:.3f} um wide, written {target}")
