#!/usr/bin/env python3
"""Accuracy of the steering arithmetic"""

import argparse
import multiprocessing
import os
import sys

import numpy as np

from txbf_model import arith, channels, vectors as vec

COMMAND = "python3 model/accuracy.py"
SEED = 20261220
GAP = 0.01            # eigenvalue gap, as a share of the trace, above which a column is compared
ORDER_TOLERANCE = 1e-3
LAST = 0.1            # least |element 3| of the reference vector for the steady vector error


# Range monitors wrapped around the arithmetic

class Monitor:
    def __init__(self):
        self.enabled = True
        self.clamps = {}
        self.cordic_input = 0
        self.cordic_peak = 0
        self.lane_peak = 0
        self.calls = 0

    def merge(self, other):
        for bits, count in other.clamps.items():
            self.clamps[bits] = self.clamps.get(bits, 0) + count
        self.cordic_input = max(self.cordic_input, other.cordic_input)
        self.cordic_peak = max(self.cordic_peak, other.cordic_peak)
        self.lane_peak = max(self.lane_peak, other.lane_peak)
        self.calls += other.calls


MONITOR = Monitor()
_saturate = arith.saturate
_cordic = arith.cordic
_rotation = arith.jacobi_rotation


def saturate(value, bits):
    result = _saturate(value, bits)
    if MONITOR.enabled and result != value:
        MONITOR.clamps[bits] = MONITOR.clamps.get(bits, 0) + 1
    return result


def cordic(vectoring, x, y, z):
    """Runs the model's CORDIC and, beside it, the same iterations to find their peak."""
    result = _cordic(vectoring, x, y, z)
    if not MONITOR.enabled:
        return result
    MONITOR.calls += 1
    MONITOR.cordic_input = max(MONITOR.cordic_input, abs(x), abs(y))
    x <<= arith.GUARD
    y <<= arith.GUARD
    z &= arith.ANGLE_MOD - 1
    if vectoring and x < 0 or not vectoring and (z >> 15) != ((z >> 14) & 1):
        x, y, z = -x, -y, (z + arith.HALF_TURN) % arith.ANGLE_MOD
    peak = max(abs(x), abs(y))
    for i in range(arith.ITERATIONS):
        up = (y < 0) if vectoring else (arith.angle(z) >= 0)
        if up:
            x, y, z = x - (y >> i), y + (x >> i), z - arith.ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + arith.ATAN[i]
        z %= arith.ANGLE_MOD
        peak = max(peak, abs(x), abs(y))
    MONITOR.cordic_peak = max(MONITOR.cordic_peak, peak)
    return result


def jacobi_rotation(diag, upper, v, p, q):
    _rotation(diag, upper, v, p, q)
    values = list(diag) + [part for entry in upper.values() for part in entry]
    values += [part for row in v for entry in row for part in entry]
    MONITOR.lane_peak = max(MONITOR.lane_peak, max(abs(value) for value in values))


arith.saturate = saturate
arith.cordic = cordic
arith.jacobi_rotation = jacobi_rotation


# One tone

def columns(eig, v):
    """Output columns before rounding, in output order, as the output stage forms them."""
    order = sorted(range(4), key=lambda c: -eig[c])
    result = []
    for c in order:
        mag, psi = arith.vector(v[3][c][0], v[3][c][1])
        minus_psi = arith.angle(-psi)
        result.append([arith.rotate(v[k][c][0], v[k][c][1], minus_psi) for k in range(3)] + [(mag, 0)])
    return order, result


def pack(column):
    word = 0
    for k, (re, im) in enumerate(column):
        word |= (((arith.round_out(re) & 0x3FF) << 10) | (arith.round_out(im) & 0x3FF)) << (20 * k)
    return word


