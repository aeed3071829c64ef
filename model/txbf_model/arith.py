"""Bit-exact arithmetic of the datapath: calibration, Gram, CORDIC, Jacobi, output."""

import math

SAMPLE_W = 12
WORD_W = 18
ANGLE_W = 16
OUT_W = 10
GUARD = 2
ITERATIONS = 14
ONE = 1 << 16                      # 1.0 in a lane word
ANGLE_MOD = 1 << ANGLE_W
HALF_TURN = 1 << (ANGLE_W - 1)     # pi

# Arctangent table, binary angle with pi = 2**15
ATAN = [round(math.atan(2.0 ** -i) / math.pi * HALF_TURN) for i in range(ITERATIONS)]

# Pivot order of one cyclic sweep
PIVOTS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
SWEEPS = 4


def wrap(value, bits):
    """Two's complement wrap to a signed field."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def angle(value):
    """Binary angle as a signed 16-bit number."""
    return wrap(value, ANGLE_W)


# Calibration

def tone_40(tone, bw40, upper):
    """Calibration table entry (40 MHz tone) for a tone of the slot's bandwidth."""
    if bw40:
        return tone
    if upper:
        return min(tone + (59 if tone < 28 else 60), 113)
    return max(tone - (2 if tone < 28 else 1), 0)


def calibrate(h, c):
    """One element: h and c as (I, Q); c has 14 fraction bits."""
    hi, hq = h
    ci, cq = c
    re = hi * ci - hq * cq
    im = hi * cq + hq * ci
    return (saturate((re + (1 << 13)) >> 14, SAMPLE_W), saturate((im + (1 << 13)) >> 14, SAMPLE_W))


def cal_word(c):
    """Calibration word: I in [31:16], Q in [15:0]."""
    return ((c[0] & 0xFFFF) << 16) | (c[1] & 0xFFFF)


def cal_coefficient(word):
    return (wrap(word >> 16, 16), wrap(word, 16))


# Gram with trace scaling

def gram(h):
    """h[a][k] complex as (I, Q), rows are AP antennas. Returns the 16 packed lane words."""
    diag = []
    for i in range(4):
        diag.append(sum(h[i][k][0] ** 2 + h[i][k][1] ** 2 for k in range(4)))
    off = []
    for i, j in [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]:
        re = sum(h[i][k][0] * h[j][k][0] + h[i][k][1] * h[j][k][1] for k in range(4))
        im = sum(h[i][k][0] * h[j][k][1] - h[i][k][1] * h[j][k][0] for k in range(4))
        off += [re, im]
    trace = sum(diag)
    shift = trace.bit_length() - 16 if trace else 0
    words = []
    for value in diag + off:
        if shift > 0:
            words.append((value + (1 << (shift - 1))) >> shift)
        else:
            words.append(value << -shift)
    return words


# CORDIC

def inverse_gain(value):
    """1/K for 14 iterations, as shifts: 2^-1 + 2^-3 - 2^-6 - 2^-9 - 2^-13."""
    return (value >> 1) + (value >> 3) - (value >> 6) - (value >> 9) - (value >> 13)


def cordic(vectoring, x, y, z):
    """One pass of the shared CORDIC. x, y: 18-bit words; z: 16-bit binary angle.
    Vectoring drives y to zero and adds the vector's angle to z; rotation turns (x, y) by z.
    Both return (x, y, z) with the gain removed."""
    x <<= GUARD
    y <<= GUARD
    z &= ANGLE_MOD - 1
    if vectoring:
        if x < 0:
            x, y = -x, -y
            z = (z + HALF_TURN) % ANGLE_MOD
    elif (z >> 15) != ((z >> 14) & 1):
        x, y = -x, -y
        z = (z + HALF_TURN) % ANGLE_MOD
    for i in range(ITERATIONS):
        up = (y < 0) if vectoring else (angle(z) >= 0)
        if up:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        z %= ANGLE_MOD
    x = inverse_gain(x)
    y = inverse_gain(y)
    return (saturate((x + 2) >> GUARD, WORD_W), saturate((y + 2) >> GUARD, WORD_W), angle(z))


def vector(x, y):
    """Magnitude and angle of (x, y)."""
    m, _, z = cordic(True, x, y, 0)
    return m, z


def rotate(x, y, z):
    rx, ry, _ = cordic(False, x, y, z)
    return rx, ry


# Jacobi

def unpack_gram(words):
    diag = list(words[0:4])
    upper = {}
    for n, (i, j) in enumerate([(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]):
        upper[(i, j)] = [words[4 + 2 * n], words[5 + 2 * n]]
    return diag, upper


def row_form(upper, i, j):
    """G[i][j] from the stored upper triangle."""
    if i < j:
        return tuple(upper[(i, j)])
    re, im = upper[(j, i)]
    return (re, -im)


def store_row_form(upper, i, j, value):
    if i < j:
        upper[(i, j)] = [value[0], value[1]]
    else:
        upper[(j, i)] = [value[0], -value[1]]


def jacobi_rotation(diag, upper, v, p, q):
    """One complex Jacobi rotation on pivot (p, q), in place."""
    b = upper[(p, q)]
    r, phi = vector(b[0], b[1])
    m, two_theta = vector(diag[p] - diag[q], 2 * r)
    theta = two_theta >> 1
    minus_theta = angle(-theta)
    minus_phi = angle(-phi)
    total = diag[p] + diag[q]
    diag[p] = (total + m) >> 1
    diag[q] = (total - m) >> 1
    upper[(p, q)] = [0, 0]
    for j in range(4):
        if j in (p, q):
            continue
        x = row_form(upper, p, j)
        y = row_form(upper, q, j)
        y = rotate(y[0], y[1], phi)
        xr, yr = rotate(x[0], y[0], minus_theta)
        xi, yi = rotate(x[1], y[1], minus_theta)
        store_row_form(upper, p, j, (xr, xi))
        store_row_form(upper, q, j, (yr, yi))
    for row in range(4):
        vq = rotate(v[row][q][0], v[row][q][1], minus_phi)
        pr, qr = rotate(v[row][p][0], vq[0], minus_theta)
        pi_, qi = rotate(v[row][p][1], vq[1], minus_theta)
        v[row][p] = (pr, pi_)
        v[row][q] = (qr, qi)


def jacobi(words):
    """Four sweeps on one tone. Returns (eigenvalues, V) with V[r][c] as (re, im)."""
    diag, upper = unpack_gram(words)
    v = [[(ONE if r == c else 0, 0) for c in range(4)] for r in range(4)]
    for _ in range(SWEEPS):
        for p, q in PIVOTS:
            jacobi_rotation(diag, upper, v, p, q)
    return diag, v


def pack_result(eig, v):
    words = list(eig)
    for c in range(4):
        for r in range(4):
            words += [v[r][c][0], v[r][c][1]]
    return words


# Output stage

def round_out(value):
    return saturate((value + (1 << 6)) >> 7, OUT_W)


def steering(eig, v):
    """Four output beats of one tone: columns by descending eigenvalue, last element real."""
    order = sorted(range(4), key=lambda c: -eig[c])
    beats = []
    for c in order:
        mag, psi = vector(v[3][c][0], v[3][c][1])
        minus_psi = angle(-psi)
        elements = [rotate(v[k][c][0], v[k][c][1], minus_psi) for k in range(3)] + [(mag, 0)]
        word = 0
        for k, (re, im) in enumerate(elements):
            word |= (((round_out(re) & 0x3FF) << 10) | (round_out(im) & 0x3FF)) << (20 * k)
        beats.append(word)
    return beats
