#!/usr/bin/env python3
"""Share of the clock trunk wire that lies on the trunk layers.

Usage: trunk_layers.py [LEVEL ...] [--database FILE.odb]

The trunk is every net of a clock tree from the port down to the last level
above the leaves. A leaf net drives register or SRAM clock pins and is left
out. The quads' clock pins are not leaves at the top, so the branches that
feed them count as trunk there.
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

TRUNK_LAYERS = {"lme_quad": ("M5", "M6"), "lme_top": ("M6", "M7")}
CLOCK_PORTS = ("core_clk", "phy_clk")
MIN_SHARE_PCT = 95.0

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="*", default=list(TRUNK_LAYERS))
parser.add_argument("--database", help="routed database in place of build/LEVEL/6_final.odb, one level only")
args = parser.parse_args()

failures = 0


def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"FAIL setup: the check stopped on {kind.__name__}: {value}")
    print("CHECK FAIL")
    sys.stdout.flush()
    os._exit(1)


sys.excepthook = crashed


def report(passed, item, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def is_sink(iterm):
    """Register or SRAM clock pin."""
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return master.getName().startswith("fakeram") and pin == "clk"
    return pin == "CLK" and not master.getName().startswith("ICG")


def tree_nets(port):
    """Nets of the tree below a clock port, each with its leaf flag."""
    nets = {}
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in nets:
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        nets[net.getName()] = (net, any(is_sink(iterm) for iterm in loads))
        for iterm in loads:
            master = iterm.getInst().getMaster()
            if master.isBlock() or is_sink(iterm):
                continue
            # Buffers, inverters and clock gates pass the clock on, while a
            # clock pin reaching a data input ends the walk
            if master.getName().startswith("ICG") and iterm.getMTerm().getName() != "CLK":
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal():
                    pending.append(output.getNet())
    return nets.values()


def length_by_layer(wire):
    """Centre-line length of a routed wire on each routing layer, in dbu."""
    lengths = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            previous = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = tuple(wire.getCoord(decoder.getJunctionValue()))
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            point = tuple(point)
            if previous is not None:
                layer = decoder.getLayer().getName()
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return lengths


for level in args.levels:
    if level not in TRUNK_LAYERS:
        report(False, "setup", f"unknown level {level}, expected one of {' '.join(TRUNK_LAYERS)}")
        continue
    path = args.database if args.database else f"build/{level}/6_final.odb"
    if not os.path.isfile(path):
        report(False, f"{level} database", f"{path} does not exist, the level is not routed yet")
        continue
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None or block.getName() != level:
        report(False, f"{level} database", f"{path} holds no block named {level}")
        continue
    dbu = block.getDbUnitsPerMicron()
    trunk_layers = TRUNK_LAYERS[level]
    on_layers = 0
    total = 0

    # Each clock on its own, then the level as a whole
    for name in CLOCK_PORTS:
        port = block.findBTerm(name)
        if port is None or port.getNet() is None:
            report(False, f"{level} {name}", "no such clock port or no net on it")
            continue
        layers = {}
        unrouted = []
        trunk_nets = 0
        for net, leaf in tree_nets(port):
            if leaf:
                continue
            trunk_nets += 1
            wire = net.getWire()
            if wire is None:
                unrouted.append(net.getName())
                continue
            for layer, length in length_by_layer(wire).items():
                layers[layer] = layers.get(layer, 0) + length
        clock_total = sum(layers.values())
        clock_on = sum(layers.get(layer, 0) for layer in trunk_layers)
        if unrouted or clock_total == 0:
            report(False, f"{level} {name}", f"{trunk_nets} trunk nets, {len(unrouted)} without routed wire"
                   + (f", first {unrouted[0]}" if unrouted else ""))
            continue
        split = ", ".join(f"{layer} {layers[layer] / dbu:.1f}" for layer in sorted(layers))
        print(f"INFO {level} {name}: {trunk_nets} trunk nets, {clock_total / dbu:.1f} um ({split}), "
              f"{100.0 * clock_on / clock_total:.1f}% on {'-'.join(trunk_layers)}")
        on_layers += clock_on
        total += clock_total
    if total:
        share = 100.0 * on_layers / total
        report(share >= MIN_SHARE_PCT, f"{level} trunk layers",
               f"{on_layers / dbu:.1f} of {total / dbu:.1f} um on {'-'.join(trunk_layers)}, {share:.1f}%, "
               f"at least {MIN_SHARE_PCT:.0f}%")
    else:
        report(False, f"{level} trunk layers", "no trunk wire measured")

print(f"CHECK {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
