"""CRC-16/CCITT-FALSE for the packet streams."""

POLYNOMIAL = 0x1021
PRESET = 0xFFFF


def crc_bits(value, width, register=PRESET):
    for bit in range(width - 1, -1, -1):
        feedback = ((register >> 15) ^ (value >> bit)) & 1
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= POLYNOMIAL
    return register


def crc_bytes(data, register=PRESET):
    for byte in data:
        register = crc_bits(byte, 8, register)
    return register


def packet_crc(words):
    """CRC of the words ahead of the CRC word, plus the CRC word's zero upper half."""
    register = PRESET
    for word in words:
        register = crc_bits(word & 0xFFFFFFFF, 32, register)
    return crc_bits(0, 16, register)


def seal(words):
    words = [word & 0xFFFFFFFF for word in words]
    return words + [packet_crc(words)]


def check(packet):
    """Divide the whole packet, CRC word included, and accept only a zero remainder.

    The register starts at 0xFFFF, so an all-zero packet leaves a nonzero remainder.
    """
    if not packet:
        return False
    register = PRESET
    for word in packet:
        register = crc_bits(word & 0xFFFFFFFF, 32, register)
    return register == 0
