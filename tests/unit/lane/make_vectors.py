#!/usr/bin/env python3
"""Vectors for the CORDIC and lane unit benches, written from the reference model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from txbf_model import arith  # noqa: E402

WORD_MASK = (1 << arith.WORD_W) - 1
ANGLE_MASK = (1 << arith.ANGLE_W) - 1


def word_hex(value):
    return f"{value & WORD_MASK:05x}"


def angle_hex(value):
    return f"{value & ANGLE_MASK:04x}"


# CORDIC operations

def cordic_cases(rng, count):
    high = (1 << (arith.WORD_W - 1)) - 1
    low = -high - 1
    edges = [low, low + 1, -1, 0, 1, high - 1, high]
    angles = [0x0000, 0x3FFF, 0x4000, 0x4001, 0x7FFF, 0x8000, 0x8001, 0xBFFF, 0xC000, 0xC001, 0xFFFF]
    cases = []
    for vectoring in (True, False):
        for x in edges:
            for y in edges:
                cases.append((vectoring, x, y, rng.choice(angles)))
        for z in angles:
            cases.append((vectoring, high, low, z))
            cases.append((vectoring, low, low, z))
    while len(cases) < count:
        vectoring = rng.random() < 0.5
        scale = rng.choice([arith.WORD_W - 1, 16, 12, 6, 2])
        x = rng.randint(-(1 << scale), (1 << scale) - 1)
        y = rng.randint(-(1 << scale), (1 << scale) - 1)
        x = max(low, min(high, x))
        y = max(low, min(high, y))
        cases.append((vectoring, x, y, rng.randint(0, ANGLE_MASK)))
    return cases


def write_cordic(path, rng, count):
    lines = []
    for vectoring, x, y, z in cordic_cases(rng, count):
        rx, ry, rz = arith.cordic(vectoring, x, y, z)
        lines.append(" ".join([str(int(vectoring)), word_hex(x), word_hex(y), angle_hex(z),
                               word_hex(rx), word_hex(ry), angle_hex(rz)]))
    path.write_text("\n".join(lines) + "\n")
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cordic-count", type=int, default=20000)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    count = write_cordic(args.out / "cordic.vec", rng, args.cordic_count)
    print(f"wrote {count} CORDIC operations to {args.out / 'cordic.vec'}")


if __name__ == "__main__":
    main()
