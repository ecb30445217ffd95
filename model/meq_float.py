"""Internal float of the partitions and the block-floating conversions at the ports.

A float is held as its 19-bit code {sign, exp[5:0], man[11:0]}, a complex value as a (re, im) pair.
"""

SIGN_BIT = 1 << 18
EXP_SHIFT = 12
MAN_MASK = 0xFFF
EXP_MASK = 0x3F

ZERO = 0
MAX = (63 << EXP_SHIFT) | MAN_MASK
CZERO = (ZERO, ZERO)


def fields(value):
    return value >> 18, (value >> EXP_SHIFT) & EXP_MASK, value & MAN_MASK


def pack(sign, exponent, man):
    if man == 0 or exponent < 0:
        return ZERO
    if exponent > 63:
        return (sign << 18) | MAX
    return (sign << 18) | (exponent << EXP_SHIFT) | man


def take12(value, lead):
    if lead >= 11:
        return (value >> (lead - 11)) & MAN_MASK
    return (value << (11 - lead)) & MAN_MASK


def neg(a):
    return a ^ SIGN_BIT if a != ZERO else ZERO


def mul(a, b):
    if a == ZERO or b == ZERO:
        return ZERO
    sign_a, exp_a, man_a = fields(a)
    sign_b, exp_b, man_b = fields(b)
    product = man_a * man_b
    if product >> 23:
        return pack(sign_a ^ sign_b, exp_a + exp_b - 31, product >> 12)
    return pack(sign_a ^ sign_b, exp_a + exp_b - 32, (product >> 11) & MAN_MASK)


def add(a, b):
    if (a & 0x3FFFF) >= (b & 0x3FFFF):
        large, small = a, b
    else:
        large, small = b, a
    sign_l, exp_l, man_l = fields(large)
    sign_s, exp_s, man_s = fields(small)
    distance = exp_l - exp_s
    aligned_l = man_l << 3
    aligned_s = 0 if distance > 14 else (man_s << 3) >> distance
    total = aligned_l + aligned_s if sign_l == sign_s else aligned_l - aligned_s
    if total == 0:
        return ZERO
    lead = total.bit_length() - 1
    return pack(sign_l, exp_l + lead - 14, take12(total, lead))


def scale(a, shift):
    if a == ZERO:
        return ZERO
    sign, exponent, man = fields(a)
    return pack(sign, exponent + shift, man)


def recip(d):
    if d == ZERO:
        return MAX
    sign, exponent, man = fields(d)
    quotient = (1 << 23) // man
    if quotient >> 12:
        return pack(sign, 64 - exponent, (quotient >> 1) & MAN_MASK)
    return pack(sign, 63 - exponent, quotient & MAN_MASK)


def from_int16(v, block_exp):
    magnitude = abs(v)
    if magnitude == 0:
        return ZERO
    lead = magnitude.bit_length() - 1
    return pack(1 if v < 0 else 0, block_exp + lead - 15, take12(magnitude, lead))


def to_double(a):
    sign, exponent, man = fields(a)
    return (-1.0) ** sign * man * 2.0 ** (exponent - 43)


# complex

def cneg(a):
    return (neg(a[0]), neg(a[1]))


def conj(a):
    return (a[0], neg(a[1]))


def cadd(a, b):
    return (add(a[0], b[0]), add(a[1], b[1]))


def cmul(a, b):
    return (add(mul(a[0], b[0]), neg(mul(a[1], b[1]))),
            add(mul(a[0], b[1]), mul(a[1], b[0])))


def cfrom_int16(re, im, block_exp):
    return (from_int16(re, block_exp), from_int16(im, block_exp))


def cto_complex(a):
    return complex(to_double(a[0]), to_double(a[1]))


def ccode(a):
    """38-bit code of a complex value, real part in the high half as in cmf_t."""
    return (a[0] << 19) | a[1]


def output_convert(parts):
    """Eight floats to one block exponent and eight signed 16-bit integers."""
    nonzero = [fields(p)[1] for p in parts if p != ZERO]
    if not nonzero:
        return 0, [0] * 8
    top = max(nonzero)
    values = []
    for p in parts:
        sign, exponent, man = fields(p)
        if top < 63:
            magnitude = (8 * man) >> (top - exponent)
        else:
            magnitude = min((16 * man) >> (63 - exponent), 32767)
        values.append(-magnitude if sign else magnitude)
    return (top + 1 if top < 63 else 63), values
