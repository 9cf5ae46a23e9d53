"""Copy of a routed database with every clock net rerouted on two given layers.

Usage: openroad -python clock_wire_layers.py INPUT.odb OUTPUT.odb HORIZONTAL VERTICAL

Each clock net becomes a star of L-shaped wires from its driver to every
load, horizontal on the first layer and vertical on the second. With M2 and
M3 no trunk wire is left on the trunk layers, so checks/trunk_layers.py must
fail on the copy. The copy is not a routed design and serves no other check.
"""
import sys

import odb

source, target, horizontal_name, vertical_name = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
horizontal = tech.findLayer(horizontal_name)
vertical = tech.findLayer(vertical_name)


def location(iterm):
    _, x, y = iterm.getAvgXY()
    return x, y


rerouted = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is not None:
        start = location(driver)
    elif net.getBTermCount():
        box = net.get1stBTerm().getBBox()
        start = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    else:
        continue
    odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for load in net.getITerms():
        if not load.isInputSignal():
            continue
        end = location(load)
        if end[0] != start[0]:
            encoder.newPath(horizontal, "ROUTED")
            encoder.addPoint(start[0], start[1])
            encoder.addPoint(end[0], start[1])
        if end[1] != start[1]:
            encoder.newPath(vertical, "ROUTED")
            encoder.addPoint(end[0], start[1])
            encoder.addPoint(end[0], end[1])
    encoder.end()
    rerouted += 1

odb.write_db(database, target)
print(f"clock_wire_layers: {rerouted} clock nets on {horizontal_name} and {vertical_name} in {target}")
