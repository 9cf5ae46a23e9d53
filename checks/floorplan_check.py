#!/usr/bin/env python3
"""Holds a placed database to the floorplan and scan targets of its level.

Usage: floorplan_check.py LEVEL DATABASE.odb

Each item prints PASS, FAIL or OPEN with its figures. The script exits 1 on
any FAIL and on anything it cannot read. OPEN marks a rule that has nothing
to judge yet (chain lengths before the chains are stitched).
"""
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    # The kit's Python has no OpenDB, so run again inside OpenROAD
    openroad = shutil.which("openroad")
    if openroad is None:
        print("FAIL setup: openroad is not on PATH, the database cannot be read")
        sys.exit(1)
    os.execv(openroad, [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)]
             + sys.argv[1:])

# Targets
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0
ASPECT = {"lme_quad": 1.6, "lme_top": 2.8}
ASPECT_TOLERANCE = 0.1
TOP_LAYER = {"lme_quad": "M6", "lme_top": "M7"}
PAIR_CHANNEL_ROWS_UM = 8.0
CORRIDOR_UM = 10.0
TOP_CHANNEL_UM = 12.0
CHAIN_FLOPS = 600
CLOCK_CENTRE_UM = 2.0

PIN_SIDES = {
    "lme_quad": [
        (r"smp_(data|shadow|valid)\[\d+\]", "west"),
        (r"mrg_(phase|offset|req|ack)\[\d+\]", "west"),
        (r"phy_clk|phy_rst_n", "west"),
        (r"fwd_(data|valid)\[\d+\]", "east"),
        (r"scan_en|test_mode|scan_(in|out)\[\d+\]", "east"),
        (r"(ctl|sts|cpy)_\w+(\[\d+\])?", "south"),
        (r"core_clk|core_rst_n", "south"),
    ],
    "lme_top": [
        (r"smp_(data|shadow|valid)\[\d+\]", "west"),
        (r"mrg_(phase|offset|req|ack)\[\d+\]", "west"),
        (r"core_clk|phy_clk|core_rst_n|phy_rst_n", "west"),
        (r"fwd_(data|valid)\[\d+\]", "east"),
        (r"(cfg|rsp)_\w+(\[\d+\])?", "south"),
        (r"scan_en|test_mode|scan_(in|out)\[\d+\]", "north"),
    ],
}

failures = 0


def report(passed, item, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def um(value):
    return value / dbu


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


if len(sys.argv) != 3 or sys.argv[1] not in ASPECT:
    print("FAIL setup: usage floorplan_check.py lme_quad|lme_top DATABASE.odb")
    sys.exit(1)
level, path = sys.argv[1], sys.argv[2]
if not os.path.isfile(path):
    print(f"FAIL setup: {path} does not exist")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock() if database.getChip() else None
if block is None or block.getName() != level:
    print(f"FAIL setup: {path} holds no block named {level}")
    sys.exit(1)
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
width, height = um(die.dx()), um(die.dy())

# Outline
if level == "lme_quad":
    aspect = width / height
    report(abs(aspect - ASPECT[level]) <= ASPECT_TOLERANCE and width > height, "outline",
           f"{width:.3f} x {height:.3f} um, {aspect:.2f}:1 west to east, target {ASPECT[level]}:1")
else:
    aspect = height / width
    report(abs(aspect - ASPECT[level]) <= ASPECT_TOLERANCE and height > width, "outline",
           f"{width:.3f} x {height:.3f} um, 1:{aspect:.2f}, target 1:{ASPECT[level]}")

# Utilization: cells, taps and macros over the core
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
report(not unplaced, "placed", f"{len(insts)} instances, {len(unplaced)} unplaced"
       + (f", first {unplaced[0]}" if unplaced else ""))
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
utilization = 100.0 * (cell_area + macro_area) / core.area()
if level == "lme_quad":
    report(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization",
           f"{utilization:.1f}% of the core, target {UTILIZATION_PCT:.0f}% within "
           f"{UTILIZATION_TOLERANCE_PCT:.0f} points")
else:
    report(True, "utilization", f"{utilization:.1f}% of the core, no target at the top")

# Routing layers, from the settings stored with the database
top_layer = tech.findLayer(TOP_LAYER[level])
routing = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel()}
signal_max = block.getMaxRoutingLayer()
clock_max = block.getMaxLayerForClock()
report(0 < signal_max <= top_layer.getRoutingLevel() and block.getMinRoutingLayer() >= 1,
       "signal layers", f"{routing.get(block.getMinRoutingLayer(), '?')} to {routing.get(signal_max, '?')},"
       f" at most {TOP_LAYER[level]}")
