"""Tracer walk of a copied map at the lane's BER limit."""

from collections import namedtuple

from .lanemap import unpack_words

WalkDescriptor = namedtuple("WalkDescriptor", "tag limit phase_count offset_count")
Row = namedtuple("Row", "open left right")
Result = namedtuple("Result", "tag rows height width area centre_trans")

CLOSED = Row(False, 0, 0)


def limit_of(mantissa, exponent, dwell, sweeps):
    return (mantissa * 32 * dwell * sweeps) >> exponent


def row_entry(row):
    if not row.open:
        return 0
    return 0x8000 | (row.right << 8) | row.left


def walk_row(errors, row, descriptor):
    centre = descriptor.phase_count >> 1
    base = 32 * row

    def passes(step):
        return step < descriptor.phase_count and errors[base + step] <= descriptor.limit

    if not passes(centre):
        return CLOSED
    left = centre
    while left > 0 and passes(left - 1):
        left -= 1
    right = centre
    while right < 31 and passes(right + 1):
        right += 1
    return Row(True, left, right)


def walk(words, descriptor):
    errors, transitions = unpack_words(words)
    rows = []
    for row in range(32):
        if row < descriptor.offset_count:
            rows.append(walk_row(errors, row, descriptor))
        else:
            rows.append(CLOSED)

    centre_row = descriptor.offset_count >> 1
    centre_step = descriptor.phase_count >> 1

    # contiguous open rows through the centre row
    height = 0
    area = 0
    width = 0
    if rows[centre_row].open:
        width = rows[centre_row].right - rows[centre_row].left + 1
        first = centre_row
        while first > 0 and rows[first - 1].open:
            first -= 1
        last = centre_row
        while last < 31 and rows[last + 1].open:
            last += 1
        height = last - first + 1
        area = sum(rows[row].right - rows[row].left + 1 for row in range(first, last + 1))

    centre_trans = transitions[32 * centre_row + centre_step]
    return Result(descriptor.tag, rows, height, width, area, centre_trans)


def store_words(result):
    entries = [row_entry(row) for row in result.rows]
    return [entries[2 * k] | entries[2 * k + 1] << 16 for k in range(16)]


def res0(result):
    return result.tag | result.height << 8 | result.width << 16


def res1(result):
    return result.area | result.centre_trans << 16


def payload(result):
    """READ_RESULT payload: RES0, RES1 and the 16 row-edge words."""
    return [res0(result), res1(result)] + store_words(result)
