#!/usr/bin/env python3
"""Compare two builds of one level, stage by stage.

Usage: repeat_build.py LEVEL BUILD_A BUILD_B [--stages NAME,...]

Two builds of one commit at one thread count must give the same layout after
every stage. For each stage database that both builds hold (build/LEVEL/*.odb,
in the order build A wrote them) this reads both and compares, in sorted
form, what decides the layout:

- each instance: master, origin, orientation and placement status;
- each net: its pins, its routed wire (every opcode and operand of the
  wire encoding) and its global-route guides;
- the order of the instances and nets in the database, which decides the
  order in which later stages visit them.

It then compares the sha256 of the files that leave the level (GDS, DEF,
netlist, LEF, Liberty, SPEF, SDC). It names the first stage that differs and
the first differences in it, and ends with CHECK PASS only when nothing
differs. A missing stage, file or build, or a database that cannot be read,
fails the check.
"""
import argparse
import hashlib
import os
import shutil
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # The kit's Python has no OpenDB, so run again inside OpenROAD
    openroad = shutil.which("openroad")
    if openroad is None:
        print("FAIL setup: openroad is not on PATH, the databases cannot be read")
        print("CHECK FAIL")
        sys.exit(1)
    os.execv(openroad, [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)]
             + sys.argv[1:])

OUTPUT_SUFFIXES = (".gds", ".def", ".v", ".lef", ".lib", ".spef", ".sdc")
SHOWN = 5

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("build_a")
parser.add_argument("build_b")
parser.add_argument("--stages", help="comma-separated stage names (file stems) in place of every stage")
args = parser.parse_args()

failures = []


def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print("FAIL crash: the comparison stopped")
    print("CHECK FAIL")
    sys.stdout.flush()
    os._exit(1)


sys.excepthook = crashed

level_a = Path(args.build_a) / args.level
level_b = Path(args.build_b) / args.level
for folder in (level_a, level_b):
    if not folder.is_dir():
        print(f"FAIL setup: {folder} is not a build folder of {args.level}")
        print("CHECK FAIL")
        sys.exit(1)


def wire_ops(wire):
    """The wire encoding: each opcode and its operand, in order.

    Layer and via operands are ids of the technology, which both builds
    share. Pin operands are ids of the block's pins, which are equal where
    the instance order is equal; a difference in that order is reported on
    its own.
    """
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def digest(value):
    return hashlib.sha256(repr(value).encode()).hexdigest()


def snapshot(path):
    """Sorted digests of a stage database."""
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        raise RuntimeError(f"cannot read {path}")
    block = db.getChip().getBlock()
    cells = {}
    cell_order = []
    for inst in block.getInsts():
        name = inst.getName()
        cell_order.append(name)
        cells[name] = (inst.getMaster().getName(), *inst.getOrigin(), inst.getOrient(),
                       inst.getPlacementStatus())
    nets = {}
    net_order = []
    for net in block.getNets():
        name = net.getName()
        net_order.append(name)
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        pins += sorted(bterm.getName() for bterm in net.getBTerms())
        wire = net.getWire()
        route = digest(wire_ops(wire)) if wire is not None else ""
        guides = sorted((guide.getLayer().getName(), guide.getBox().xMin(), guide.getBox().yMin(),
                         guide.getBox().xMax(), guide.getBox().yMax()) for guide in net.getGuides())
        special = sorted((box.getTechLayer().getName() if box.getTechLayer() else "", box.xMin(), box.yMin(),
                          box.xMax(), box.yMax()) for swire in net.getSWires() for box in swire.getWires())
        nets[name] = (digest(pins), route, digest(guides), digest(special))
    db.destroy(db)
    return cells, cell_order, nets, net_order


