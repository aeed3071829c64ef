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


# Write CORDIC operations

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

    # Turn full-scale vectors onto the y axis, so that y saturates both ways
    for x in (low, high):
        for y in (low, high):
            for z in (0x2000, 0x6000, 0xA000, 0xE000):
                cases.append((False, x, y, z))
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


# Write lane tones

def checked_cordic(vectoring, x, y, z):
    """The model's CORDIC, refusing operands that an 18-bit port cannot carry."""
    for value in (x, y):
        if not -(1 << (arith.WORD_W - 1)) <= value < (1 << (arith.WORD_W - 1)):
            raise ValueError(f"CORDIC operand {value} outside {arith.WORD_W} bits")
    return MODEL_CORDIC(vectoring, x, y, z)


MODEL_CORDIC = arith.cordic
arith.cordic = checked_cordic


def solve(words):
    """arith.jacobi() with every stored word held to the lane word."""
    diag, upper = arith.unpack_gram(words)
    v = [[(arith.ONE if r == c else 0, 0) for c in range(4)] for r in range(4)]
    for _ in range(arith.SWEEPS):
        for p, q in arith.PIVOTS:
            arith.jacobi_rotation(diag, upper, v, p, q)
            stored = diag + [part for pair in upper.values() for part in pair]
            stored += [part for row in v for element in row for part in element]
            if any(arith.wrap(value, arith.WORD_W) != value for value in stored):
                raise ValueError("a stored word leaves the lane word")
    result = arith.pack_result(diag, v)
    if result != arith.pack_result(*arith.jacobi(words)):
        raise ValueError("checked run differs from arith.jacobi")
    return result


def sample(value):
    high = (1 << (arith.SAMPLE_W - 1)) - 1
    return max(-high - 1, min(high, int(round(value))))


def rayleigh(rng, sigma):
    return [[(sample(rng.gauss(0, sigma)), sample(rng.gauss(0, sigma))) for _ in range(4)] for _ in range(4)]


def full_scale(rng):
    high = (1 << (arith.SAMPLE_W - 1)) - 1
    return [[(rng.choice([-high - 1, high]), rng.choice([-high - 1, high])) for _ in range(4)] for _ in range(4)]


def equal_elements(element):
    return [[element for _ in range(4)] for _ in range(4)]


SEND_FREE = 0
SEND_ALONE = 1
SEND_AFTER_RESET = 2


def lane_tones(rng):
    """(label, gap, take delay, send, channel) for each tone, in the order the bench sends them.

    gap: least cycles after the previous tone; take delay: cycles from res_valid to res_take;
    send: SEND_ALONE waits until every earlier result was taken, SEND_AFTER_RESET resets the
    lane gap cycles after the previous tone and sends in the first cycle after the release.
    """
    zero = [[(0, 0)] * 4 for _ in range(4)]
    tones = []
    tones.append(("zero tone alone", 0, 0, SEND_ALONE, zero))
    tones.append(("equal elements alone", 0, 0, SEND_ALONE, equal_elements((2047, 0))))
    tones.append(("equal elements, full scale", 4, 0, SEND_ALONE, equal_elements((-2048, -2048))))
    tones.append(("equal elements, small", 4, 0, SEND_FREE, equal_elements((3, -5))))
    for n in range(4):
        tones.append(("full scale", 4, 0, SEND_FREE, full_scale(rng)))
    for sigma in (700.0, 300.0, 40.0, 4.0, 1.0):
        for n in range(3):
            tones.append((f"Rayleigh sigma {sigma:g}", 4, 0, SEND_FREE, rayleigh(rng, sigma)))

    # Hold the result buffer full, so that a finished stream waits
    tones.append(("held result", 4, 700, SEND_ALONE, rayleigh(rng, 500.0)))
    tones.append(("after held result", 4, 300, SEND_FREE, rayleigh(rng, 500.0)))
    tones.append(("after held result", 4, 0, SEND_FREE, rayleigh(rng, 500.0)))
    tones.append(("odd tone alone", 0, 0, SEND_ALONE, rayleigh(rng, 200.0)))

    # Reset with both streams and the load buffer busy, then with a result held
    for n in range(3):
        tones.append(("before reset", 4, 0, SEND_ALONE if n == 0 else SEND_FREE, rayleigh(rng, 600.0)))
    tones.append(("first after reset", 500, 0, SEND_AFTER_RESET, rayleigh(rng, 600.0)))
    tones.append(("held at reset", 4, 5000, SEND_ALONE, rayleigh(rng, 600.0)))
    tones.append(("first after reset", 900, 0, SEND_AFTER_RESET, rayleigh(rng, 600.0)))

    # Sustain a run for the tone interval
    for n in range(12):
        tones.append(("sustained", 4, 0, SEND_FREE, rayleigh(rng, rng.choice([900.0, 400.0, 60.0]))))
    return tones


def write_lane(path, rng):
    lines = []
    for number, (label, gap, delay, send, channel) in enumerate(lane_tones(rng)):
        words = arith.gram(channel)
        result = solve(words)
        lines.append(" ".join([f"{number % 114:d}", str(gap), str(delay), str(send)]
                              + [word_hex(w) for w in words] + [word_hex(w) for w in result]))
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
    count = write_lane(args.out / "lane.vec", rng)
    print(f"wrote {count} tones to {args.out / 'lane.vec'}")


if __name__ == "__main__":
    main()