report(0 < clock_max <= top_layer.getRoutingLevel(), "clock layers",
       f"up to {routing.get(clock_max, '?')}, at most {TOP_LAYER[level]}")
high = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    for shape in wire.getGeometry():
        if shape.getTechLayer() and shape.getTechLayer().getRoutingLevel() > top_layer.getRoutingLevel():
            high.append(net.getName())
            break
report(not high, "signal wires", f"{len(high)} signal nets above {TOP_LAYER[level]}"
       + (f", first {high[0]}" if high else ""))

# Macros inside the die, on the grid, apart, upright and with keep-outs
grid = tech.getManufacturingGrid()
for inst in macros:
    box = inst.getBBox()
    x, y = inst.getOrigin()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    inside = rect[0] >= die.xMin() and rect[1] >= die.yMin() and rect[2] <= die.xMax() and rect[3] <= die.yMax()
    apart = not any(overlaps(rect, (o.getBBox().xMin(), o.getBBox().yMin(), o.getBBox().xMax(),
                                    o.getBBox().yMax())) for o in macros if o is not inst)
    upright = inst.getOrient() in ("R0", "MY", "MX", "R180")
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    halo = inst.getHalo()
    report(inside and apart and upright and fixed and x % grid == 0 and y % grid == 0 and halo is not None,
           f"macro {inst.getName()}",
           f"{inst.getMaster().getName()} {inst.getOrient()} at {um(box.xMin()):.3f} {um(box.yMin()):.3f}"
           + ("" if inside else ", outside the die") + ("" if apart else ", overlaps another macro")
           + ("" if upright else ", turned by 90 degrees") + ("" if fixed else ", not fixed")
           + ("" if x % grid == 0 and y % grid == 0 else ", off the manufacturing grid")
           + ("" if halo is not None else ", no keep-out"))

