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
output.write(out_file)  # noqa: F821
print(f"gds: {out_file} with {instances} instances, {len(empty)} empty SRAM cells")  # noqa: F821
