"""Command and response packets on cfg_* and rsp_*."""

from collections import namedtuple

from . import crc

# opcodes
WRITE_CFG = 0x01
READ_CFG = 0x02
START = 0x03
STOP = 0x04
CLEAR = 0x05
READ_STATUS = 0x06
READ_RESULT = 0x07

COMMAND_WORDS = {
    WRITE_CFG: 3,
    READ_CFG: 2,
    START: 2,
    STOP: 2,
    CLEAR: 2,
    READ_STATUS: 2,
    READ_RESULT: 2,
}

# response types
RESPONSE = 0x80
ERROR = 0xE0
NOTICE = 0xF0

# error codes
ERR_CRC = 0x01
ERR_MALFORMED = 0x02
ERR_BUSY = 0x03
ERR_PARAM = 0x04
ERR_WINDOW = 0x05
ERR_LIMIT = 0x06
ERR_NOTDONE = 0x07

# configuration register indices
PHASE = 0
OFFSET = 1
TIMING = 2
BER = 3

CONFIG_MASK = (0x003F3F3F, 0x003F3F3F, 0xFFFFFFFF, 0x00FF1FFF)


def range_register(start, step, count):
    return (start & 0x3F) | (step & 0x3F) << 8 | (count & 0x3F) << 16


def timing_register(dwell, settle):
    return (dwell & 0xFFFF) | (settle & 0xFFFF) << 16


def ber_register(mantissa, exponent, sweeps):
    return (mantissa & 0xFF) | (exponent & 0x1F) << 8 | (sweeps & 0xFF) << 16


Header = namedtuple("Header", "kind lane tag low reserved")
Command = namedtuple("Command", "opcode lane tag index data")
Response = namedtuple("Response", "kind opcode lane tag code payload")


def header(kind, lane, tag, low, reserved=0):
    return ((kind & 0xFF) << 24) | ((reserved & 0xF) << 20) | ((lane & 0xF) << 16) | ((tag & 0xFF) << 8) | (low & 0xFF)


def split_header(word):
    return Header((word >> 24) & 0xFF, (word >> 16) & 0xF, (word >> 8) & 0xFF, word & 0xFF, (word >> 20) & 0xF)


# command packets

def write_cfg(lane, index, data, tag=0):
    return crc.seal([header(WRITE_CFG, lane, tag, index), data])


def read_cfg(lane, index, tag=0):
    return crc.seal([header(READ_CFG, lane, tag, index)])


def start(lane, tag):
    return crc.seal([header(START, lane, tag, 0)])


def stop(lane, tag=0):
    return crc.seal([header(STOP, lane, tag, 0)])


def clear(lane, tag=0):
    return crc.seal([header(CLEAR, lane, tag, 0)])


def read_status(lane, tag=0):
    return crc.seal([header(READ_STATUS, lane, tag, 0)])


def read_result(lane, tag=0):
    return crc.seal([header(READ_RESULT, lane, tag, 0)])


def parse_command(packet):
    """Return (Command, None) for a good packet, or (None, error response words).

    The CRC is checked ahead of every other rule, so a bad-CRC packet is answered
    CRC with lane and opcode 0 whatever it holds.
    """
    if not crc.check(packet):
        return None, error(ERR_CRC, 0, 0)
    fields = split_header(packet[0])
    opcode = fields.kind
    malformed = (
        opcode not in COMMAND_WORDS
        or fields.reserved != 0
        or fields.low > 3
        or len(packet) != COMMAND_WORDS[opcode]
    )
    if malformed:
        return None, error(ERR_MALFORMED, fields.lane, opcode)
    data = packet[1] if opcode == WRITE_CFG else None
    return Command(opcode, fields.lane, fields.tag, fields.low, data), None


# response packets

def ack(opcode, lane, tag):
    return crc.seal([header(RESPONSE | opcode, lane, tag, 0)])


def error(code, lane, opcode):
    return crc.seal([header(ERROR, lane, opcode, code)])


def cfg_data(lane, tag, data):
    return crc.seal([header(RESPONSE | READ_CFG, lane, tag, 0), data])


def status(lane, tag, word):
    return crc.seal([header(RESPONSE | READ_STATUS, lane, tag, 0), word])


def result(lane, tag, res0, res1, rows):
    assert len(rows) == 16
    return crc.seal([header(RESPONSE | READ_RESULT, lane, tag, 0), res0, res1] + list(rows))


def notice(lane, tag):
    return crc.seal([header(NOTICE, lane, tag, 0)])


def parse_response(packet):
    """Split a response into its fields; the payload excludes header and CRC word."""
    if not crc.check(packet):
        raise ValueError("response fails its CRC check")
    fields = split_header(packet[0])
    if fields.reserved != 0:
        raise ValueError("nonzero reserved bits in response header")
    kind = fields.kind
    payload = list(packet[1:-1])
    if kind == ERROR:
        expected = 2
        opcode = fields.tag
    elif kind == NOTICE:
        expected = 2
        opcode = 0
    elif kind & 0xF0 == RESPONSE and (kind & 0x0F) in COMMAND_WORDS:
        opcode = kind & 0x0F
        expected = {READ_CFG: 3, READ_STATUS: 3, READ_RESULT: 20}.get(opcode, 2)
    else:
        raise ValueError("unknown response type 0x%02x" % kind)
    if len(packet) != expected:
        raise ValueError("response type 0x%02x has %d words, expected %d" % (kind, len(packet), expected))
    tag = 0 if kind == ERROR else fields.tag
    return Response(kind, opcode, fields.lane, tag, fields.low, payload)