def measure(rows):
    """Model against a double-precision eigendecomposition for one tone."""
    words = arith.gram(rows)
    eig, v = arith.jacobi(words)
    order, unrounded = columns(eig, v)
    beats = [pack(column) for column in unrounded]
    MONITOR.enabled = False
    if beats != arith.steering(eig, v):
        raise RuntimeError("unrounded columns do not round to the model's beats")
    MONITOR.enabled = True

    h = channels.to_complex(rows)
    gram = np.conj(h) @ h.T
    trace = float(np.real(np.trace(gram)))
    values, vectors = np.linalg.eigh(gram)
    values = values[::-1]
    vectors = vectors[:, ::-1]
    scaled_trace = sum(words[0:4])

    result = {"trace": trace, "columns": []}
    for k in range(4):
        reference = vectors[:, k]
        reference = reference * np.conj(reference[3]) / abs(reference[3]) if abs(reference[3]) > 0 else reference
        gaps = [abs(values[k] - values[j]) for j in range(4) if j != k]
        column = {"gap": min(gaps) / trace if trace else 0.0, "last": float(abs(vectors[3, k]))}
        for name, x in (("unrounded", np.array([complex(re, im) for re, im in unrounded[k]]) / arith.ONE),
                        ("rounded", np.array([complex(i, q) for i, q in vec.unpack_beat(beats[k])]) / 512.0)):
            norm = np.linalg.norm(x)
            overlap = abs(np.vdot(reference, x)) / norm if norm else 0.0
            unit = x / norm if norm else x
            rayleigh = float(np.real(np.vdot(unit, gram @ unit)))
            column[name] = {
                "sine": float(np.sqrt(max(0.0, 1.0 - overlap ** 2))),
                "vector": float(np.linalg.norm(x - reference)),
                "norm": float(abs(norm - 1.0)),
                "residual": float(np.linalg.norm(gram @ unit - rayleigh * unit) / trace) if trace else 0.0,
                "rayleigh": rayleigh / trace if trace else 0.0,
            }
        column["eigenvalue"] = abs(eig[order[k]] / scaled_trace - values[k] / trace) if trace else 0.0
        column["reference"] = values[k] / trace if trace else 0.0
        result["columns"].append(column)
    return result


def run_set(job):
    name, seed, count = job
    rng = np.random.default_rng(seed)
    MONITOR.__init__()
    results = []
    for index in range(count):
        if name == "realistic":
            rows = channels.rayleigh(rng)
        elif name == "full":
            rows = channels.full_scale(rng)
        else:
            phase = 2 * np.pi * index / count
            element = complex(2895 * np.cos(phase), 2895 * np.sin(phase))
            rows = channels.quantize(np.full((4, 4), element))
            rows = [[rows[0][0]] * 4 for _ in range(4)]
        results.append(measure(rows))
    return name, results, MONITOR


# Figures

def percentiles(values):
    values = np.array(values) if values else np.zeros(1)
    return np.median(values), np.percentile(values, 99), values.max()


def describe(name, results):
    lines = []
    count = len(results)
    lines.append(f"{name}: {count} tones")
    for stage in ("unrounded", "rounded"):
        principal = [r["columns"][0][stage]["sine"] for r in results]
        vector = [r["columns"][0][stage]["vector"] for r in results]
        median, high, worst = percentiles(principal)
        lines.append(f"  principal vector, {stage:9s}: sine error median {median:.2e}, 99% {high:.2e}, max {worst:.2e}")
        median, high, worst = percentiles(vector)
        lines.append(f"  {'':29s} vector error median {median:.2e}, 99% {high:.2e}, max {worst:.2e}")
        steady = [r["columns"][0][stage]["vector"] for r in results if r["columns"][0]["last"] >= LAST]
        median, high, worst = percentiles(steady)
        lines.append(f"  {'':29s} vector error with |element 3| >= {LAST} ({len(steady)}): "
                     f"median {median:.2e}, 99% {high:.2e}, max {worst:.2e}")
        separated = [c[stage]["sine"] for r in results for c in r["columns"] if c["gap"] > GAP]
        if separated:
            median, high, worst = percentiles(separated)
            lines.append(f"  all columns with a gap over {GAP:.0%} of the trace ({len(separated)}), {stage}: "
                         f"sine error median {median:.2e}, 99% {high:.2e}, max {worst:.2e}")
        residual = max(c[stage]["residual"] for r in results for c in r["columns"])
        norm = max(c[stage]["norm"] for r in results for c in r["columns"])
        lines.append(f"  every column, {stage}: residual |Gx - rx| / trace max {residual:.2e}, "
                     f"length error max {norm:.2e}")
    eigenvalue = max(c["eigenvalue"] for r in results for c in r["columns"])
    lines.append(f"  eigenvalue error / trace max {eigenvalue:.2e}")
    inversions = 0
    any_inversion = 0
    for r in results:
        rayleigh = [c["unrounded"]["rayleigh"] for c in r["columns"]]
        steps = [rayleigh[k] - rayleigh[k + 1] for k in range(3)]
        any_inversion += any(step < 0 for step in steps)
        inversions += any(step < -ORDER_TOLERANCE for step in steps)
    lines.append(f"  order errors: {inversions} tones with columns out of order by more than "
                 f"{ORDER_TOLERANCE:.0e} of the trace, {any_inversion} by any amount")
    return lines


