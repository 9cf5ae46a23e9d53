#!/usr/bin/env python3
"""Where a level's clock trunk wire lies off the trunk layers (a diagnostic).

Usage: trunk_where.py LEVEL DATABASE.odb [--nets N]

The trunk is found as the trunk-layer check finds it (checks/trunk_layers.py):
every net of a clock tree from its port down to the last level above the
leaves. Each routed segment off the trunk layers is put in one of three
classes:

- pin: its middle lies within 1.5 um of a pin of its net (pin access);
- short net: the net's pins span under 5 um, as between abutted clock cells;
- run: any other segment, a stretch of the route itself on a lower layer.

It prints the off-layer length by class and layer, then the N nets with the
most off-layer wire, each with its pin span, its rule and its longest
off-layer segments. It judges nothing and always exits 0 once the database
is read.
"""
import argparse
import os
import shutil
import sys

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("trunk_where: openroad is not on PATH")
    os.execv(openroad, [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

TRUNK_LAYERS = {"lme_quad": ("M5", "M6"), "lme_top": ("M6", "M7")}
CLOCK_PORTS = ("core_clk", "phy_clk")
PIN_REACH_UM = 1.5
SHORT_SPAN_UM = 5.0

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(TRUNK_LAYERS))
parser.add_argument("database")
parser.add_argument("--nets", type=int, default=25)
args = parser.parse_args()


def is_sink(iterm):
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return master.getName().startswith("fakeram") and pin == "clk"
    return pin == "CLK" and not master.getName().startswith("ICG")


def tree_nets(port):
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
            if master.getName().startswith("ICG") and iterm.getMTerm().getName() != "CLK":
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal():
                    pending.append(output.getNet())
    return [nets[name] for name in sorted(nets)]


def segments(wire):
    """Routed centre-line segments: (layer, x0, y0, x1, y1)."""
    found = []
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
            point = tuple(decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2])
            if previous is not None and point != previous:
                found.append((decoder.getLayer().getName(), *previous, *point))
            previous = point
    return found


database = odb.dbDatabase.create()
if odb.read_db(database, args.database) is None:
    sys.exit(f"trunk_where: cannot read {args.database}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
trunk = TRUNK_LAYERS[args.level]

by_class = {}
by_span = {}
nets_off = []
total = 0
for port_name in CLOCK_PORTS:
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        continue
    for net, leaf in tree_nets(port):
        if leaf or net.getWire() is None:
            continue
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        xs = [box.xMin() for box in pins] + [box.xMax() for box in pins]
        ys = [box.yMin() for box in pins] + [box.yMax() for box in pins]
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu if pins else 0.0
        off = []
        for layer, x0, y0, x1, y1 in segments(net.getWire()):
            length = (abs(x1 - x0) + abs(y1 - y0)) / dbu
            total += length
            if layer in trunk:
                continue
            mx, my = (x0 + x1) / 2, (y0 + y1) / 2
            near = min((max(box.xMin() - mx, 0, mx - box.xMax()) + max(box.yMin() - my, 0, my - box.yMax())) / dbu
                       for box in pins) if pins else 1e9
            kind = "pin" if near <= PIN_REACH_UM else ("short net" if span < SHORT_SPAN_UM else "run")
            by_class[(kind, layer)] = by_class.get((kind, layer), 0.0) + length
            off.append((length, layer, kind, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
        span_class = "under 6 um" if span < 6 else ("6 to 20 um" if span < 20 else "20 um and over")
        net_total = sum((abs(x1 - x0) + abs(y1 - y0)) / dbu for _, x0, y0, x1, y1 in segments(net.getWire()))
        count, wire, off_wire, pin_count = by_span.get(span_class, (0, 0.0, 0.0, 0))
        by_span[span_class] = (count + 1, wire + net_total, off_wire + sum(item[0] for item in off), pin_count + len(pins))
        if off:
            rule = net.getNonDefaultRule()
            nets_off.append((sum(item[0] for item in off), net.getName(), span, len(pins),
                             rule.getName() if rule else "-", sorted(off, reverse=True)))

off_total = sum(by_class.values())
print(f"{args.level}: trunk wire {total:.1f} um, {off_total:.1f} um off {'-'.join(trunk)} "
      f"({100.0 * (total - off_total) / total if total else 0:.1f}% on), in {len(nets_off)} nets")
for kind in ("pin", "short net", "run"):
    layers = {layer: value for (k, layer), value in by_class.items() if k == kind}
    if layers:
        print(f"  {kind:9s} {sum(layers.values()):8.1f} um: "
              + ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(layers.items())))
print("by the span of the net's pins:")
for span_class in ("under 6 um", "6 to 20 um", "20 um and over"):
    if span_class in by_span:
        count, wire, off_wire, pin_count = by_span[span_class]
        print(f"  {span_class:15s} {count:5d} nets, {pin_count:5d} pins, {wire:8.1f} um of trunk wire, "
              f"{off_wire:6.1f} um off ({100.0 * off_wire / wire if wire else 0:.1f}%)")
print(f"nets with the most wire off the trunk layers (first {args.nets}):")
for length, name, span, pins, rule, off in sorted(nets_off, reverse=True)[:args.nets]:
    longest = "; ".join(f"{item[1]} {item[0]:.2f} um {item[2]} ({item[3]:.1f},{item[4]:.1f})-({item[5]:.1f},{item[6]:.1f})"
                        for item in off[:3])
    print(f"  {length:6.2f} um  {name}  pins {pins}, span {span:.1f} um, rule {rule}: {longest}")
