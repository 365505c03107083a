# ============================================================================
# spec_reference.py   independent references for the model tests
# ============================================================================

import math


def half_up(x):
    return math.floor(x + 0.5)


def rnd(a, s):
    return a if s == 0 else (a + (1 << (s - 1))) >> s


def sat(a, w):
    return max(-(1 << (w - 1)), min((1 << (w - 1)) - 1, a))


# ----------------------------------------------------------------------------
# tables
# ----------------------------------------------------------------------------

def bessel_i0(x):
    term = 1.0
    total = 1.0
    k = 0
    while term > 1e-17 * total:
        k += 1
        term *= (x / (2.0 * k)) ** 2
        total += term
    return total


def prototype():
    def sinc(x):
        return 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)

    g = []
    for n in range(512):
        ratio = 2.0 * n / 511.0 - 1.0
        window = bessel_i0(8.0 * math.sqrt(max(0.0, 1.0 - ratio * ratio))) / bessel_i0(8.0)
        g.append(sinc(2.0 * (n - 255.5) / 64.0) * window)
    peak = max(g)
    return [half_up(131071.0 * v / peak) for v in g]


def rotation_table(count, turns_per_step):
    return [(half_up(131071.0 * math.cos(2 * math.pi * e * turns_per_step)),
             half_up(-131071.0 * math.sin(2 * math.pi * e * turns_per_step))) for e in range(count)]


H = prototype()
T = rotation_table(32, 1.0 / 128.0)
W = rotation_table(16, 1.0 / 32.0)


# ----------------------------------------------------------------------------
# filterbank, integer, one frame at a time
# ----------------------------------------------------------------------------

def cmul_round(a, b, shift):
    return (sat(rnd(a[0] * b[0] - a[1] * b[1], shift), 18), sat(rnd(a[0] * b[1] + a[1] * b[0], shift), 18))


def butterfly(a, b, e):
    top = (sat(rnd(a[0] + b[0], 1), 18), sat(rnd(a[1] + b[1], 1), 18))
    diff = (a[0] - b[0], a[1] - b[1])
    if e == 0:
        return top, (sat(rnd(diff[0], 1), 18), sat(rnd(diff[1], 1), 18))
    if e == 8:
        half = (sat(rnd(diff[0], 1), 18), sat(rnd(diff[1], 1), 18))
        return top, (sat(half[1], 18), sat(-half[0], 18))
    return top, cmul_round(diff, W[e], 18)


def bitrev5(i):
    return int(format(i, "05b")[::-1], 2)


def fft32(z):
    z = list(z)
    for t in range(5):
        d = 16 >> t
        for i in range(32):
            if i % (2 * d) < d:
                e = (i % d) * (1 << t)
                z[i], z[i + d] = butterfly(z[i], z[i + d], e)
    out = [None] * 32
    for i in range(32):
        out[bitrev5(i)] = z[i]
    return out


def filterbank_frame(x, m):
    """c_k(m), k = 0..31, as (I, Q) integer pairs; x is a list indexed from sample 0."""
    def sample(n):
        return x[n] if 0 <= n < len(x) else 0

    u = []
    for r in range(64):
        acc = sum((-1) ** p * H[64 * p + r] * sample(32 * m + 31 - 64 * p - r) for p in range(8))
        u.append(sat(rnd(acc, 14), 18))
    z = [cmul_round((u[s], -u[s + 32]), T[s], 17) for s in range(32)]
    big_z = fft32(z)
    out = []
    for k in range(32):
        if k % 2 == 0:
            y = (big_z[k // 2][0], sat(-big_z[k // 2][1], 18))
        else:
            y = big_z[31 - (k - 1) // 2]
        out.append(correct(y, k, m))
    return out


def correct(y, k, m):
    """(-1)**(k m) (-j)**m y as one rotation, each negation saturating."""
    turn = (m + 2 * (k * m % 2)) % 4
    i, q = y
    return [(i, q), (q, sat(-i, 18)), (sat(-i, 18), sat(-q, 18)), (sat(-q, 18), i)][turn]


# ----------------------------------------------------------------------------
# Farrow
# ----------------------------------------------------------------------------

def lagrange_weights(delay):
    """Weights of x(m), x(m-1), x(m-2), x(m-3) interpolating x(m - delay)."""
    weights = []
    for j in range(4):
        value = 1.0
        for i in range(4):
            if i != j:
                value *= (delay - i) / (j - i)
        weights.append(value)
    return weights


def farrow(s0, s1, s2, s3, f):
    q3 = sat(rnd(-s0 + 3 * s1 - 3 * s2 + s3, 3), 18)
    q2 = sat(rnd(3 * s0 - 6 * s1 + 3 * s2, 3), 18)
    q1 = sat(rnd(-2 * s0 - 3 * s1 + 6 * s2 - s3, 3), 18)
    q0 = sat(rnd(6 * s1, 3), 18)
    h2 = sat(rnd(q3 * f, 16) + q2, 18)
    h1 = sat(rnd(h2 * f, 16) + q1, 18)
    h0 = sat(rnd(h1 * f, 16) + q0, 18)
    return sat(rnd(h0 * 87381, 16), 18)


# ----------------------------------------------------------------------------
# CRC-32, bit-serial
# ----------------------------------------------------------------------------

def crc32_bits(bits):
    register = 0xFFFFFFFF
    for bit in bits:
        top = (register >> 31) & 1
        register = (register << 1) & 0xFFFFFFFF
        if top ^ bit:
            register ^= 0x04C11DB7
    return register ^ 0xFFFFFFFF


def crc32_of_words(words):
    return crc32_bits([(int(word) >> (31 - b)) & 1 for word in words for b in range(32)])


def crc32_of_bytes(data):
    return crc32_bits([(byte >> (7 - b)) & 1 for byte in data for b in range(8)])