def compare_stage(stage):
    a, b = level_a / f"{stage}.odb", level_b / f"{stage}.odb"
    cells_a, order_a, nets_a, net_order_a = snapshot(a)
    cells_b, order_b, nets_b, net_order_b = snapshot(b)
    notes = []
    only_a = sorted(set(cells_a) - set(cells_b))
    only_b = sorted(set(cells_b) - set(cells_a))
    if only_a or only_b:
        notes.append(f"instances only in A: {len(only_a)} {only_a[:SHOWN]}; only in B: {len(only_b)} {only_b[:SHOWN]}")
    placed = sorted(name for name in set(cells_a) & set(cells_b) if cells_a[name] != cells_b[name])
    if placed:
        notes.append(f"{len(placed)} instances differ in master or place, first: "
                     + "; ".join(f"{name} {cells_a[name]} / {cells_b[name]}" for name in placed[:SHOWN]))
    if not only_a and not only_b and order_a != order_b:
        first = next(index for index, (x, y) in enumerate(zip(order_a, order_b)) if x != y)
        notes.append(f"instance order differs from position {first} of {len(order_a)}: {order_a[first]} / {order_b[first]}")
    net_only_a = sorted(set(nets_a) - set(nets_b))
    net_only_b = sorted(set(nets_b) - set(nets_a))
    if net_only_a or net_only_b:
        notes.append(f"nets only in A: {len(net_only_a)} {net_only_a[:SHOWN]}; only in B: {len(net_only_b)} {net_only_b[:SHOWN]}")
    common = sorted(set(nets_a) & set(nets_b))
    for index, kind in enumerate(("pins", "routed wire", "guides", "special wire")):
        differ = [name for name in common if nets_a[name][index] != nets_b[name][index]]
        if differ:
            notes.append(f"{len(differ)} nets differ in {kind}, first: {', '.join(differ[:SHOWN])}")
    if not net_only_a and not net_only_b and net_order_a != net_order_b:
        first = next(index for index, (x, y) in enumerate(zip(net_order_a, net_order_b)) if x != y)
        notes.append(f"net order differs from position {first} of {len(net_order_a)}: {net_order_a[first]} / {net_order_b[first]}")
    return len(cells_a), len(nets_a), notes


def sha(path):
    value = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


if args.stages:
    stages = [name.strip() for name in args.stages.split(",") if name.strip()]
else:
    stages = [path.stem for path in sorted(level_a.glob("*.odb"), key=lambda path: path.stat().st_mtime)]
if not stages:
    print(f"FAIL setup: no stage database in {level_a}")
    print("CHECK FAIL")
    sys.exit(1)

first_stage = None
for stage in stages:
    missing = [str(folder / f"{stage}.odb") for folder in (level_a, level_b) if not (folder / f"{stage}.odb").is_file()]
    if missing:
        failures.append(f"stage {stage}: missing {', '.join(missing)}")
        print(f"FAIL stage {stage}: missing {', '.join(missing)}")
        continue
    cells, nets, notes = compare_stage(stage)
    if notes:
        failures.append(f"stage {stage} differs")
        first_stage = first_stage or stage
        print(f"FAIL stage {stage} ({cells} instances, {nets} nets): differs")
        for note in notes:
            print(f"  {note}")
    else:
        print(f"pass stage {stage} ({cells} instances, {nets} nets): same")
    sys.stdout.flush()

outputs = sorted({path.relative_to(level_a) for path in level_a.rglob("*")
                  if path.is_file() and path.suffix in OUTPUT_SUFFIXES}
                 | {path.relative_to(level_b) for path in level_b.rglob("*")
                    if path.is_file() and path.suffix in OUTPUT_SUFFIXES})
for relative in outputs:
    a, b = level_a / relative, level_b / relative
    if not a.is_file() or not b.is_file():
        failures.append(f"file {relative} is in one build only")
        print(f"FAIL file {relative}: in one build only")
        continue
    sum_a, sum_b = sha(a), sha(b)
    if sum_a == sum_b:
        print(f"pass file {relative}: sha256 {sum_a}")
    else:
        failures.append(f"file {relative} differs")
        print(f"FAIL file {relative}: sha256 {sum_a} / {sum_b}")

if first_stage:
    print(f"first stage that differs: {first_stage}")
print(f"{len(failures)} differences")
print("CHECK FAIL" if failures else "CHECK PASS")
sys.exit(1 if failures else 0)
