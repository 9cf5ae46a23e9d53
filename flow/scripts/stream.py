"""GDS of a level from its final DEF, with the kit's cells as instances.

Run by klayout -b -r with -rd tech_file, design, def_file, lef_files,
gds_files and out_file.
"""
import pya

# SRAMs have an abstract only and stay empty in the GDS
EMPTY_ALLOWED = ("fakeram",)

technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options

# The LEFs are given by absolute path, because the technology's own list
# counts from the DEF's folder and a wrong path only warns
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821
if top is None:
    raise RuntimeError(f"gds: no cell {design} in {def_file}")  # noqa: F821

# Cells read from LEF are emptied and then filled by the kit's GDS. The vias
# that the DEF reader made keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():  # noqa: F821
    layout.read(gds)

# Mirrored or rotated blocks
#
# The DEF reader does not take lme_quad from its abstract (it warns and makes
# a dummy macro), so it placed u_quad2 and u_quad3 (FS) at their DEF points
# without the orientation's offset, a quad's height too low. Each block
# (CLASS BLOCK) instance is moved so that its box starts at its DEF point.
# Cells that are already right are left alone.
blocks = set()
for lef in lef_files.split():  # noqa: F821
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)
points = {}
units = 1000
with open(def_file) as text:  # noqa: F821
    for line in text:
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif len(words) >= 8 and words[0] == "-" and words[2] in blocks and words[4] in ("FIXED", "PLACED"):
            x, y = int(words[5]), int(words[6])
            points.setdefault(words[2], set()).add((round(x / units / layout.dbu), round(y / units / layout.dbu)))
moved = 0
for instance in list(top.each_inst()):
    name = instance.cell.name
    if name not in points or instance.cell.bbox().empty():
        continue
    corner = instance.bbox().p1
    place = (instance.trans.disp.x, instance.trans.disp.y)
    if place in points[name] and (corner.x, corner.y) != place:
        instance.transform(pya.Trans(place[0] - corner.x, place[1] - corner.y))
        moved += 1
print(f"gds: {moved} block instances moved to their DEF boxes")

# Only the design's own tree is written
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)  # noqa: F821
output_top.copy_tree(top)

empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.cell_index() != output_top.cell_index()]
missing = [name for name in empty if not name.startswith(EMPTY_ALLOWED)]
if missing:
    raise RuntimeError(f"gds: {len(missing)} cells have no layout, first {missing[:5]}")
instances = sum(1 for _ in output_top.each_inst())
# Without the GDS library and structure dates, which would otherwise be the
# time of writing, so that one layout always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
output.write(out_file, save_options)  # noqa: F821
print(f"gds: {out_file} with {instances} instances, {len(empty)} empty SRAM cells")  # noqa: F821
