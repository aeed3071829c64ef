#!/usr/bin/env python3
"""Gram unit test vectors"""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from txbf_model import arith  # noqa: E402

LIMIT = 1 << (arith.SAMPLE_W - 1)


def clip(value):
    return max(-LIMIT, min(LIMIT - 1, value))


def uniform_tone(rng, bits):
    half = max(1, round(2 ** rng.uniform(bits - 1, bits)) // 2)
    return [[(clip(rng.randrange(-half, half + 1)), clip(rng.randrange(-half, half + 1))) for _ in range(4)]
            for _ in range(4)]


def sparse_tone(rng):
    h = constant_tone((0, 0))
    half = 1 << rng.randrange(arith.SAMPLE_W)
    for _ in range(rng.randrange(1, 4)):
        h[rng.randrange(4)][rng.randrange(4)] = (clip(rng.randrange(-half, half + 1)),
                                                 clip(rng.randrange(-half, half + 1)))
    return h


def rayleigh_tone(rng, sigma):
    return [[(clip(round(rng.gauss(0, sigma))), clip(round(rng.gauss(0, sigma)))) for _ in range(4)]
            for _ in range(4)]


def turn(value, quarter):
    i, q = value
    return [(i, q), (-q, i), (-i, -q), (q, -i)][quarter]


def pair_tone(rng, row, column, quarter):
    # Give the second row the first turned by a quarter, which puts the pair's entry at half the trace
    h = constant_tone((0, 0))
    half = (1 << rng.randrange(1, arith.SAMPLE_W)) - 1
    for k in range(4):
        h[row][k] = (rng.randrange(-half, half + 1), rng.randrange(-half, half + 1))
        h[column][k] = turn(h[row][k], quarter)
    return h


def squares(target, slots):
    """Integers of at most 2047 whose squares sum to target; the largest are taken first, the last three by search."""
    parts = []
    rest = target
    while len(parts) < slots - 3 and rest > 0:
        value = min(math.isqrt(rest), LIMIT - 1)
        parts.append(value)
        rest -= value * value
    while True:
        for first in range(min(math.isqrt(rest), LIMIT - 1), -1, -1):
            for second in range(min(math.isqrt(rest - first * first), first), -1, -1):
                third = math.isqrt(rest - first * first - second * second)
                if first * first + second * second + third * third == rest:
                    return parts + [first, second, third]
        # Take one less from the last greedy part when the rest is not a sum of three squares
        value = parts.pop()
        rest += value * value - (value - 1) * (value - 1)
        parts.append(value - 1)


def edge_tone(total, row, column, quarter):
    # Give the row exactly total in squares, which puts the pair's entry at the rounding edge of the scale
    h = constant_tone((0, 0))
    parts = squares(total, 8) + [0] * 8
    for k in range(4):
        h[row][k] = (parts[2 * k], parts[2 * k + 1])
        h[column][k] = turn(h[row][k], quarter)
    return h


def constant_tone(value):
    return [[value for _ in range(4)] for _ in range(4)]


def pack_channel(h):
    word = 0
    for a in range(4):
        for k in range(4):
            i, q = h[a][k]
            element = ((i & 0xFFF) << 12) | (q & 0xFFF)
            word |= element << (96 * a + 24 * k)
    return word


def pack_gram(words):
    packed = 0
    for n, value in enumerate(words):
        packed |= (value & ((1 << arith.WORD_W) - 1)) << (arith.WORD_W * n)
    return packed


def tones(rng, count):
    # Fixed corners first
    yield "zero", constant_tone((0, 0))
    for value in [(-2048, -2048), (2047, 2047), (-2048, 2047), (1, 0), (0, -1), (-1, -1), (5, -3)]:
        yield "equal", constant_tone(value)
    single = constant_tone((0, 0))
    single[2][1] = (1, 0)
    yield "single", single
    single = constant_tone((0, 0))
    single[3][3] = (-2048, 0)
    yield "single", single
    yield "full", [[(-2048 if (a + k) % 2 else 2047, -2048) for k in range(4)] for a in range(4)]
    for _ in range(16):
        yield "full", [[(rng.choice([-2048, 2047]), rng.choice([-2048, 2047])) for _ in range(4)]
                       for _ in range(4)]

    # One row alone at the rounding edge, so its diagonal entry rounds up to 2^16
    for bits in [16, 17, 20]:
        h = constant_tone((0, 0))
        parts = squares((1 << bits) - 1, 8) + [0] * 8
        h[bits % 4] = [(parts[2 * k], parts[2 * k + 1]) for k in range(4)]
        yield "single", h

    # Pairs at the bound of half the trace, in every quarter turn
    pairs = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
    for row, column in pairs:
        for quarter in range(4):
            full = [(2047, 2047), (2047, -2047), (-2047, 2047), (-2047, -2047)]
            h = constant_tone((0, 0))
            for k in range(4):
                h[row][k] = full[k]
                h[column][k] = turn(full[k], quarter)
            yield "pair", h
            for _ in range(4):
                yield "pair", pair_tone(rng, row, column, quarter)
            for bits in [15, 16, 17, 21, 24]:
                yield "pair", edge_tone((1 << bits) - 1, row, column, quarter)

    # Every input scale, then Rayleigh channels
    for n in range(count):
        if n % 4 == 1:
            yield "sparse", sparse_tone(rng)
        elif n % 2:
            yield "uniform", uniform_tone(rng, 1 + n % arith.SAMPLE_W)
        else:
            yield "rayleigh", rayleigh_tone(rng, rng.choice([0.7, 3, 20, 150, 700, 1200]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    kinds = {}
    lines = []
    for kind, h in tones(rng, args.count):
        words = arith.gram(h)
        lines.append(f"{pack_channel(h):096x} {pack_gram(words):072x}\n")
        kinds[kind] = kinds.get(kind, 0) + 1

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(lines))
    summary = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
    print(f"gram_vectors: wrote {len(lines)} tones to {args.output} ({summary})")


if __name__ == "__main__":
    main()
