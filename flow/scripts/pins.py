"""Port placement by interface and edge."""
import re

import odb

# Pin shapes reach this far into the die
PIN_DEPTH_UM = 0.2


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ports(block, pattern):
    """Ports whose names match pattern, in bit order."""
    regex = re.compile(pattern)
    found = [bterm for bterm in block.getBTerms() if regex.fullmatch(bterm.getName())]
    return sorted(found, key=lambda bterm: natural_key(bterm.getName()))


def tracks(block, layer_name, start, end):
    """Track centres of layer_name across the edge, between start and end."""
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "HORIZONTAL":
        positions = grid.getGridY()
    else:
        positions = grid.getGridX()
    return [position for position in positions if start <= position <= end]


class EdgePlacer:
    """Puts ports on the die edges on free tracks and records what it did."""

    def __init__(self, block):
        self.block = block
        self.die = block.getDieArea()
        self.dbu = block.getDbUnitsPerMicron()
        self.depth = round(PIN_DEPTH_UM * self.dbu)
        self.used = set()
        self.placed = {}

    def um(self, value):
        return round(value * self.dbu)

    def put(self, bterm, edge, layer_name, position):
        layer = self.block.getTech().findLayer(layer_name)
        key = (edge, layer_name, position)
        if key in self.used:
            raise RuntimeError(f"pins: {bterm.getName()} lands on a used track")
        self.used.add(key)
        half = layer.getWidth() // 2
        die = self.die
        if edge == "west":
            box = (die.xMin(), position - half, die.xMin() + self.depth, position + half)
        elif edge == "east":
            box = (die.xMax() - self.depth, position - half, die.xMax(), position + half)
        elif edge == "south":
            box = (position - half, die.yMin(), position + half, die.yMin() + self.depth)
        else:
            box = (position - half, die.yMax() - self.depth, position + half, die.yMax())
        for bpin in list(bterm.getBPins()):
            odb.dbBPin_destroy(bpin)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, *box)
        bpin.setPlacementStatus("FIRM")
        self.placed[bterm.getName()] = edge

    def spread(self, bterms, edge, layer_name, start_um, end_um, spacing=1):
        """Spread ports evenly between two edge positions, spacing tracks apart or more."""
        if not bterms:
            raise RuntimeError(f"pins: empty group on the {edge} edge")
        free = [position for position in tracks(self.block, layer_name, self.um(start_um),
                                                self.um(end_um))
                if (edge, layer_name, position) not in self.used]
        slots = len(free) // spacing
        if slots < len(bterms):
            raise RuntimeError(f"pins: {len(bterms)} ports from {bterms[0].getName()} need "
                               f"{len(bterms) * spacing} tracks on {layer_name}, {len(free)} free")
        step = slots / len(bterms)
        for index, bterm in enumerate(bterms):
            self.put(bterm, edge, layer_name, free[int((index + 0.5) * step) * spacing])

    def nearest(self, bterm, edge, layer_name, position):
        """Put a port on the free track nearest to position."""
        free = [track for track in tracks(self.block, layer_name, position - self.um(20),
                                          position + self.um(20))
                if (edge, layer_name, track) not in self.used]
        if not free:
            raise RuntimeError(f"pins: no free track near {bterm.getName()}")
        self.put(bterm, edge, layer_name, min(free, key=lambda track: abs(track - position)))

    def finish(self):
        missing = [bterm.getName() for bterm in self.block.getBTerms()
                   if bterm.getSigType() not in ("POWER", "GROUND")
                   and bterm.getName() not in self.placed]
        if missing:
            raise RuntimeError(f"pins: no interface for {len(missing)} ports, first {missing[:5]}")
        return self.placed


