"""Sweep sequencer: descriptor, raster order and dwell sums."""

from collections import namedtuple

from .front import FrontEnd, eye_errors

SATURATION = 0xFFFF

Point = namedtuple("Point", "sweep row column phase offset index")
Update = namedtuple("Update", "point errors transitions")

# ctl_desc fields, low bit first
DESCRIPTOR_FIELDS = (
    ("phase_start", 6),
    ("phase_step", 6),
    ("phase_count", 6),
    ("offset_start", 6),
    ("offset_step", 6),
    ("offset_count", 6),
    ("settle", 16),
    ("dwell", 16),
    ("sweeps", 8),
)


def sat16(value):
    return min(value, SATURATION)


class Descriptor(namedtuple("Descriptor", [name for name, _ in DESCRIPTOR_FIELDS])):
    """Sequencing descriptor latched at START."""

    @classmethod
    def from_config(cls, config):
        phase, offset, timing, ber = config
        return cls(
            phase_start=phase & 0x3F,
            phase_step=(phase >> 8) & 0x3F,
            phase_count=(phase >> 16) & 0x3F,
            offset_start=offset & 0x3F,
            offset_step=(offset >> 8) & 0x3F,
            offset_count=(offset >> 16) & 0x3F,
            settle=(timing >> 16) & 0xFFFF,
            dwell=timing & 0xFFFF,
            sweeps=(ber >> 16) & 0xFF,
        )

    def ctl_desc(self):
        value = 0
        position = 0
        for name, width in DESCRIPTOR_FIELDS:
            field = getattr(self, name)
            if field >> width:
                raise ValueError("%s does not fit in %d bits" % (name, width))
            value |= field << position
            position += width
        return value

    @classmethod
    def from_ctl_desc(cls, value):
        fields = {}
        for name, width in DESCRIPTOR_FIELDS:
            fields[name] = value & ((1 << width) - 1)
            value >>= width
        return cls(**fields)


def raster(descriptor, serpentine=False):
    """Points in request order.

    Releases 1.0 and 1.0.1 run every row from column 0 up. Release 1.1 is
    serpentine: odd rows run from the last column down to column 0.
    """
    for sweep in range(descriptor.sweeps):
        for row in range(descriptor.offset_count):
            offset = descriptor.offset_start + row * descriptor.offset_step
            columns = range(descriptor.phase_count)
            if serpentine and row % 2:
                columns = reversed(columns)
            for column in columns:
                phase = descriptor.phase_start + column * descriptor.phase_step
                yield Point(sweep, row, column, phase, offset, row * 32 + column)


def dwell_sums(counts, dwell):
    """Sum the next `dwell` valid counts, each sum saturating at 65535."""
    errors = 0
    transitions = 0
    taken = 0
    if dwell == 0:
        return errors, transitions
    for count in counts:
        if not count.valid:
            continue
        errors = sat16(errors + count.errors)
        transitions = sat16(transitions + count.transitions)
        taken += 1
        if taken == dwell:
            break
    if taken < dwell:
        raise ValueError("word stream ended after %d of %d dwell words" % (taken, dwell))
    return errors, transitions


def updates(descriptor, point_sums, serpentine=False):
    """Updates in push order; point_sums(point) gives the dwell sums of one point."""
    for point in raster(descriptor, serpentine):
        errors, transitions = point_sums(point)
        yield Update(point.index, sat16(errors), sat16(transitions))


def eye_sums(eye, transitions, dwell):
    """Dwell sums for a PHY eye that shows the same count in every word of a point."""

    def point_sums(point):
        errors = eye_errors(eye, point.phase, point.offset)
        return sat16(dwell * errors), sat16(dwell * transitions)

    return point_sums


def word_sums(descriptor, words_at):
    """Dwell sums from a word stream through the lane front end.

    words_at(point) yields (data, shadow, valid) per core cycle from the completion
    of the point's handshake. The first `settle` cycles are skipped but still move the
    previous-word bit, as the front end counts every valid word.
    """
    front = FrontEnd()

    def counted(point):
        for cycle, (data, shadow, valid) in enumerate(words_at(point)):
            count = front.count(data, shadow, valid)
            if cycle >= descriptor.settle:
                yield count

    def point_sums(point):
        return dwell_sums(counted(point), descriptor.dwell)

    return point_sums
