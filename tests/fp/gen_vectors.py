#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py
# Operand and result vectors for the FP32 bench
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.fp32 import add, fma, to_bits  # noqa: E402

SIGN = 0x80000000
ONE = 0x3F800000


# ============================================================================
# Operand sources
# ============================================================================

def pack(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_fraction(rng):
    return rng.choice([0, 1, 0x7FFFFF, 0x400000, 0x7FFFFE, rng.getrandbits(23), rng.getrandbits(23)])


def random_operand(rng):
    if rng.random() < 0.4:
        return rng.getrandbits(32)
    exponent = rng.choice([0, 1, 2, 63, 126, 127, 128, 190, 253, 254, 255, rng.randint(1, 254)])
    return pack(rng.getrandbits(1), exponent, random_fraction(rng))


def integer_operand(rng, bits):
    # Small integers give exact products, so ties and exact cancellation are frequent.
    value = rng.randint(1, (1 << bits) - 1) * rng.choice([1, -1])
    return to_bits(float(value) * 2.0 ** rng.randint(-4, 4))


def near(value, rng, span):
    return (value + rng.randint(-span, span)) & 0xFFFFFFFF


CORNERS = [
    0x00000000, 0x80000000,                  # zeros
    0x00000001, 0x807FFFFF, 0x00400000,      # subnormals
    0x00800000, 0x80800000, 0x00800001,      # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF,                  # largest normals
    0x7F800000, 0xFF800000,                  # infinities
    0x7FC00000, 0x7F800001, 0xFFFFFFFF,      # NaNs
    0x3F800000, 0xBF800000, 0x40000000,
    0x3FFFFFFF, 0x3F000000, 0x1F800000, 0x5F800000,
]


# ============================================================================
# Case families, each giving (a, b, c)
# ============================================================================

def corner_triples():
    for a in CORNERS:
        for b in CORNERS:
            for c in CORNERS:
                yield a, b, c


def random_triple(rng):
    a = random_operand(rng)
    b = rng.choice([random_operand(rng), ONE, ONE | SIGN])
    return a, b, random_operand(rng)


def cancel_triple(rng):
    a = pack(rng.getrandbits(1), rng.randint(64, 190), rng.getrandbits(23))
    b = pack(rng.getrandbits(1), rng.randint(64, 190), rng.getrandbits(23))
    product = fma(a, b, 0)
    if (product >> 23) & 0xFF in (0, 0xFF):
        return a, b, random_operand(rng)
    return a, b, near(product ^ SIGN, rng, 4)


def integer_triple(rng):
    a = integer_operand(rng, rng.randint(1, 13))
    b = integer_operand(rng, rng.randint(1, 13))
    if rng.random() < 0.3:
        return a, b, fma(a, b, 0) ^ SIGN
    return a, b, integer_operand(rng, rng.randint(1, 26))


def distance_triple(rng):
    # Product and addend exponents apart by up to 110 either way
    product_exponent = rng.randint(40, 214)
    a_exponent = rng.randint(max(1, product_exponent - 126), min(254, product_exponent + 126 - 1))
    b_exponent = product_exponent + 127 - a_exponent
    b_exponent = max(1, min(254, b_exponent))
    c_exponent = max(1, min(254, product_exponent + rng.randint(-110, 110)))
    a = pack(rng.getrandbits(1), a_exponent, random_fraction(rng))
    b = pack(rng.getrandbits(1), b_exponent, random_fraction(rng))
    c = pack(rng.getrandbits(1), c_exponent, random_fraction(rng))
    return a, b, c


def boundary_triple(rng):
    # Results around 2^-126 and 2^128, total is the sum of the biased exponents
    if rng.random() < 0.5:
        total = rng.randint(125, 129)
        c_exponent = rng.choice([0, 1, 2, 3])
    else:
        total = rng.randint(380, 383)
        c_exponent = rng.choice([252, 253, 254, 255])
    a_exponent = rng.randint(max(1, total - 254), min(254, total - 1))
    b_exponent = max(1, min(254, total - a_exponent))
    a = pack(rng.getrandbits(1), a_exponent, random_fraction(rng))
    b = pack(rng.getrandbits(1), b_exponent, random_fraction(rng))
    if rng.random() < 0.5:
        c = near(fma(a, b, 0) ^ (SIGN * rng.getrandbits(1)), rng, 1 << rng.randint(0, 24))
    else:
        c = pack(rng.getrandbits(1), c_exponent, random_fraction(rng))
    return a, b, c


def add_pair(rng, a, c):
    choice = rng.random()
    if choice < 0.25:
        return a, c
    if choice < 0.45:
        x = random_operand(rng)
        return x, near(x ^ SIGN, rng, 3)
    if choice < 0.65:
        x = pack(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))
        y_exponent = max(0, min(255, ((x >> 23) & 0xFF) + rng.randint(-30, 30)))
        return x, pack(rng.getrandbits(1), y_exponent, rng.getrandbits(23))
    if choice < 0.8:
        return integer_operand(rng, rng.randint(20, 26)), integer_operand(rng, rng.randint(1, 26))
    return random_operand(rng), random_operand(rng)


FAMILIES = [random_triple, cancel_triple, integer_triple, distance_triple, boundary_triple]


# ============================================================================
# Output
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    triples = list(corner_triples())
    while len(triples) < args.count:
        triples.append(rng.choice(FAMILIES)(rng))

    # Line: a b c fma_result add_a add_b add_result
    with open(args.output, "w") as handle:
        for index, (a, b, c) in enumerate(triples):
            if index < len(CORNERS) ** 2:
                add_a, add_b = CORNERS[index // len(CORNERS)], CORNERS[index % len(CORNERS)]
            else:
                add_a, add_b = add_pair(rng, a, c)
            handle.write("%08x%08x%08x%08x%08x%08x%08x\n"
                         % (a, b, c, fma(a, b, c), add_a, add_b, add(add_a, add_b)))
    print(len(triples))


if __name__ == "__main__":
    main()
