"""GF(2^8) arithmetic with field polynomial 0x11D and alpha = 0x02."""

FIELD_POLY = 0x11D
ORDER = 255

EXP = [0] * (2 * ORDER)
LOG = [0] * 256

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]


def add(a, b):
    return a ^ b


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inverse(a):
    return div(1, a)


def alpha_power(i):
    return EXP[i % ORDER]


def log(a):
    if a == 0:
        raise ValueError("log of zero in GF(2^8)")
    return LOG[a]
