#!/usr/bin/env python3
"""Resolve vectors computed with exact fractions, for checking the SystemVerilog model.

Writes one line per pixel for $readmemh: format (4 bits), samples-8 flag
(4 bits), eight 64-bit samples with sample 7 leftmost and unused samples 0,
and the expected 64-bit pixel.
"""

import argparse
import random
from fractions import Fraction

import numpy as np

NAN = 0x7E00
SPECIAL = [
    0x0000, 0x8000, 0x0001, 0x8001, 0x03FF, 0x0400, 0x83FF, 0x3C00, 0xBC00,
    0x3C01, 0x1400, 0x4CE2, 0x7BFF, 0xFBFF, 0x7BFE, 0x7C00, 0xFC00, 0x7C01,
    0x7E00, 0xFFFF, 0x0002, 0x0003, 0x6800, 0x0C00,
]


def fp16_value(bits):
    exponent = (bits >> 10) & 0x1F
    mantissa = bits & 0x3FF
    sign = -1 if bits & 0x8000 else 1
    if exponent == 0:
        return sign * Fraction(mantissa, 1 << 24)
    return sign * Fraction(1024 + mantissa, 1 << 10) * Fraction(2) ** (exponent - 15)


def round_to_11_bits(value):
    if value == 0:
        return value
    sign = -1 if value < 0 else 1
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    ulp = Fraction(2) ** (exponent - 10)
    steps = magnitude / ulp
    floor = steps.numerator // steps.denominator
    rest = steps - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2 == 1):
        floor += 1
    return sign * floor * ulp


def resolve_fp16(samples):
    kinds = []
    for bits in samples:
        exponent = (bits >> 10) & 0x1F
        if exponent == 0x1F:
            kinds.append("nan" if bits & 0x3FF else ("-inf" if bits & 0x8000 else "+inf"))
        else:
            kinds.append("finite")
    if "nan" in kinds or ("+inf" in kinds and "-inf" in kinds):
        return NAN
    if "+inf" in kinds:
        return 0x7C00
    if "-inf" in kinds:
        return 0xFC00

    level = [fp16_value(bits) for bits in samples]
    while len(level) > 1:
        level = [round_to_11_bits(level[i] + level[i + 1]) for i in range(0, len(level), 2)]
    total = level[0]
    if total == 0:
        return 0x8000 if all(bits == 0x8000 for bits in samples) else 0x0000

    # The average has at most 11 significant bits, so float64 holds it
    # exactly and numpy rounds it once to binary16.
    average = float(total / len(samples))
    half = np.array([average], dtype=np.float64).astype(np.float16)
    return int(half.view(np.uint16)[0])


def resolve(fmt, samples):
    count = len(samples)
    if fmt == 0:
        return sum((sum((s >> (8 * c)) & 0xFF for s in samples) // count) << (8 * c) for c in range(4))
    if fmt == 1:
        fields = [(0, 10), (10, 10), (20, 10), (30, 2)]
        return sum((sum((s >> lsb) & ((1 << w) - 1) for s in samples) // count) << lsb for lsb, w in fields)
    result = 0
    for c in range(4):
        result |= resolve_fp16([(s >> (16 * c)) & 0xFFFF for s in samples]) << (16 * c)
    return result


def random_half(rng):
    pick = rng.random()
    if pick < 0.35:
        return rng.choice(SPECIAL)
    if pick < 0.55:
        return rng.randrange(0, 0x10000)
    if pick < 0.75:
        # tame range, no infinity or NaN
        return rng.randrange(0, 0x10000) & 0xBFFF
    # a narrow exponent band, so that sums round and carry
    exponent = rng.choice([0, 1, 14, 15, 16, 29, 30])
    return (rng.randrange(2) << 15) | (exponent << 10) | rng.randrange(0, 1024)


def pack_channels(halves):
    return sum(halves[c] << (16 * c) for c in range(4))


def vectors(rng, number):
    hand = [
        (2, [0x4CE2] * 4),
        (2, [0x3C00, 0x3C00, 0x3C00, 0x1000]),
        (2, [0x7BFF] * 8),
        (2, [0x8000] * 4),
        (2, [0x8000, 0x0000, 0x8000, 0x8000]),
        (2, [0x7C00, 0x3C00, 0xFC00, 0x3C00]),
        (2, [0x0001, 0x0000, 0x0000, 0x0000]),
        (2, [0x8001, 0x0000, 0x0000, 0x0000]),
        (2, [0x0001, 0x0001, 0x0000, 0x0000]),
        (2, [0x0003, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000]),
    ]
    for fmt, halves in hand:
        samples = [pack_channels([h] * 4) for h in halves]
        yield fmt, samples
    for _ in range(number):
        fmt = rng.choice([0, 1, 2, 2, 2])
        count = rng.choice([4, 8])
        if fmt == 2:
            samples = []
            shared = [random_half(rng) for _ in range(4)]
            for _ in range(count):
                halves = [shared[c] if rng.random() < 0.3 else random_half(rng) for c in range(4)]
                samples.append(pack_channels(halves))
        else:
            samples = [rng.randrange(0, 1 << 32) for _ in range(count)]
        yield fmt, samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    with open(args.output, "w") as out:
        for fmt, samples in vectors(rng, args.count):
            padded = samples + [0] * (8 - len(samples))
            line = f"{fmt:x}{1 if len(samples) == 8 else 0:x}"
            line += "".join(f"{s:016x}" for s in reversed(padded))
            line += f"{resolve(fmt, samples):016x}"
            out.write(line + "\n")


if __name__ == "__main__":
    main()
