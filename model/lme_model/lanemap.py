"""Lane map: 1024 points, four to a 128-bit word, spread over the four banks."""

from .sweep import sat16

POINTS = 1024
WORDS = 256


def bank_of(point):
    return (point >> 2) & 3


def bank_address(quad_lane, point):
    return (quad_lane & 3) << 6 | (point >> 4)


def pack_word(errors, transitions, word):
    value = 0
    for k in range(4):
        point = 4 * word + k
        value |= (errors[point] | transitions[point] << 16) << (32 * k)
    return value


def unpack_words(words):
    """Split 256 map words into per-point error and transition lists."""
    if len(words) != WORDS:
        raise ValueError("a lane map has %d words, got %d" % (WORDS, len(words)))
    errors = []
    transitions = []
    for word in words:
        for k in range(4):
            point = (word >> (32 * k)) & 0xFFFFFFFF
            errors.append(point & 0xFFFF)
            transitions.append(point >> 16)
    return errors, transitions


class LaneMap:
    def __init__(self):
        self.clear()

    def clear(self):
        self.errors = [0] * POINTS
        self.transitions = [0] * POINTS

    def apply(self, update):
        point = update.point
        self.errors[point] = sat16(self.errors[point] + update.errors)
        self.transitions[point] = sat16(self.transitions[point] + update.transitions)

    def word(self, index):
        return pack_word(self.errors, self.transitions, index)

    def words(self):
        return [self.word(index) for index in range(WORDS)]

    def copy(self):
        """Read out every word in order and leave the map zeroed."""
        words = self.words()
        self.clear()
        return words


def bank_images(lane_maps):
    """Contents of the four banks of a quad, indexed [bank][address]."""
    if len(lane_maps) != 4:
        raise ValueError("a quad holds four lanes")
    banks = [[0] * 256 for _ in range(4)]
    for quad_lane, lane_map in enumerate(lane_maps):
        for word in range(WORDS):
            point = 4 * word
            banks[bank_of(point)][bank_address(quad_lane, point)] = lane_map.word(word)
    return banks
