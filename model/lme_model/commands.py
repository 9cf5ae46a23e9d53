"""Command execution, start checks and per-lane state of the whole engine."""

from collections import namedtuple

from . import packets
from .lanemap import LaneMap
from .sweep import Descriptor, updates
from .walk import WalkDescriptor, limit_of, payload, walk

LANES = 16

IDLE = 0
MEASURE = 1
COPY = 2
CLEAR = 3

LIMIT_CEILING = 65535

PendingWalk = namedtuple("PendingWalk", "lane descriptor words")


def start_check(config):
    """First failing start check after BUSY, as an error code, or 0 to accept."""
    descriptor = Descriptor.from_config(config)

    # parameters
    counts_ok = 1 <= descriptor.phase_count <= 32 and 1 <= descriptor.offset_count <= 32
    if not counts_ok or descriptor.dwell == 0 or descriptor.sweeps == 0:
        return packets.ERR_PARAM

    # window inside the 6-bit code range
    phase_end = descriptor.phase_start + descriptor.phase_step * (descriptor.phase_count - 1)
    offset_end = descriptor.offset_start + descriptor.offset_step * (descriptor.offset_count - 1)
    if phase_end > 63 or offset_end > 63:
        return packets.ERR_WINDOW

    # limit below the saturated count
    if config_limit(config) >= LIMIT_CEILING:
        return packets.ERR_LIMIT
    return 0


def config_limit(config):
    timing = config[packets.TIMING]
    ber = config[packets.BER]
    return limit_of(ber & 0xFF, (ber >> 8) & 0x1F, timing & 0xFFFF, (ber >> 16) & 0xFF)


class Lane:
    def __init__(self):
        self.config = [0, 0, 0, 0]
        self.state = CLEAR
        self.map = LaneMap()
        self.descriptor = None
        self.walk_descriptor = None
        self.stall = 0
        self.done = False
        self.result = None


class Engine:
    """Transaction-level engine, as it stands after a core reset.

    Every lane begins in CLEAR; finish_clears() ends those jobs. A measurement runs
    as measure(), grant() and finish_walk(), or all three through run().
    serpentine selects the point order of release 1.1 (see raster()).
    """

    def __init__(self, serpentine=False):
        self.serpentine = serpentine
        self.lanes = [Lane() for _ in range(LANES)]
        self.pending_notice = {}
        self.last_notice = LANES - 1

    # packet endpoint

    def handle(self, packet):
        command, failure = packets.parse_command(packet)
        if failure:
            return failure
        lane = self.lanes[command.lane]
        handler = {
            packets.WRITE_CFG: self._write_cfg,
            packets.READ_CFG: self._read_cfg,
            packets.START: self._start,
            packets.STOP: self._stop,
            packets.CLEAR: self._clear,
            packets.READ_STATUS: self._read_status,
            packets.READ_RESULT: self._read_result,
        }[command.opcode]
        return handler(command, lane)

    def _write_cfg(self, command, lane):
        lane.config[command.index] = command.data & packets.CONFIG_MASK[command.index]
        return packets.ack(command.opcode, command.lane, command.tag)

    def _read_cfg(self, command, lane):
        return packets.cfg_data(command.lane, command.tag, lane.config[command.index])

    def _start(self, command, lane):
        code = packets.ERR_BUSY if lane.state != IDLE else start_check(lane.config)
        if code:
            return packets.error(code, command.lane, command.opcode)
        descriptor = Descriptor.from_config(lane.config)
        lane.descriptor = descriptor
        lane.walk_descriptor = WalkDescriptor(
            command.tag, config_limit(lane.config), descriptor.phase_count, descriptor.offset_count
        )
        lane.stall = 0
        lane.state = MEASURE
        return packets.ack(command.opcode, command.lane, command.tag)

    def _stop(self, command, lane):
        # queued updates are dropped and the map is zeroed by the clear job
        if lane.state == MEASURE:
            lane.state = CLEAR
        return packets.ack(command.opcode, command.lane, command.tag)

    def _clear(self, command, lane):
        if lane.state != IDLE:
            return packets.error(packets.ERR_BUSY, command.lane, command.opcode)
        lane.state = CLEAR
        return packets.ack(command.opcode, command.lane, command.tag)

    def _read_status(self, command, lane):
        return packets.status(command.lane, command.tag, self.status_word(command.lane))

    def _read_result(self, command, lane):
        if not lane.done:
            return packets.error(packets.ERR_NOTDONE, command.lane, command.opcode)
        words = payload(lane.result)
        return packets.result(command.lane, command.tag, words[0], words[1], words[2:])

    def status_word(self, index):
        lane = self.lanes[index]
        tag = lane.result.tag if lane.result else 0
        return lane.state | int(lane.done) << 2 | tag << 8 | (lane.stall & 0xFFFF) << 16

    # lane jobs

    def finish_clears(self):
        for lane in self.lanes:
            if lane.state == CLEAR:
                lane.map.clear()
                lane.state = IDLE

    def measure(self, index, point_sums):
        lane = self.lanes[index]
        if lane.state != MEASURE:
            raise RuntimeError("lane %d is not measuring" % index)
        for update in updates(lane.descriptor, point_sums, self.serpentine):
            lane.map.apply(update)
        lane.state = COPY

    def grant(self, index):
        """Copy grant: the walk descriptor moves with the map, and the lane is free again."""
        lane = self.lanes[index]
        if lane.state != COPY:
            raise RuntimeError("lane %d has no copy request" % index)
        lane.done = False
        lane.state = IDLE
        return PendingWalk(index, lane.walk_descriptor, lane.map.copy())

    def finish_walk(self, pending):
        lane = self.lanes[pending.lane]
        lane.result = walk(pending.words, pending.descriptor)
        lane.done = True
        self.pending_notice[pending.lane] = pending.descriptor.tag
        return lane.result

    def run(self, index, point_sums):
        self.measure(index, point_sums)
        return self.finish_walk(self.grant(index))

    def next_notice(self):
        """Next notice packet, round robin from the lane after the last one sent."""
        for step in range(1, LANES + 1):
            index = (self.last_notice + step) % LANES
            if index in self.pending_notice:
                tag = self.pending_notice.pop(index)
                self.last_notice = index
                return packets.notice(index, tag)
        return None
