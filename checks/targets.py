#!/usr/bin/env python3
"""Targets that the sign-off command does not measure, on each level's database.

Usage: targets.py [LEVEL ...] [--stage final|place]

Utilization is always read from the placed database (3_place.odb), because
it sizes the outline before the clock tree and hold repair add their cells.
Everything else is read from 6_final.odb, or from 3_place.odb with --stage
place, where the signal layers are judged from the router's settings instead
of the wires.
"""
import argparse
import os
import shutil
import sys

try:
    import odb
except ImportError:
    # The kit's Python has no OpenDB, so run again inside OpenROAD
    openroad = shutil.which("openroad")
    if openroad is None:
        print("FAIL setup: openroad is not on PATH, the database cannot be read")
        print("CHECK FAIL")
        sys.exit(1)
    os.execv(openroad, [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)]
             + sys.argv[1:])

LEVELS = ("lme_quad", "lme_top")
SLVT_MAX_PCT = 35.0

# The outline is set once from the synthesized cell area and rounded to whole
# rows and tracks, and placement repair adds a few percent of cell area. Two
# points (about 360 um2 of the quad's core, a tenth of its cell area) cover
# that, and a larger miss means the outline should be derived again.
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0

# A tenth either way is less than one 12 um channel over the top's width
ASPECT = {"lme_quad": 1.6, "lme_top": 2.8}
ASPECT_TOLERANCE = 0.1

TOP_CHANNEL_UM = 12.0
TOP_SIGNAL_LAYER = {"lme_quad": "M6", "lme_top": "M7"}
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="*", default=list(LEVELS))
parser.add_argument("--stage", choices=("final", "place"), default="final")
parser.add_argument("--database", help="database in place of the level's own, one level only")
args = parser.parse_args()

failures = 0


def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"FAIL setup: the check stopped on {kind.__name__}: {value}")
    print("CHECK FAIL")
    sys.stdout.flush()
    os._exit(1)


sys.excepthook = crashed
slvt_counts = {}


def report(passed, item, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def load(level, path):
    if not os.path.isfile(path):
        report(False, f"{level} database", f"{path} does not exist")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None or block.getName() != level:
        report(False, f"{level} database", f"{path} holds no block named {level}")
        return None
    return block


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]


def utilization(block):
    """Cells, taps and macros over the core, in percent, without fill."""
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    return 100.0 * area / block.getCoreArea().area()


def wire_level(wire):
    """Highest routing level that a routed wire touches, vias included."""
    highest = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return highest
        if opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        else:
            layer = decoder.getLayer()
        if layer is not None:
            highest = max(highest, layer.getRoutingLevel())


for level in args.levels:
    if level not in LEVELS:
        report(False, "setup", f"unknown level {level}, expected one of {' '.join(LEVELS)}")
        continue
    database_stage = "6_final" if args.stage == "final" else "3_place"
    path = args.database if args.database else f"build/{level}/{database_stage}.odb"
    block = load(level, path)
    if block is None:
        continue
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu

    # Threshold voltage mix
    cells = logic_cells(block)
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    slvt_counts[level] = (slvt, len(cells))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report(bool(cells) and share <= SLVT_MAX_PCT, f"{level} slvt",
           f"{slvt} of {len(cells)} cells, {share:.1f}%, at most {SLVT_MAX_PCT:.0f}%")

    # Outline
    if level == "lme_quad":
        aspect = width / height
        report(width > height and abs(aspect - ASPECT[level]) <= ASPECT_TOLERANCE, f"{level} outline",
               f"{width:.3f} x {height:.3f} um, {aspect:.2f}:1 wider west to east, "
               f"target {ASPECT[level]}:1 within {ASPECT_TOLERANCE}")
    else:
        aspect = height / width
        report(height > width and abs(aspect - ASPECT[level]) <= ASPECT_TOLERANCE, f"{level} outline",
               f"{width:.3f} x {height:.3f} um, 1:{aspect:.2f}, target 1:{ASPECT[level]} within {ASPECT_TOLERANCE}")

    # Utilization of the placed quad
    if level == "lme_quad":
        placed_path = args.database if args.database and args.stage == "place" else f"build/{level}/3_place.odb"
        placed = block if placed_path == path else load(level, placed_path)
        if placed is not None:
            figure = utilization(placed)
            report(abs(figure - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, f"{level} utilization",
                   f"{figure:.1f}% of the core when placed, target {UTILIZATION_PCT:.0f}% within "
                   f"{UTILIZATION_TOLERANCE_PCT:.0f} points")
        if args.stage == "final":
            print(f"INFO {level} utilization after routing: {utilization(block):.1f}% without fill")

    # Channels between the quads and to the die edge
    if level == "lme_top":
        quads = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "lme_quad"),
                       key=lambda inst: -inst.getBBox().yMin())
        if len(quads) != 4:
            report(False, f"{level} channels", f"{len(quads)} lme_quad instances, 4 expected")
        else:
            boxes = [inst.getBBox() for inst in quads]
            channels = {
                "north": die.yMax() - boxes[0].yMax(),
                f"{quads[0].getName()}-{quads[1].getName()}": boxes[0].yMin() - boxes[1].yMax(),
                f"{quads[2].getName()}-{quads[3].getName()}": boxes[2].yMin() - boxes[3].yMax(),
                "south": boxes[3].yMin() - die.yMin(),
                "west": min(box.xMin() for box in boxes) - die.xMin(),
                "east": die.xMax() - max(box.xMax() for box in boxes),
            }
            for name, gap in channels.items():
                report(gap / dbu <= TOP_CHANNEL_UM, f"{level} channel {name}",
                       f"{gap / dbu:.3f} um, at most {TOP_CHANNEL_UM:.0f}")

    # Signal layers
    tech = block.getDataBase().getTech()
    top_name = TOP_SIGNAL_LAYER[level]
    top_level = tech.findLayer(top_name).getRoutingLevel()
    if args.stage == "place":
        highest = tech.findRoutingLayer(block.getMaxRoutingLayer())
        report(0 < block.getMaxRoutingLayer() <= top_level, f"{level} signal layers",
               f"router set up to {highest.getName() if highest else '?'}, at most {top_name} (no wires yet)")
    else:
        high = []
        routed = 0
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            levels = [wire_level(net.getWire())] if net.getWire() else []
            for swire in net.getSWires():
                levels += [box.getTechLayer().getRoutingLevel() if not box.isVia()
                           else box.getTechVia().getTopLayer().getRoutingLevel() for box in swire.getWires()]
            routed += bool(levels)
            if any(highest > top_level for highest in levels):
                high.append(net.getName())
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if any(box.getTechLayer().getRoutingLevel() > top_level for box in boxes):
                high.append(f"port {bterm.getName()}")
        report(routed > 0 and not high, f"{level} signal layers",
               f"{routed} routed signal nets, {len(high)} nets or ports above {top_name}"
               + (f", first {high[0]}" if high else ""))

# The whole engine, four quads and the top's own cells
if args.stage == "final" and not args.database and len(slvt_counts) == 2:
    slvt = 4 * slvt_counts["lme_quad"][0] + slvt_counts["lme_top"][0]
    total = 4 * slvt_counts["lme_quad"][1] + slvt_counts["lme_top"][1]
    report(100.0 * slvt <= SLVT_MAX_PCT * total, "engine slvt",
           f"{slvt} of {total} cells, {100.0 * slvt / total:.1f}%, at most {SLVT_MAX_PCT:.0f}%")

print(f"CHECK {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