def place_quad(block):
    """Samples and margin codes west, forward words and test ports east, the rest south.

    On the west edge each lane gets one band, lane 0 at the north, holding its
    data and shadow bits in pairs (bit i of both words feeds the same XOR),
    its valid, and its margin codes. phy_clk and phy_rst_n sit between lanes 1
    and 2. On the south edge, control and status take the west half, core_clk
    and core_rst_n the middle, and the copy bus the east half, under the banks.
    The forward words leave east through the south corridor, below the banks,
    with the test ports just above them.
    """
    placer = EdgePlacer(block)
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / placer.dbu
    height = (die.yMax() - die.yMin()) / placer.dbu
    corridor = min(inst.getBBox().yMin() for inst in block.getInsts()
                   if inst.getMaster().isBlock()) / placer.dbu

    # West: one band per lane, phy clock and reset in the middle
    data = ports(block, r"smp_data\[\d+\]")
    shadow = ports(block, r"smp_shadow\[\d+\]")
    valid = ports(block, r"smp_valid\[\d+\]")
    phase = ports(block, r"mrg_phase\[\d+\]")
    offset = ports(block, r"mrg_offset\[\d+\]")
    request = ports(block, r"mrg_req\[\d+\]")
    acknowledge = ports(block, r"mrg_ack\[\d+\]")
    lanes = len(valid)
    band = (height - 2.0) / lanes
    for lane in range(lanes):
        words = []
        for index in range(32 * lane, 32 * lane + 32):
            words += [data[index], shadow[index]]
        group = words + [valid[lane]] + phase[6 * lane:6 * lane + 6] \
            + offset[6 * lane:6 * lane + 6] + [request[lane], acknowledge[lane]]
        top = height - 1.0 - lane * band
        placer.spread(list(reversed(group)), "west", "M4", top - band + 0.5, top - 0.5)
    middle = height / 2
    placer.nearest(ports(block, "phy_clk")[0], "west", "M4", placer.um(middle))
    placer.nearest(ports(block, "phy_rst_n")[0], "west", "M4", placer.um(middle))

    # South: control and status west, clock and reset in the middle, copy bus east
    control = ports(block, r"ctl_valid") + ports(block, r"ctl_op\[\d+\]") \
        + ports(block, r"ctl_lane\[\d+\]") + ports(block, r"ctl_desc\[\d+\]") \
        + ports(block, r"sts_state\[\d+\]") + ports(block, r"sts_stall\[\d+\]")
    placer.spread(control, "south", "M5", 4.0, width / 2 - 4.0, spacing=2)
    placer.nearest(ports(block, "core_clk")[0], "south", "M5", placer.um(width / 2))
    placer.nearest(ports(block, "core_rst_n")[0], "south", "M5", placer.um(width / 2 + 1.0))
    copy = ports(block, r"cpy_req\[\d+\]") + ports(block, "cpy_grant") \
        + ports(block, r"cpy_lane\[\d+\]") + ports(block, "cpy_valid") \
        + ports(block, r"cpy_index\[\d+\]") + ports(block, r"cpy_data\[\d+\]")
    placer.spread(copy, "south", "M5", width / 2 + 4.0, width - 4.0, spacing=2)

    # East: forward words through the corridor, test ports above them
    forward = []
    forward_data = ports(block, r"fwd_data\[\d+\]")
    forward_valid = ports(block, r"fwd_valid\[\d+\]")
    for lane in range(lanes):
        forward += forward_data[32 * lane:32 * lane + 32] + [forward_valid[lane]]
    test = ports(block, "scan_en") + ports(block, "test_mode") \
        + ports(block, r"scan_in\[\d+\]") + ports(block, r"scan_out\[\d+\]")
    placer.spread(forward + test, "east", "M4", 0.5, corridor - 0.2, spacing=2)
    return placer.finish()


def quad_pin_position(block, bterm):
    """Edge position of the quad pin that this top port connects to, or None."""
    net = bterm.getNet()
    if net is None:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.getMaster().isBlock() or inst.getMaster().getName() != "lme_quad":
            continue
        box = iterm.getBBox()
        return box.xMin() + box.dx() // 2, box.yMin() + box.dy() // 2
    return None


def place_top(block):
    """Lane ports west and east beside their quad's own pins, packets south, test north.

    Every sample, margin and forward port lines up with the quad pin it feeds,
    so that the side channels carry them straight across to the port buffers.
    core_clk enters west at the strip, phy_clk and the resets beside it.
    """
    placer = EdgePlacer(block)
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / placer.dbu
    quads = [inst for inst in block.getInsts() if inst.getMaster().getName() == "lme_quad"]
    strip_bottom = max(inst.getBBox().yMax() for inst in quads if inst.getOrient() == "MX")
    strip_top = min(inst.getBBox().yMin() for inst in quads if inst.getOrient() == "R0")

    # West and east: beside the quad pins
    for pattern, edge in ((r"smp_\w+\[\d+\]", "west"), (r"mrg_\w+\[\d+\]", "west"),
                          (r"fwd_\w+\[\d+\]", "east")):
        for bterm in ports(block, pattern):
            position = quad_pin_position(block, bterm)
            if position is None:
                raise RuntimeError(f"pins: {bterm.getName()} reaches no quad pin")
            placer.nearest(bterm, edge, "M4", position[1])

    # Clocks and resets at the strip
    middle = (strip_bottom + strip_top) // 2
    for name in ("core_clk", "core_rst_n", "phy_clk", "phy_rst_n"):
        placer.nearest(ports(block, name)[0], "west", "M4", middle)

    # South: packet streams around the middle
    packets = ports(block, r"cfg_.*") + ports(block, r"rsp_.*")
    placer.spread(packets, "south", "M5", width / 2 - 15.0, width / 2 + 15.0, spacing=2)

    # North: test ports over the east side channel
    east_channel = max(inst.getBBox().xMax() for inst in quads) / placer.dbu
    test = ports(block, "scan_en") + ports(block, "test_mode") \
        + ports(block, r"scan_in\[\d+\]") + ports(block, r"scan_out\[\d+\]")
    placer.spread(test, "north", "M5", east_channel + 0.5, width - 0.5, spacing=2)
    return placer.finish()
