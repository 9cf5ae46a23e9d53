"""Scan chain stitching by location on the placed database."""
import argparse
import os
import sys

import odb
from openroad import Design, Tech

# Chain ports of each level and the clock that shifts each chain. The top's
# scan_in[39:0] and scan_out[39:0] pass straight to the quads.
CHAINS = {
    "lme_quad": {"core_clk": range(0, 9), "phy_clk": range(9, 10)},
    "lme_top": {"core_clk": range(40, 50)},
}
SCAN_MASTER = "SDFH"
FIRST_STAGE = ".meta$"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--chains-file", required=True, help="chain order, one flop a line")
parser.add_argument("--max-length", type=int, default=600)
parser.add_argument("--clock-leaves", action="store_true",
                    help="keep the flops of each clock leaf net together, once the tree is built")
args = parser.parse_args()

level = os.environ["LEVEL"]
tech = Tech()
design = Design(tech)
design.readDb(args.input)
block = design.getBlock()


def clock_root(iterm):
    """Port at the root of a clock pin, through clock gates and buffers."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTermCount():
            return net.get1stBTerm().getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def gated(inst):
    """True when a clock gate lies between the flop and its clock port."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None or net.getBTermCount():
            return False
        driver = net.getFirstOutput()
        if driver is None:
            return False
        source = driver.getInst()
        if source.getMaster().getName().startswith("ICG"):
            return True
        term = source.findITerm("A")
        if term is None:
            return False
        net = term.getNet()
    return False


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def order_band(groups):
    """Out along the upper half of a band and back along the lower half.

    The scan ports sit on the east edge, so the upper half runs west and the
    lower half returns east, and both ends of the chain face the ports.
    """
    by_height = sorted(groups, key=lambda group: group.centre[1])
    middle = len(by_height) // 2
    lower = sorted(by_height[:middle], key=lambda group: group.centre[0])
    upper = sorted(by_height[middle:], key=lambda group: -group.centre[0])
    chain = []
    for group in upper:
        chain += sorted(group.flops, key=lambda inst: -centre(inst)[0])
    for group in lower:
        chain += sorted(group.flops, key=lambda inst: centre(inst)[0])
    return chain


class Group:
    """Flops that stay together on a chain, and their centre."""

    def __init__(self, flops):
        self.flops = flops
        points = [centre(inst) for inst in flops]
        self.centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def grouped(flops):
    """One group a flop, or, with --clock-leaves, one a clock leaf net.

    Neighbours on one leaf share their whole clock path, so the shift path
    between them needs no hold delay for skew or derate.
    """
    if not args.clock_leaves:
        return [Group([inst]) for inst in flops]
    leaves = {}
    for inst in flops:
        leaves.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)
    return [Group(members) for members in leaves.values()]


# Flops by clock domain
domains = {clock: [] for clock in CHAINS[level]}
unclocked = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith(SCAN_MASTER):
        continue
    root = clock_root(inst.findITerm("CLK"))
    if root in domains:
        domains[root].append(inst)
    else:
        unclocked.append(f"{inst.getName()} ({root})")
if unclocked:
    sys.exit(f"stitch: {len(unclocked)} scan flops on no chain clock, first {unclocked[:5]}")

