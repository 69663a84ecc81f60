"""Three interleaved two-check Reed-Solomon codewords over a 256-byte flit."""

from dataclasses import dataclass, field

from . import gf256

FLIT_BYTES = 256
CODEWORDS = 3

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

# Check bytes of codeword k, lower position first
CHECK_BYTES = {0: (252, 255), 1: (250, 253), 2: (251, 254)}


def codeword_length(k):
    return len(range(k, FLIT_BYTES, CODEWORDS))


def flit_byte(k, position):
    return CODEWORDS * position + k


def syndromes(flit, k):
    s0 = 0
    s1 = 0
    for position, j in enumerate(range(k, FLIT_BYTES, CODEWORDS)):
        s0 ^= flit[j]
        s1 ^= gf256.mul(flit[j], gf256.alpha_power(position))
    return s0, s1


def encode(flit):
    """Return a copy of the flit with the six check bytes filled in."""
    out = bytearray(flit)
    for k in range(CODEWORDS):
        low, high = CHECK_BYTES[k]
        out[low] = 0
        out[high] = 0
        s0, s1 = syndromes(out, k)
        position = low // CODEWORDS
        a_low = gf256.alpha_power(position)
        a_high = gf256.alpha_power(position + 1)

        # p + q = S0 and p*a^i + q*a^(i+1) = S1 over the data bytes
        p = gf256.div(s1 ^ gf256.mul(s0, a_high), a_low ^ a_high)
        q = s0 ^ p
        out[low] = p
        out[high] = q
    return bytes(out)


@dataclass
class CodewordResult:
    status: int
    s0: int
    s1: int
    byte: int = 0
    value: int = 0


@dataclass
class FecResult:
    codewords: list
    corrected: bytes
    corrections: list = field(default_factory=list)

    @property
    def uncorrectable(self):
        return any(c.status == UNCORRECTABLE for c in self.codewords)


def decode_codeword(flit, k):
    s0, s1 = syndromes(flit, k)
    if s0 == 0 and s1 == 0:
        return CodewordResult(CLEAN, s0, s1)
    if s0 != 0 and s1 != 0:
        position = gf256.log(gf256.div(s1, s0))
        if position < codeword_length(k):
            return CodewordResult(CORRECTED, s0, s1, flit_byte(k, position), s0)
    return CodewordResult(UNCORRECTABLE, s0, s1)


def decode(flit):
    """Decode all three codewords; an uncorrectable codeword leaves its bytes as received."""
    out = bytearray(flit)
    results = []
    corrections = []
    for k in range(CODEWORDS):
        result = decode_codeword(flit, k)
        results.append(result)
        if result.status == CORRECTED:
            out[result.byte] ^= result.value
            corrections.append((result.byte, result.value))
    corrections.sort()
    return FecResult(results, bytes(out), corrections)
