"""CRC-64 of the flit: polynomial 0x42F0E1EBA9EA3693, MSB first, all-ones start, no final XOR."""

POLY = 0x42F0E1EBA9EA3693
MASK = (1 << 64) - 1
COVERED_BYTES = 242

_TABLE = []
for _byte in range(256):
    _register = _byte << 56
    for _ in range(8):
        if _register & (1 << 63):
            _register = ((_register << 1) ^ POLY) & MASK
        else:
            _register = (_register << 1) & MASK
    _TABLE.append(_register)


def crc64(data, init=MASK):
    register = init
    for byte in data:
        register = ((register << 8) & MASK) ^ _TABLE[((register >> 56) ^ byte) & 0xFF]
    return register


def flit_crc(flit):
    return crc64(flit[:COVERED_BYTES])


def error_pattern_crc(pattern):
    """CRC of an error pattern with a zero start; the flit CRC changes by exactly this much."""
    return crc64(pattern[:COVERED_BYTES], init=0)


def stored_crc(flit):
    return int.from_bytes(flit[COVERED_BYTES:COVERED_BYTES + 8], "big")
