"""Bump feed points on the M9 mesh of lme_top, for the static drop analysis.

Each rail has its bumps on a 50 um grid, and the VSS grid sits half a pitch
off the VDD grid in both directions. A bump feeds the grid over the whole
pad, so it becomes a set of points on every M9 strap of its rail under the
pad, 2 um apart along the strap. The file has one point a line:
net, layer, x and y in um.
"""
import sys

import odb

PITCH_UM = 50.0
PAD_UM = 16.0
STEP_UM = 2.0

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu


def straps(net_name):
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                found.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not found:
        raise RuntimeError(f"bumps: {net_name} has no M9 straps")
    return found


# Bump grid centred on the die
columns = int(width // PITCH_UM)
rows = int(height // PITCH_UM)
x0 = (width - (columns - 1) * PITCH_UM) / 2 - PITCH_UM / 4
y0 = (height - (rows - 1) * PITCH_UM) / 2 - PITCH_UM / 4

lines = []
bumps = {"VDD": 0, "VSS": 0}
for net, shift in (("VDD", 0.0), ("VSS", PITCH_UM / 2)):
    rails = straps(net)
    for row in range(rows):
        for column in range(columns):
            x = x0 + shift + column * PITCH_UM
            y = y0 + shift + row * PITCH_UM
            if not (PAD_UM / 2 <= x <= width - PAD_UM / 2 and PAD_UM / 2 <= y <= height - PAD_UM / 2):
                continue
            points = 0
            for left, bottom, right, top in rails:
                centre = (left + right) / 2
                if abs(centre - x) > PAD_UM / 2:
                    continue
                steps = int(PAD_UM / STEP_UM)
                for index in range(steps + 1):
                    point_y = y - PAD_UM / 2 + index * STEP_UM
                    if bottom <= point_y <= top:
                        lines.append(f"{net} M9 {centre:.3f} {point_y:.3f}")
                        points += 1
            if points == 0:
                raise RuntimeError(f"bumps: {net} bump at {x:.1f} {y:.1f} has no strap under it")
            bumps[net] += 1

with open(sys.argv[2], "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"bumps: VDD {bumps['VDD']}, VSS {bumps['VSS']}, {len(lines)} feed points in {sys.argv[2]}")
