"""Macro placement, keep-outs and placement blockages of both levels."""
import math
import re

import odb

BANK = "fakeram_256x128"
RESULT_STORE = "fakeram7_256x32"
QUAD = "lme_quad"

# Keep-out around every macro, in sites on each side
HALO_SITES = 20
# Rows between the two macros of a facing pair, after both keep-outs
PAIR_CHANNEL_ROWS_UM = 8.1
# Channels between quads, and the south channel, at the top
TOP_CHANNEL_UM = 10.8
# Logic between the result store and the west map buffer's pins
STORE_GAP_UM = 32.4
# Packet port slices, and the width of their region in the south channel
PACKET_SLICES = re.compile(r"u_(cfg|rsp)_slice\..*")
PACKET_REGION_UM = 40.0


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def find_macros(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


def site_width(block):
    return block.getRows()[0].getSite().getWidth()


def halo_width(block):
    return HALO_SITES * site_width(block)


def pin_center(master, layer_name):
    """Centre (x, y) of the first signal pin shape of master on layer_name."""
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() and box.getTechLayer().getName() == layer_name:
                    return box.xMin() + box.getDX() // 2, box.yMin() + box.getDY() // 2
    raise RuntimeError(f"{master.getName()}: no signal pin on {layer_name}")


def track_pattern(block, layer_name):
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "HORIZONTAL":
        origin, _, pitch = grid.getGridPatternY(0)
    else:
        origin, _, pitch = grid.getGridPatternX(0)
    return origin, pitch


def snap_down(block, layer_name, position, pin_offset):
    """Highest edge at or below position that puts a pin at pin_offset on a track."""
    origin, pitch = track_pattern(block, layer_name)
    return position - (position + pin_offset - origin) % pitch


def snap_up(block, layer_name, position, pin_offset):
    origin, pitch = track_pattern(block, layer_name)
    return position + (origin - position - pin_offset) % pitch


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def set_halo(block, inst):
    halo = halo_width(block)
    if inst.getHalo() is None:
        odb.dbBox_create(inst, halo, halo, halo, halo)


def pair_channel_width(block):
    return 2 * halo_width(block) + round(PAIR_CHANNEL_ROWS_UM * block.getDbUnitsPerMicron())


def place_quad(block):
    """Four banks upright in the east half, in two pairs that face a channel.

    Each pair is a mirrored bank (pins east) and a plain one (pins west)
    around a channel of rows for the read-modify-write logic. The pairs stand
    back to back, flush with the north and east edges, so that the south
    corridor below them stays free of macros.
    """
    banks = find_macros(block, BANK)
    if len(banks) != 4:
        raise RuntimeError(f"lme_quad: expected 4 {BANK}, found {len(banks)}")
    die = block.getDieArea()
    site = site_width(block)
    master = banks[0].getMaster()
    width, height = master.getWidth(), master.getHeight()
    channel = pair_channel_width(block)

    _, pin_y = pin_center(master, "M4")
    y = snap_down(block, "M4", die.yMax() - height, pin_y)

    # East to west: plain bank, channel, mirrored bank, then the next pair
    east = die.xMax()
    slots = []
    for pair in range(2):
        plain_x = (east - width) // site * site
        mirrored_x = (plain_x - channel - width) // site * site
        slots += [(mirrored_x, "MY"), (plain_x, "R0")]
        east = mirrored_x
    slots.sort()
    for bank, (x, orient) in zip(banks, slots):
        place(bank, x, y, orient)
        set_halo(block, bank)
    return banks


def place_top(block):
    """Quads stacked north to south around the top strip and its macros.

    u_quad0 and u_quad1 sit north of the strip as drawn, u_quad2 and u_quad3
    south of it mirrored about the x axis, so that the south-edge ports of
    every quad face the strip. The quads are centred west to east, which sets
    the two side channels. The map buffers stand back to back in the middle
    of the strip, each with its pins towards its own half. Facing each other
    across a 10 um channel, their 540 pins overflowed global routing there.
    The result store stands further west, its pins also facing west.
    """
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    site = site_width(block)
    quads = find_macros(block, QUAD)
    if len(quads) != 4:
        raise RuntimeError(f"lme_top: expected 4 {QUAD}, found {len(quads)}")
    master = quads[0].getMaster()
    quad_width, quad_height = master.getWidth(), master.getHeight()
    channel = round(TOP_CHANNEL_UM * dbu)

    # Quad pins on M4 (west, east) and M5 (south) must land on the top's tracks
    _, pin_y = pin_center(master, "M4")
    _, m5_pitch = track_pattern(block, "M5")
    step = math.lcm(site, m5_pitch)
    x = (die.xMax() - quad_width) // 2 // step * step
    quad0_y = snap_down(block, "M4", die.yMax() - quad_height, pin_y)
    quad1_y = snap_down(block, "M4", quad0_y - channel - quad_height, pin_y)
    quad3_y = snap_up(block, "M4", die.yMin() + channel, quad_height - pin_y)
    quad2_y = snap_up(block, "M4", quad3_y + quad_height + channel, quad_height - pin_y)
    for quad, y, orient in zip(quads, (quad0_y, quad1_y, quad2_y, quad3_y),
                               ("R0", "R0", "MX", "MX")):
        place(quad, x, y, orient)
        set_halo(block, quad)

    buffers = find_macros(block, BANK)
    stores = find_macros(block, RESULT_STORE)
    if len(buffers) != 2 or len(stores) != 1:
        raise RuntimeError(f"lme_top: expected 2 {BANK} and 1 {RESULT_STORE}")
    strip_bottom = quads[2].getBBox().yMax()
    strip_top = quads[1].getBBox().yMin()
    pair_channel = pair_channel_width(block)

    # Map buffers back to back around the middle of the strip
    buffer_master = buffers[0].getMaster()
    _, pin_y = pin_center(buffer_master, "M4")
    y = snap_down(block, "M4", (strip_bottom + strip_top - buffer_master.getHeight()) // 2, pin_y)
    middle = (die.xMin() + die.xMax()) // 2
    west_x = (middle - pair_channel // 2 - buffer_master.getWidth()) // site * site
    east_x = -(-(middle + pair_channel // 2) // site) * site
    place(buffers[0], west_x, y, "R0")
    place(buffers[1], east_x, y, "MY")

    # Result store west of the buffers, pins west
    store = stores[0]
    store_master = store.getMaster()
    _, pin_y = pin_center(store_master, "M4")
    y = snap_down(block, "M4", (strip_bottom + strip_top - store_master.getHeight()) // 2, pin_y)
    store_x = (west_x - round(STORE_GAP_UM * dbu) - store_master.getWidth()) // site * site
    place(store, store_x, y, "R0")
    for inst in buffers + stores:
        set_halo(block, inst)

    # Channels between quads and the south channel are kept for repeaters,
    # apart from the packet region in the middle of the south channel
    for south, north in ((quads[1], quads[0]), (quads[3], quads[2])):
        blockage = odb.dbBlockage_create(block, x, south.getBBox().yMax(), x + quad_width,
                                         north.getBBox().yMin())
        blockage.setSoft()
    region_west, region_east = place_packet_region(block, quads[3])
    for west, east in ((x, region_west), (region_east, x + quad_width)):
        blockage = odb.dbBlockage_create(block, west, die.yMin(), east, quads[3].getBBox().yMin())
        blockage.setSoft()
    return quads + buffers + stores


def place_packet_region(block, south_quad):
    """Guide region for the packet port slices, under the packet ports.

    The slices register both streams next to their ports, so that the run
    across the two south quads to the strip has a whole cycle. The region
    spans the south channel from the die edge to the quad's keep-out.

    The region carries no instance group. Global placement diverges and the
    resizer aborts (RSZ-2008) on a grouped region in this OpenROAD build, so
    placement moves the registers into the region itself, after global
    placement. The region's name and box are what it reads.
    """
    die = block.getDieArea()
    site = site_width(block)
    half = round(PACKET_REGION_UM * block.getDbUnitsPerMicron()) // 2
    middle = (die.xMin() + die.xMax()) // 2
    west = (middle - half) // site * site
    east = -(-(middle + half) // site) * site
    top = south_quad.getBBox().yMin() - halo_width(block)
    members = [inst for inst in block.getInsts() if PACKET_SLICES.fullmatch(inst.getName())]
    if not members:
        raise RuntimeError("lme_top: no packet slice registers found")
    region = odb.dbRegion_create(block, "packet_slices")
    odb.dbBox_create(region, west, die.yMin(), east, top)
    region.setRegionType("SUGGESTED")
    print(f"region packet_slices: {len(members)} instances")
    return west, east
