#!/usr/bin/env python3
"""Vectors for the cross-check of the float functions in meq_pkg (tests/unit/float)."""

import argparse
import os
import random

import meq_float as mf

COMMAND = "python3 model/gen_float_vectors.py tests/unit/float"
SPECIAL_MANS = [0x800, 0x801, 0xFFF, 0xFFE, 0xB50, 0xB51, 0xC00]


def make_float(sign, exponent, man):
    return (sign << 18) | (exponent << 12) | man


def random_man(rng):
    if rng.random() < 0.15:
        return rng.choice(SPECIAL_MANS)
    return 0x800 | rng.getrandbits(11)


def random_float(rng, exponent=None, zero_rate=0.05):
    if rng.random() < zero_rate:
        return mf.ZERO
    if exponent is None:
        exponent = rng.randrange(64)
    return make_float(rng.getrandbits(1), exponent, random_man(rng))


def near_float(rng, other, spread):
    """A float whose exponent lies within spread of other's, for adds that align and cancel."""
    _, exponent, _ = mf.fields(other)
    exponent = min(63, max(0, exponent + rng.randint(-spread, spread)))
    return random_float(rng, exponent, zero_rate=0.0)


def mul_vectors(rng):
    pairs = []
    corners = [mf.ZERO, mf.MAX, mf.MAX | mf.SIGN_BIT, make_float(0, 0, 0x800), make_float(1, 0, 0xFFF),
               make_float(0, 32, 0x800), make_float(1, 31, 0xFFF), make_float(0, 63, 0x800)]
    for a in corners:
        for b in corners:
            pairs.append((a, b))

    # exponent sums around the flush and saturation edges
    for total in (29, 30, 31, 32, 33, 93, 94, 95, 96):
        for _ in range(24):
            exp_a = rng.randint(max(0, total - 63), min(63, total))
            a = random_float(rng, exp_a, 0.0)
            b = random_float(rng, total - exp_a, 0.0)
            pairs.append((a, b))

    # significand products around 2^23
    for man_a in (0x800, 0xB50, 0xB51, 0xFFF):
        for man_b in (0x800, 0xB50, 0xB51, 0xFFF):
            pairs.append((make_float(0, 30, man_a), make_float(1, 34, man_b)))
    while len(pairs) < 4000:
        pairs.append((random_float(rng), random_float(rng)))
    return [(a, b, mf.mul(a, b)) for a, b in pairs]


def add_vectors(rng):
    pairs = []
    corners = [mf.ZERO, mf.MAX, mf.MAX | mf.SIGN_BIT, make_float(0, 0, 0x800), make_float(1, 0, 0x800),
               make_float(0, 0, 0xFFF), make_float(1, 1, 0x801), make_float(0, 63, 0x800)]
    for a in corners:
        for b in corners:
            pairs.append((a, b))

    # equal magnitudes, both signs
    for _ in range(150):
        a = random_float(rng, zero_rate=0.0)
        pairs.append((a, a ^ mf.SIGN_BIT))
        pairs.append((a, a))

    # every alignment distance, with and without cancellation
    for distance in range(18):
        for _ in range(40):
            exp_s = rng.randrange(0, 64 - distance)
            a = random_float(rng, exp_s + distance, 0.0)
            b = random_float(rng, exp_s, 0.0)
            pairs.append((a, b) if rng.getrandbits(1) else (b, a))

    # cancellation at low exponents, so the result flushes
    for _ in range(120):
        exponent = rng.randrange(0, 12)
        a = random_float(rng, exponent, 0.0)
        b = make_float(a >> 18 ^ 1, exponent, (a & mf.MAN_MASK) ^ rng.getrandbits(rng.randint(1, 11)) | 0x800)
        pairs.append((a, b))
    while len(pairs) < 5000:
        a = random_float(rng)
        pairs.append((a, near_float(rng, a, 4) if rng.random() < 0.6 else random_float(rng)))
    return [(a, b, mf.add(a, b)) for a, b in pairs]


