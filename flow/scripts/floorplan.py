"""Macros, keep-outs, pins, scan flops and taps of one level."""
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import macros  # noqa: E402
import pins  # noqa: E402
import scan  # noqa: E402

level = os.environ["LEVEL"]
build_dir = f"build/{level}"
tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/1_1_outline.odb")
block = design.getBlock()

swapped = scan.swap_flops(block)
print(f"scan: {swapped} flops swapped to SDFH")

if level == "lme_quad":
    placed = macros.place_quad(block)
    sides = pins.place_quad(block)
else:
    placed = macros.place_top(block)
    sides = pins.place_top(block)
for inst in placed:
    box = inst.getBBox()
    print(f"macro {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
          f"at {box.xMin() / block.getDbUnitsPerMicron():.3f} {box.yMin() / block.getDbUnitsPerMicron():.3f}")
for edge in ("west", "south", "east", "north"):
    print(f"pins {edge}: {sum(1 for side in sides.values() if side == edge)}")

# Taps and end caps
#
# Every row segment gets a tap at both ends, so rows cut short beside a macro
# keep their taps, and the kit's 25 um spacing applies along the rest.
halo = macros.halo_width(block) / block.getDbUnitsPerMicron()
design.evalTclString(
    "tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L"
    f" -halo_width_x {halo} -halo_width_y {halo}")

design.writeDb(f"{build_dir}/1_floorplan.odb")