def summary(collected, monitor):
    random = collected["realistic"] + collected["full"]
    everything = random + collected["equal"]
    principal = [r["columns"][0]["rounded"]["sine"] for r in random]
    separated = [c["rounded"]["sine"] for r in random for c in r["columns"] if c["gap"] > GAP]
    eigenvalue = max(c["eigenvalue"] for r in everything for c in r["columns"])
    inversions = sum(any(r["columns"][k]["unrounded"]["rayleigh"] - r["columns"][k + 1]["unrounded"]["rayleigh"]
                         < -ORDER_TOLERANCE for k in range(3)) for r in everything)
    clamps = sum(monitor.clamps.values())
    flat = max(r["columns"][0]["rounded"]["vector"] for r in collected["equal"])
    equal = "exactly" if flat < 1e-6 else f"within a vector error of {flat:.1e}"
    return [
        f"Summary: after 10-bit rounding the principal column is within a sine error of "
        f"{np.percentile(principal, 99):.1e} (99%) and {max(principal):.1e} (max) of double precision over "
        f"{len(random)} Rayleigh tones, every column with an eigenvalue gap over {GAP:.0%} of the trace within "
        f"{max(separated):.1e}, and every eigenvalue within {eigenvalue:.1e} of the trace. {inversions} tones "
        f"have columns out of order by more than {ORDER_TOLERANCE:.0e} of the trace. The equal-element channel "
        f"gives the flat principal column {equal}. {clamps} saturations occurred, the largest lane word was "
        f"{monitor.lane_peak} of {(1 << 17) - 1}, and the CORDIC needed {monitor.cordic_peak.bit_length() + 1} "
        f"bits inside."]


def describe_ranges(monitor):
    clamps = ", ".join(f"{bits}-bit {count}" for bits, count in sorted(monitor.clamps.items())) or "none"
    return [
        f"ranges over all sets ({monitor.calls} CORDIC passes):",
        f"  largest lane word after a rotation {monitor.lane_peak} (18-bit limit {(1 << 17) - 1})",
        f"  largest CORDIC input {monitor.cordic_input}, largest internal value {monitor.cordic_peak} "
        f"({monitor.cordic_peak.bit_length() + 1} bits with sign, guard bits included)",
        f"  saturations: {clamps}",
    ]


def main():
    parser = argparse.ArgumentParser(description="Compare the model's steering with a double-precision eigendecomposition.")
    parser.add_argument("--tones", type=int, default=2000, help="random tones in each Rayleigh set")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "accuracy.txt"))
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    parts = 8
    jobs = []
    for index in range(parts):
        share = arguments.tones // parts + (index < arguments.tones % parts)
        jobs.append(("realistic", [SEED, 1, index], share))
        jobs.append(("full", [SEED, 2, index], share))
    jobs.append(("equal", [SEED, 3], 64))

    collected = {"realistic": [], "full": [], "equal": []}
    monitor = Monitor()
    with multiprocessing.Pool(arguments.jobs) as pool:
        for done, (name, results, part_monitor) in enumerate(pool.imap(run_set, jobs), 1):
            collected[name] += results
            monitor.merge(part_monitor)
            print(f"  {done}/{len(jobs)} parts, {name}", flush=True)

    lines = [f"# Generated by {COMMAND}; do not edit",
             f"Random Rayleigh 4x4 channels, seed {SEED}. Realistic scale: I and Q of every element normal "
             f"with sigma {channels.REALISTIC_SIGMA}. Full scale: each channel scaled so that its largest I or Q "
             "is 2047. Equal: all 16 elements equal at magnitude 2895 (I and Q up to full scale) in 64 phases, "
             "eigenvalues 16 |h|^2, 0, 0, 0. Reference: numpy.linalg.eigh of conj(H) H^T in double precision, "
             "columns in descending eigenvalue order with element 3 made real and non-negative. The sine error "
             "is that of the angle between a model column and the reference eigenvector; the vector error is the "
             "distance between them after that normalization, in units of the unit vector (10-bit LSB = 2.0e-3). "
             "That normalization turns the whole vector by the phase of element 3, so the vector error grows "
             "where element 3 is small. The order check takes the Rayleigh quotient of each model column "
             "against the reference Gram matrix. In the equal set the three null columns have no defined order.",
             ""]
    lines += summary(collected, monitor) + [""]
    for name in ("realistic", "full", "equal"):
        lines += describe(name, collected[name]) + [""]
    lines += describe_ranges(monitor)
    text = "\n".join(lines) + "\n"
    print(text)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"written to {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
