#!/usr/bin/env python3

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import bonobo_idx_model as model

COUNT = 100000


def random_fp32(rng):
    choice = rng.random()
    if choice < 0.05:
        return 0
    sign = rng.getrandbits(1) << 31
    if choice < 0.15:
        return sign | rng.randint(1, 10) << 23 | rng.getrandbits(23)
    if choice < 0.25:
        return sign | rng.randint(245, 254) << 23 | rng.getrandbits(23)
    if choice < 0.35:
        return sign | rng.randint(1, 254) << 23 | rng.getrandbits(4) << rng.randint(0, 19)
    return sign | rng.randint(1, 254) << 23 | rng.getrandbits(23)


def add_operands(rng):
    a = random_fp32(rng)
    exponent = (a >> 23) & 0xFF
    choice = rng.random()
    if choice < 0.3:
        nearby = min(254, max(1, exponent + rng.randint(-30, 30)))
        b = rng.getrandbits(1) << 31 | nearby << 23 | rng.getrandbits(23)
    elif choice < 0.4:
        b = a ^ 0x80000000
        if exponent and rng.random() < 0.5:
            b = (b & 0xFF800000) | ((b + rng.randint(-3, 3)) & 0x7FFFFF)
    elif choice < 0.5 and exponent > 24:
        # half an ulp of a, or an odd multiple of it: a tie
        odd = rng.choice([1, 1, 3, 5])
        b = rng.getrandbits(1) << 31 | (exponent - 24) << 23 | ((odd - 1) << 22 if odd > 1 else 0)
    else:
        b = random_fp32(rng)
    return a, b


def random_bf16(rng):
    choice = rng.random()
    sign = rng.getrandbits(1) << 15
    if choice < 0.03:
        return sign | rng.getrandbits(7)
    if choice < 0.06:
        return sign | 0xFF << 7 | rng.getrandbits(7)
    if choice < 0.2:
        return sign | rng.randint(1, 254) << 7 | rng.choice([0, 0x10, 0x20, 0x40, 0x60])
    if choice < 0.3:
        return sign | rng.choice(list(range(1, 12)) + list(range(240, 255))) << 7 | rng.getrandbits(7)
    return sign | rng.randint(1, 254) << 7 | rng.getrandbits(7)


def mul_operands(rng):
    a = random_fp32(rng)
    if a and rng.random() < 0.2:
        # an odd significand times a weight of few bits gives ties
        a |= 1
    return a, random_bf16(rng)


def main():
    outdir = sys.argv[1]
    rng = random.Random(1)
    with open(os.path.join(outdir, "fp32_add.hex"), "w") as out:
        fixed = [(0x3F800000, 0x33800000), (0x3F800001, 0x33800000), (0x7F7FFFFF, 0x7F7FFFFF),
                 (0x7F7FFFFF, 0xFF7FFFFF), (0x00C00000, 0x80800000), (0x00800001, 0x80800000),
                 (0x7F7FFFFF, 0x73000000), (0x7F7FFFFF, 0x73800000), (0x3F800000, 0xB3400000), (0, 0)]
        operands = fixed + [add_operands(rng) for _ in range(COUNT)]
        for a, b in operands:
            out.write("%08x %08x %08x\n" % (a, b, model.fp32_add(a, b)))
    with open(os.path.join(outdir, "fp32_mul.hex"), "w") as out:
        fixed = [(0x3FFFFFFF, 0x3FC0), (0x3F800001, 0x3FC0), (0x7F7FFFFF, 0x4000), (0x00800000, 0x3F00),
                 (0x00FFFFFF, 0x3F00), (0x00FFFFFF, 0x3F01), (0x3F800000, 0x7F80), (0x3F800000, 0x0)]
        operands = fixed + [mul_operands(rng) for _ in range(COUNT)]
        for a, weight in operands:
            out.write("%08x %04x %08x\n" % (a, weight, model.fp32_mul(a, model.weight_fp32(weight)[0])))


if __name__ == "__main__":
    main()