def from_int16_vectors(rng):
    samples = [0, 1, -1, 2, -2, 32767, -32767, -32768, 2047, 2048, -2048, 4095, 4096, -4097, 0x5555, -0x5555]
    pairs = []
    for v in samples:
        for block_exp in range(64):
            pairs.append((v, block_exp))
    while len(pairs) < 3000:
        width = rng.randint(1, 16)
        v = rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)
        pairs.append((v, rng.randrange(64)))
    return [(v, b, mf.from_int16(v, b)) for v, b in pairs]


def recip_vectors(rng):
    operands = [mf.ZERO]
    for exponent in (0, 1, 2, 31, 32, 33, 62, 63):
        for sign in (0, 1):
            operands.append(make_float(sign, exponent, 0x800))
            operands.append(make_float(sign, exponent, 0x801))
            operands.append(make_float(sign, exponent, 0xFFF))

    # every significand once
    for man in range(0x800, 0x1000):
        operands.append(make_float(rng.getrandbits(1), rng.randrange(64), man))
    while len(operands) < 3000:
        operands.append(random_float(rng))
    return [(d, mf.recip(d)) for d in operands]


def scale_vectors(rng):
    pairs = []
    for shift in (-128, -64, -63, -32, -1, 0, 1, 32, 63, 64, 127):
        pairs.append((mf.ZERO, shift))
        pairs.append((mf.MAX, shift))
        pairs.append((make_float(1, 0, 0x800), shift))

    # shifts that land exactly on the range edges
    for _ in range(300):
        a = random_float(rng, zero_rate=0.0)
        _, exponent, _ = mf.fields(a)
        pairs.append((a, rng.choice((-exponent, -exponent - 1, 63 - exponent, 64 - exponent))))
    while len(pairs) < 2500:
        pairs.append((random_float(rng), rng.randint(-40, 40) if rng.random() < 0.8 else rng.randint(-128, 127)))
    return [(a, k, mf.scale(a, k)) for a, k in pairs]


def cmf_mul_vectors(rng):
    pairs = []
    for _ in range(300):
        a = (random_float(rng, zero_rate=0.1), random_float(rng, zero_rate=0.1))
        pairs.append((a, mf.conj(a)))
        pairs.append((a, a))
    while len(pairs) < 3000:
        a = random_float(rng)
        b = random_float(rng)
        c = near_float(rng, a, 3) if rng.random() < 0.5 else random_float(rng)
        d = near_float(rng, b, 3) if rng.random() < 0.5 else random_float(rng)
        pairs.append(((a, b), (c, d)))
    return [(a, b, mf.cmul(a, b)) for a, b in pairs]


def write(path, rows):
    with open(path, "w") as handle:
        handle.write(f"// generated by model/gen_float_vectors.py ({COMMAND})\n")
        for row in rows:
            handle.write(row + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    rng = random.Random(20261)

    # every line: 1 (entry valid), the operands, the result
    write(os.path.join(args.directory, "mf_mul.hex"),
          [f"{(1 << 57) | (a << 38) | (b << 19) | r:015x}" for a, b, r in mul_vectors(rng)])
    write(os.path.join(args.directory, "mf_add.hex"),
          [f"{(1 << 57) | (a << 38) | (b << 19) | r:015x}" for a, b, r in add_vectors(rng)])
    write(os.path.join(args.directory, "mf_from_int16.hex"),
          [f"{(1 << 41) | ((v & 0xFFFF) << 25) | (b << 19) | r:011x}" for v, b, r in from_int16_vectors(rng)])
    write(os.path.join(args.directory, "mf_recip.hex"),
          [f"{(1 << 38) | (d << 19) | r:010x}" for d, r in recip_vectors(rng)])
    write(os.path.join(args.directory, "mf_scale.hex"),
          [f"{(1 << 46) | (a << 27) | ((k & 0xFF) << 19) | r:012x}" for a, k, r in scale_vectors(rng)])
    write(os.path.join(args.directory, "cmf_mul.hex"),
          [f"{(1 << 114) | (mf.ccode(a) << 76) | (mf.ccode(b) << 38) | mf.ccode(r):029x}"
           for a, b, r in cmf_mul_vectors(rng)])


if __name__ == "__main__":
    main()