# Chains
chains = {}
for clock, ports in CHAINS[level].items():
    groups = sorted(grouped(domains[clock]), key=lambda group: group.centre[1])
    count = len(ports)
    total = sum(len(group.flops) for group in groups)

    # Bands of about equal flop count, cut between groups
    bands = [[] for _ in ports]
    placed = 0
    for group in groups:
        bands[min(count - 1, placed * count // total)].append(group)
        placed += len(group.flops)
    for port, band in zip(ports, bands):
        if block.findBTerm(f"scan_out[{port}]") is None:
            sys.exit(f"stitch: chain {port} has no scan_out port")
        chain = order_band(band)

        # Both ends of a chain are port registers and must be clocked with
        # the other port registers, so neither may sit behind a clock gate,
        # whose branch arrives up to 70 ps late. A synchroniser's first stage
        # may not end a chain either, because scan_out would then sample a
        # metastable node.
        for position, inst in enumerate(chain):
            if not gated(inst):
                chain.insert(0, chain.pop(position))
                break
        chains[port] = (clock, chain)

    # Chain ends
    #
    # Each chain ends on the eligible flop of its clock nearest its scan_out
    # pin, taken from whichever chain holds it, so that the wire from the
    # chain's end to its port is only a few microns. In func mode scan_out
    # has a budget of 100 ps outside. The quad's scan pins lie together in
    # the corridor at the south of its east edge, while its chains run in
    # bands over its whole height with the banks in the east half, so a
    # chain that ended in its own band ended 57 to 201 um from its pin in a
    # clean build of lme_quad. Eligible: not behind a clock gate where an
    # ungated flop is left, not a synchroniser's first stage, not the first
    # flop of a chain and not already an end. Ties go by name.
    owner = {}
    for port in ports:
        for inst in chains[port][1]:
            owner[inst.getName()] = port
    ends = set()
    for port in ports:
        port_box = block.findBTerm(f"scan_out[{port}]").getBBox()
        port_x = (port_box.xMin() + port_box.xMax()) / 2
        port_y = (port_box.yMin() + port_box.yMax()) / 2
        starts = {chains[other][1][0].getName() for other in ports}
        candidates = [inst for inst in domains[clock] if inst.getName() not in starts
                      and inst.getName() not in ends and FIRST_STAGE not in inst.getName()]
        free = [inst for inst in candidates if not gated(inst)]
        if not (free or candidates):
            continue

        def distance(inst):
            x, y = centre(inst)
            return (abs(x - port_x) + abs(y - port_y), inst.getName())

        end = min(free or candidates, key=distance)
        source = chains[owner[end.getName()]][1]
        source.remove(end)
        chains[port][1].append(end)
        owner[end.getName()] = port
        ends.add(end.getName())

# Stitch
dead_ties = set()
for port, (clock, chain) in chains.items():
    scan_in = block.findBTerm(f"scan_in[{port}]")
    scan_out = block.findBTerm(f"scan_out[{port}]")
    if scan_in is None or scan_out is None:
        sys.exit(f"stitch: chain {port} has no scan_in or scan_out port")
    source = scan_in.getNet()
    if source is None:
        source = odb.dbNet_create(block, f"scan_in[{port}]")
        scan_in.connect(source)
    for inst in chain:
        inst.findITerm("SI").connect(source)
        source = inst.findITerm("QN").getNet()

    # scan_out is driven by a port buffer whose input the RTL tied low
    out_net = scan_out.getNet()
    driver = out_net.getFirstOutput() if out_net is not None else None
    if driver is not None and driver.getInst().findITerm("A") is not None:
        load = driver.getInst().findITerm("A")
        tie = load.getNet()
        load.connect(source)
        if tie is not None and tie.getITermCount() == 1:
            dead_ties.add(tie.getName())
    else:
        if out_net is not None:
            scan_out.disconnect()
        scan_out.connect(source)

# Tie cells left without a load, removed in name order: the database reuses
# the freed entries for the next cells it makes, so an order that changed
# from run to run (a set of strings, whose order follows Python's per-process
# string hash) changed the order in which every later stage visits the
# clock tree's cells
removed = 0
for name in sorted(dead_ties):
    net = block.findNet(name)
    if net is None or net.getITermCount() != 1:
        continue
    driver = net.getFirstOutput()
    if driver is not None and driver.getInst().getMaster().getName().startswith("TIE"):
        odb.dbInst_destroy(driver.getInst())
        odb.dbNet_destroy(net)
        removed += 1

# Checks on the result
failures = []
lengths = []
for port, (clock, chain) in sorted(chains.items()):
    lengths.append(len(chain))
    if len(chain) > args.max_length:
        failures.append(f"chain {port} holds {len(chain)} flops, over {args.max_length}")
    if FIRST_STAGE in chain[-1].getName():
        failures.append(f"chain {port} ends on the synchroniser stage {chain[-1].getName()}")
    gated_ends = [inst.getName() for inst in (chain[0], chain[-1]) if gated(inst)]
    if gated_ends:
        print(f"scan: chain {port} has a gated end at {gated_ends[0]}")
    foreign = [inst.getName() for inst in chain if clock_root(inst.findITerm("CLK")) != clock]
    if foreign:
        failures.append(f"chain {port} mixes clocks at {foreign[0]}")
    unenabled = [inst.getName() for inst in chain if inst.findITerm("SE").getNet() is None]
    if unenabled:
        failures.append(f"chain {port} has flops without scan enable, first {unenabled[0]}")
stitched = sum(lengths)
total = sum(len(flops) for flops in domains.values())
if stitched != total:
    failures.append(f"{total - stitched} scan flops are on no chain")
for failure in failures:
    print(f"FAIL stitch: {failure}")
if failures:
    sys.exit(f"stitch: {len(failures)} problems")

with open(args.chains_file, "w") as listing:
    for port, (clock, chain) in sorted(chains.items()):
        listing.write(f"chain {port} {clock} {len(chain)}\n")
        for inst in chain:
            listing.write(f"  {inst.getName()}\n")

design.writeDb(args.output)
for clock in CHAINS[level]:
    counts = [len(chains[port][1]) for port in CHAINS[level][clock]]
    print(f"scan: {clock} {len(counts)} chains of {min(counts)} to {max(counts)} flops")
print(f"scan: {stitched} flops stitched, {removed} tie cells removed")