# Keep-outs hold no rows and no cells
intrusions = []
for inst in macros:
    halo = inst.getHalo()
    if halo is None:
        continue
    box = inst.getBBox()
    keep = (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
    for row in block.getRows():
        bounds = row.getBBox()
        if overlaps(keep, (bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())):
            intrusions.append(f"row {row.getName()} in the keep-out of {inst.getName()}")
            break
    for cell in cells:
        bounds = cell.getBBox()
        if overlaps(keep, (bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())):
            intrusions.append(f"{cell.getName()} in the keep-out of {inst.getName()}")
            break
report(not intrusions, "keep-outs", f"{len(intrusions)} intrusions" + (f", first {intrusions[0]}" if intrusions else ""))


def pin_side(master, orient):
    """Side (west or east) of a macro's M4 signal pins once placed."""
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                xs.append(box.xMin() + box.getDX() // 2)
    west = sum(xs) / len(xs) < master.getWidth() / 2
    if orient in ("MY", "R180"):
        west = not west
    return "west" if west else "east"


def row_width_between(left, right, bottom, top):
    """Narrowest row segment between two x positions over a height, in um."""
    widths = []
    for row in block.getRows():
        bounds = row.getBBox()
        if bounds.yMin() < bottom or bounds.yMax() > top:
            continue
        if bounds.xMin() >= left and bounds.xMax() <= right:
            widths.append(bounds.xMax() - bounds.xMin())
    return um(min(widths)) if widths else 0.0


def facing_pairs(group, label):
    ordered = sorted(group, key=lambda inst: inst.getBBox().xMin())
    sides = [pin_side(inst.getMaster(), inst.getOrient()) for inst in ordered]
    pairs = [(ordered[i], ordered[i + 1]) for i in range(len(ordered) - 1)
             if sides[i] == "east" and sides[i + 1] == "west"]
    report(len(pairs) * 2 == len(ordered), f"{label} pairs",
           f"pins {' '.join(sides)} from west to east, {len(pairs)} facing pairs")
    for west, east in pairs:
        rows = row_width_between(west.getBBox().xMax(), east.getBBox().xMin(),
                                 max(west.getBBox().yMin(), east.getBBox().yMin()),
                                 min(west.getBBox().yMax(), east.getBBox().yMax()))
        report(rows >= PAIR_CHANNEL_ROWS_UM, f"{label} channel {west.getName()} {east.getName()}",
               f"{rows:.3f} um of rows after keep-outs, at least {PAIR_CHANNEL_ROWS_UM}")


if level == "lme_quad":
    banks = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    report(len(banks) == 4, "banks", f"{len(banks)} fakeram_256x128, 4 expected")
    if banks:
        north = max(abs(die.yMax() - inst.getBBox().yMax()) for inst in banks)
        report(um(north) < 0.05, "banks flush north", f"largest gap to the north edge {um(north):.3f} um")
        east_half = min(inst.getBBox().xMin() + inst.getBBox().getDX() / 2 for inst in banks)
        report(east_half >= die.xMin() + die.dx() / 2, "banks in the east half",
               f"westmost bank centre at {um(east_half):.3f} um, half width {width / 2:.3f} um")
        corridor = um(min(inst.getBBox().yMin() for inst in macros) - die.yMin())
        report(corridor >= CORRIDOR_UM, "south corridor", f"{corridor:.3f} um free of macros, at least {CORRIDOR_UM}")
        facing_pairs(banks, "bank")
else:
    quads = sorted((inst for inst in macros if inst.getMaster().getName() == "lme_quad"),
                   key=lambda inst: -inst.getBBox().yMin())
    names = [inst.getName() for inst in quads]
    report(names == ["u_quad0", "u_quad1", "u_quad2", "u_quad3"], "quad order",
           f"north to south {' '.join(names)}")
    orients = [inst.getOrient() for inst in quads]
    report(orients == ["R0", "R0", "MX", "MX"], "quad orientation", " ".join(orients))
    if len(quads) == 4:
        gaps = {
            "north": um(die.yMax() - quads[0].getBBox().yMax()),
            "u_quad0-u_quad1": um(quads[0].getBBox().yMin() - quads[1].getBBox().yMax()),
            "u_quad2-u_quad3": um(quads[2].getBBox().yMin() - quads[3].getBBox().yMax()),
            "south": um(quads[3].getBBox().yMin() - die.yMin()),
            "west": um(min(inst.getBBox().xMin() for inst in quads) - die.xMin()),
            "east": um(die.xMax() - max(inst.getBBox().xMax() for inst in quads)),
        }
        wide = {name: gap for name, gap in gaps.items() if gap > TOP_CHANNEL_UM}
        report(not wide, "channels", ", ".join(f"{name} {gap:.3f}" for name, gap in gaps.items())
               + f" um, each at most {TOP_CHANNEL_UM}")
        strip = um(quads[1].getBBox().yMin() - quads[2].getBBox().yMax())
        strip_macros = [inst for inst in macros if inst.getMaster().getName() != "lme_quad"]
        inside = all(quads[2].getBBox().yMax() <= inst.getBBox().yMin()
                     and inst.getBBox().yMax() <= quads[1].getBBox().yMin() for inst in strip_macros)
        report(inside and len(strip_macros) == 3, "top strip",
               f"{strip:.3f} um tall, {len(strip_macros)} SRAMs inside it")
        buffers = [inst for inst in strip_macros if inst.getMaster().getName() == "fakeram_256x128"]
        facing_pairs(buffers, "map buffer")

        # Packet slices below the south quad
        slices = [inst for inst in block.getInsts() if re.fullmatch(r"u_(cfg|rsp)_slice\..*", inst.getName())]
        south_edge = quads[3].getBBox().yMin()
        outside = [inst.getName() for inst in slices if inst.getBBox().yMax() > south_edge]
        report(bool(slices) and not outside, "packet slices",
               f"{len(slices)} registers, {len(outside)} north of the south channel"
               + (f", first {outside[0]}" if outside else ""))

# Ports by interface and edge
pins_seen = 0
misplaced = []
unknown = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    expected = next((side for pattern, side in PIN_SIDES[level] if re.fullmatch(pattern, name)), None)
    if expected is None:
        unknown.append(name)
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        misplaced.append(f"{name} has no pin")
        continue
    pins_seen += 1
    for box in boxes:
        sides = []
        if box.xMin() <= die.xMin():
            sides.append("west")
        if box.xMax() >= die.xMax():
            sides.append("east")
        if box.yMin() <= die.yMin():
            sides.append("south")
        if box.yMax() >= die.yMax():
            sides.append("north")
        layer = box.getTechLayer()
        if expected not in sides:
            misplaced.append(f"{name} on {'/'.join(sides) or 'no edge'}, {expected} expected")
        elif layer.getRoutingLevel() > top_layer.getRoutingLevel():
            misplaced.append(f"{name} on {layer.getName()}, above {TOP_LAYER[level]}")
report(not unknown, "port interfaces", f"{len(unknown)} ports of no known interface"
       + (f", first {unknown[0]}" if unknown else ""))
report(not misplaced, "pin sides", f"{pins_seen} ports checked, {len(misplaced)} misplaced"
       + (f", first {misplaced[0]}" if misplaced else ""))
if level == "lme_quad":
    clock = block.findBTerm("core_clk")
    boxes = [box for bpin in clock.getBPins() for box in bpin.getBoxes()] if clock else []
    offset = um(abs(boxes[0].xMin() + boxes[0].getDX() / 2 - (die.xMin() + die.dx() / 2))) if boxes else None
    report(offset is not None and offset <= CLOCK_CENTRE_UM, "core_clk in the middle of the south edge",
           f"{offset:.3f} um from the centre" if offset is not None else "no pin")

# Scan flops
FLOP = re.compile(r"(DFFHQN|DFFHQ|DFFLQN|DFFLQ|SDFH|SDFL|DFFASRHQN)x\d+_ASAP7_75t_\w+")
scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]
plain = [inst for inst in cells if FLOP.fullmatch(inst.getMaster().getName())
         and not inst.getMaster().getName().startswith(("SDF", "DFFASRHQN"))]
report(not plain, "scan flops", f"{len(scan_flops)} scan flops, {len(plain)} plain flops left"
       + (f", first {plain[0].getName()}" if plain else ""))


def source_through_buffers(net):
    """Port or instance pin that drives net, looking through buffers and inverters."""
    for _ in range(1000):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if not master.startswith(("BUF", "INV", "HB")):
            return f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def source_through_buffers_out(bterm):
    """Driver of an output port, looking through buffers and inverters."""
    net = bterm.getNet()
    if net is None:
        return None
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is None:
        return None
    if driver.getInst().getMaster().getName().startswith(("BUF", "INV", "HB")):
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
        return source_through_buffers(inputs[0].getNet()) if inputs else None
    return f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"


enable_open = [inst.getName() for inst in scan_flops
               if source_through_buffers(inst.findITerm("SE").getNet()) != "scan_en"]
report(not enable_open, "scan enable", f"{len(scan_flops) - len(enable_open)} of {len(scan_flops)} SE pins "
       "driven from scan_en" + (f", first miss {enable_open[0]}" if enable_open else ""))

# Chains
self_tied = [inst for inst in scan_flops
             if source_through_buffers(inst.findITerm("SI").getNet()) == f"{inst.getName()}/QN"]
floating = [inst.getName() for inst in scan_flops if inst.findITerm("SI").getNet() is None]
report(not floating, "scan inputs", f"{len(floating)} SI pins unconnected"
       + (f", first {floating[0]}" if floating else ""))
if scan_flops and len(self_tied) == len(scan_flops):
    print(f"OPEN scan chains: not stitched yet, every SI of {len(scan_flops)} flops holds its own QN")
else:
    owner = {}
    for inst in scan_flops:
        owner[inst.findITerm("SI")] = inst
    lengths = []
    seen = set()
    broken = []
    for port in sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())),
                       key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group())):
        count = 0
        net = port.getNet()
        while True:
            sinks = []
            frontier = [net]
            for _ in range(64):
                next_frontier = []
                for current in frontier:
                    for iterm in current.getITerms() if current else []:
                        if not iterm.isInputSignal():
                            continue
                        master = iterm.getInst().getMaster().getName()
                        if iterm in owner:
                            sinks.append(owner[iterm])
                        elif master.startswith(("BUF", "INV", "HB")):
                            output = next(t for t in iterm.getInst().getITerms() if t.isOutputSignal())
                            next_frontier.append(output.getNet())
                frontier = next_frontier
                if not frontier:
                    break
            if not sinks:
                break
            if len(sinks) > 1 or sinks[0] in seen:
                broken.append(f"{port.getName()} forks or loops at {sinks[0].getName()}")
                break
            seen.add(sinks[0])
            count += 1
            last = sinks[0]
            net = sinks[0].findITerm("QN").getNet()
        output = block.findBTerm(port.getName().replace("scan_in", "scan_out"))
        if count and (output is None or source_through_buffers_out(output) != f"{last.getName()}/QN"):
            broken.append(f"{port.getName()} does not end on its scan_out")
        lengths.append((port.getName(), count))
    missing = len(scan_flops) - len(seen)
    longest = max((count for _, count in lengths), default=0)
    report(longest <= CHAIN_FLOPS and not broken and missing == 0, "scan chains",
           f"{len(lengths)} chains, longest {longest} flops (at most {CHAIN_FLOPS}), "
           f"{missing} scan flops on no chain" + (f", {broken[0]}" if broken else ""))

print(f"{'FAIL' if failures else 'PASS'} {level}: {failures} items failed")
sys.exit(1 if failures else 0)
