#!/usr/bin/env python3
"""Gram unit test vectors"""

import argparse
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
