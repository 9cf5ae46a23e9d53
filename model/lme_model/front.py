"""Lane front end counts and the PHY eye used by the test cases."""

from collections import namedtuple

MASK32 = 0xFFFFFFFF

Count = namedtuple("Count", "valid errors transitions")
Eye = namedtuple("Eye", "phase_centre offset_centre half_width half_height")


def popcount(value):
    return bin(value).count("1")


class FrontEnd:
    """Per-word counts of one lane; bit 0 of a word is first in time."""

    def __init__(self):
        self.previous = 0

    def count(self, data, shadow, valid):
        if not valid:
            return Count(0, 0, 0)
        data &= MASK32
        errors = popcount(data ^ (shadow & MASK32))
        shifted = ((data << 1) | self.previous) & MASK32
        transitions = popcount(data ^ shifted)
        self.previous = (data >> 31) & 1
        return Count(1, errors, transitions)


# PHY eye

def eye_errors(eye, phase, offset):
    outside_phase = max(0, abs(phase - eye.phase_centre) - eye.half_width)
    outside_offset = max(0, abs(offset - eye.offset_centre) - eye.half_height)
    return min(32, outside_phase + outside_offset)


def data_word(transitions):
    """A word with bits 0 and 31 low and exactly the given even number of transitions."""
    if transitions % 2 or not 0 <= transitions <= 30:
        raise ValueError("transitions must be even and 0..30")
    word = 0
    for pulse in range(transitions // 2):
        word |= 1 << (2 * pulse + 1)
    return word


def shadow_word(data, errors):
    if not 0 <= errors <= 32:
        raise ValueError("errors must be 0..32")
    return data ^ ((1 << errors) - 1)
