"""Plan view of the patched quad as SVG: macros, cells, and the cells that the ECO added in red."""
import sys

import odb

release_path, database_path, out = sys.argv[1:4]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


release_names = {inst.getName() for inst in load(release_path).getInsts()}
block = load(database_path)
die = block.getDieArea()
scale = 1600.0 / die.dx()
height = die.dy() * scale


def rect(box, fill, stroke="none"):
    x = (box.xMin() - die.xMin()) * scale
    y = height - (box.yMax() - die.yMin()) * scale
    return (f'<rect x="{x:.1f}" y="{y:.1f}" width="{(box.xMax() - box.xMin()) * scale:.1f}" height="{(box.yMax() - box.yMin()) * scale:.1f}" '
            f'fill="{fill}" stroke="{stroke}"/>')


shapes = [f'<rect x="0" y="0" width="1600" height="{height:.0f}" fill="white" stroke="black"/>']
added = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        shapes.append(rect(box, "#9ab", "#456"))
    elif master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    elif inst.getName() not in release_names:
        added.append(rect(box, "#d22"))
    else:
        shapes.append(rect(box, "#ccc"))
with open(out, "w") as stream:
    stream.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="1600" height="{height:.0f}">\n')
    stream.write("\n".join(shapes + added) + "\n</svg>\n")
print(f"picture: {len(added)} cells added by the ECO, drawn in red in {out}")
