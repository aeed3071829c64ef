"""Channels and calibration tables"""

import math

import numpy as np

from . import arith

FULL = 2047
REALISTIC_SIGMA = 256      # per I and Q, about 18 dB below full scale
UNITY = (1 << 14, 0)       # calibration coefficient 1.0


def quantize(matrix):
    """Complex 4x4 array to rows of (I, Q), rounded and clipped to 12 bits."""
    rows = []
    for a in range(4):
        row = []
        for k in range(4):
            value = matrix[a][k]
            row.append((int(np.clip(np.rint(value.real), -2048, FULL)), int(np.clip(np.rint(value.imag), -2048, FULL))))
        rows.append(row)
    return rows


def rayleigh(rng, sigma=REALISTIC_SIGMA):
    matrix = rng.normal(0.0, sigma, (4, 4)) + 1j * rng.normal(0.0, sigma, (4, 4))
    return quantize(matrix)


def full_scale(rng):
    """Rayleigh channel scaled so that its largest part is exactly full scale."""
    matrix = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
    peak = max(np.abs(matrix.real).max(), np.abs(matrix.imag).max())
    return quantize(matrix * (FULL / peak))


def equal(element=(FULL, FULL)):
    """Every element equal: eigenvalues 16 |h|^2, 0, 0, 0."""
    return [[element] * 4 for _ in range(4)]


def zero():
    return [[(0, 0)] * 4 for _ in range(4)]


def to_complex(rows):
    return np.array([[complex(i, q) for i, q in row] for row in rows])


def coefficient(amplitude, phase):
    i = int(round(amplitude * math.cos(phase) * (1 << 14)))
    q = int(round(amplitude * math.sin(phase) * (1 << 14)))
    return (arith.saturate(i, 16), arith.saturate(q, 16))


def random_phase_table(rng, low=0.8, high=1.2):
    """Every word with a random phase and an amplitude in [low, high)."""
    words = []
    for _ in range(114 * 4):
        words.append(arith.cal_word(coefficient(rng.uniform(low, high), rng.uniform(-math.pi, math.pi))))
    return words + [0] * (512 - len(words))


def rising_phase_table(step_degrees=7.0, offset_degrees=40.0):
    """Phase rising with the 40 MHz tone, at a different rate for each antenna."""
    words = []
    for tone in range(114):
        for antenna in range(4):
            phase = math.radians(offset_degrees * antenna + step_degrees * (antenna + 1) * tone)
            words.append(arith.cal_word(coefficient(1.0, phase)))
    return words + [0] * (512 - len(words))
