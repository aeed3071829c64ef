#!/usr/bin/env python3
"""Output stage test vectors"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from txbf_model import arith  # noqa: E402

WORD_MASK = (1 << arith.WORD_W) - 1
WORD_MAX = (1 << (arith.WORD_W - 1)) - 1


def pack_words(words, width):
    packed = 0
    for n, value in enumerate(words):
        packed |= (value & ((1 << width) - 1)) << (width * n)
    return packed


def channel(rng, sigma):
    def sample():
        return max(-2048, min(2047, round(rng.gauss(0, sigma))))
    return [[(sample(), sample()) for _ in range(4)] for _ in range(4)]


def decomposed(rng):
    """Eigenvalues and V of a real channel, through the model's Gram and Jacobi."""
    h = channel(rng, rng.choice([2, 40, 300, 900]))
    if rng.random() < 0.05:
        value = (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
        h = [[value] * 4 for _ in range(4)]
    return arith.jacobi(arith.gram(h))


def corners(rng):
    """Zero, equal-element and full-scale channels."""
    yield [[(0, 0)] * 4 for _ in range(4)]
    yield [[(-2048, -2048)] * 4 for _ in range(4)]
    yield [[(2047, -2048)] * 4 for _ in range(4)]
    for _ in range(3):
        yield [[(rng.choice([-2048, 2047]), rng.choice([-2048, 2047])) for _ in range(4)] for _ in range(4)]


def synthetic(rng):
    """Words that no channel gives: ties, negative eigenvalues, full-scale and zero V entries."""
    pool = [rng.randrange(-WORD_MAX - 1, WORD_MAX + 1) for _ in range(2)] + [0, 65536]
    eig = [rng.choice(pool) for _ in range(4)]
    v = [[(0, 0)] * 4 for _ in range(4)]
    for r in range(4):
        for c in range(4):
            kind = rng.random()
            if kind < 0.1:
                v[r][c] = (0, 0)
            elif kind < 0.3:
                v[r][c] = (rng.choice([-WORD_MAX - 1, WORD_MAX]), rng.choice([-WORD_MAX - 1, WORD_MAX, 0]))
            elif kind < 0.6:
                v[r][c] = (rng.randrange(-WORD_MAX - 1, WORD_MAX + 1), rng.randrange(-WORD_MAX - 1, WORD_MAX + 1))
            else:
                v[r][c] = (rng.randrange(-70000, 70001), rng.randrange(-70000, 70001))
    return eig, v


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    kinds = {"channel": 0, "synthetic": 0}
    fixed = [arith.jacobi(arith.gram(h)) for h in corners(rng)]
    for n in range(args.count):
        if n < len(fixed):
            eig, v = fixed[n]
            kinds["channel"] += 1
        elif n % 3 == 2:
            eig, v = synthetic(rng)
            kinds["synthetic"] += 1
        else:
            eig, v = decomposed(rng)
            kinds["channel"] += 1
        result = pack_words(arith.pack_result(eig, v), arith.WORD_W)
        beats = arith.steering(eig, v)
        lines.append(f"{result:0162x} " + " ".join(f"{beat:020x}" for beat in beats) + "\n")
        if (n + 1) % 200 == 0:
            print(f"output_vectors: {n + 1} tones")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(lines))
    print(f"output_vectors: wrote {len(lines)} tones to {args.output} "
          f"({kinds['channel']} from channels, {kinds['synthetic']} synthetic)")


if __name__ == "__main__":
    main()
