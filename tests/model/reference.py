import functools
import math

import numpy as np


def rnd(a, s):
    if s == 0:
        return a
    return (a + (1 << (s - 1))) >> s


def sat(a, w):
    top = (1 << (w - 1)) - 1
    return max(-top - 1, min(top, a))


def wrap(a, w):
    a &= (1 << w) - 1
    return a - (1 << w) if a >> (w - 1) else a


def round_table(value):
    return math.floor(value + 0.5)


@functools.cache
def sin_table():
    return [round_table(32767 * math.sin(2 * math.pi * a / 1024)) for a in range(1024)]


@functools.cache
def cos_table():
    sine = sin_table()
    return [sine[(a + 256) % 1024] for a in range(1024)]


@functools.cache
def rot_tables():
    cos = [round_table(127 * math.cos(2 * math.pi * i / 32)) for i in range(32)]
    sin = [round_table(127 * math.sin(2 * math.pi * i / 32)) for i in range(32)]
    return cos, sin


@functools.cache
def fringe_tables():
    cos = [round_table(127 * math.cos(2 * math.pi * i / 64)) for i in range(64)]
    sin = [round_table(127 * math.sin(2 * math.pi * i / 64)) for i in range(64)]
    return cos, sin


@functools.cache
def fd_tables():
    cos = [round_table(511 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
    sin = [round_table(511 * math.sin(2 * math.pi * i / 256)) for i in range(256)]
    return cos, sin


def round_half_away(value):
    return int(value + 0.5) if value >= 0 else -int(0.5 - value)


def bessel_i0(x):
    return math.fsum((x / 2) ** (2 * k) / math.factorial(k) ** 2 for k in range(60))


PFB_TAPS = 8
PFB_LENGTH = 1024


def pfb_exact(i, width=124.8, beta=3.0, length=PFB_LENGTH):
    centre = (length - 1) / 2
    window = bessel_i0(beta * math.sqrt(1 - ((i - centre) / centre) ** 2)) / bessel_i0(beta)
    x = (i - centre) / width
    sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
    return 65536 * window * sinc


@functools.cache
def pfb_coefficients(width=124.8, beta=3.0):
    return [round_half_away(pfb_exact(i, width, beta)) for i in range(PFB_LENGTH)]


def hann_four_tap_coefficients():
    out = []
    for i in range(512):
        x = (i - 255.5) / 128
        window = 0.5 - 0.5 * math.cos(2 * math.pi * (i + 0.5) / 512)
        out.append(round_half_away(65536 * window * math.sin(math.pi * x) / (math.pi * x)))
    return out


def summed_spectra_efficiency(h, taps, points=128):
    # all-bin sum of cross products over spectra against a plain sum of sample products,
    # white inputs: branch p contributes c0[p] of signal and sum over L of cL[p]^2 of noise
    branches = np.asarray(h, dtype=float).reshape(taps, points)
    signal = branches.__pow__(2).sum()
    noise = 0.0
    for lag in range(-(taps - 1), taps):
        shift = abs(lag)
        noise += (np.sum(branches[:taps - shift] * branches[shift:], axis=0) ** 2).sum()
    return signal / math.sqrt(points * noise)


def prototype_response(h, bins, points=128):
    h = np.asarray(h, dtype=float)
    n = np.arange(h.size)
    bins = np.atleast_1d(np.asarray(bins, dtype=float))
    phase = np.exp(-2j * np.pi * np.outer(bins, n) / points)
    return np.abs(phase @ h) / abs(h.sum())


def rejection_db(h, bins):
    return -20 * np.log10(prototype_response(h, bins))


def least_rejection_beyond(h, start=1.5, points=128):
    coarse = np.arange(start, points / 2 + 1e-9, 1 / 64)
    response = prototype_response(h, coarse)
    best = response.max()
    for centre in coarse[np.argsort(response)[-6:]]:
        fine = np.clip(np.arange(centre - 1 / 64, centre + 1 / 64, 1 / 8192), start, points / 2)
        best = max(best, prototype_response(h, fine).max())
    return -20 * math.log10(best)


def prototype_figures(h, taps):
    return summed_spectra_efficiency(h, taps), float(rejection_db(h, 1.0)[0]), least_rejection_beyond(h)


def twiddle(n, e):
    return (round_table(65536 * math.cos(2 * math.pi * e / n)),
            round_table(-65536 * math.sin(2 * math.pi * e / n)))


@functools.cache
def cic_taps():
    taps = [1]
    for _ in range(5):
        grown = [0] * (len(taps) + 9)
        for i, value in enumerate(taps):
            for j in range(10):
                grown[i + j] += value
        taps = grown
    return taps


DROOP = (-287, 1102, -3306, 9004, -3306, 1102, -287)

CODE_VALUE = {0: -3, 1: -1, 2: 1, 3: 3}


def code_of(y, threshold):
    if y >= threshold:
        return 3
    if y >= 0:
        return 2
    if y > -threshold:
        return 1
    return 0


def rotate(i_value, q_value, index):
    cos, sin = rot_tables()
    return (i_value * cos[index] + q_value * sin[index],
            q_value * cos[index] - i_value * sin[index])


def rotation_index(theta):
    return ((theta + (1 << 26)) >> 27) % 32


def bit_reverse(value, width):
    return int(format(value, f'0{width}b')[::-1], 2)


def fringe_index(theta, j):
    return ((theta + bit_reverse(j, 7) * (1 << 19) + (1 << 18)) >> 26) % 64


def fringe_rotate(i_value, q_value, index):
    cos, sin = fringe_tables()
    return (i_value * cos[index] + q_value * sin[index],
            q_value * cos[index] - i_value * sin[index])


def crc32_ethernet(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def ones_complement_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def bf(a, b):
    return ((rnd(a[0] + b[0], 1), rnd(a[1] + b[1], 1)),
            (rnd(a[0] - b[0], 1), rnd(a[1] - b[1], 1)))


def mj(a):
    return (sat(a[1], 18), sat(-a[0], 18))


def tw(a, n, e):
    wr, wi = twiddle(n, e)
    return (sat(rnd(a[0] * wr - a[1] * wi, 16), 18),
            sat(rnd(a[0] * wi + a[1] * wr, 16), 18))


def fft(x):
    n = len(x)
    if n == 2:
        first, second = bf(x[0], x[1])
        return [first, second]
    half, q = n // 2, n // 4

    u = [None] * n
    for i in range(half):
        u[i], u[i + half] = bf(x[i], x[i + half])

    v = [None] * n
    for k1 in (0, 1):
        for i in range(q):
            a = u[k1 * half + i]
            b = u[k1 * half + q + i]
            if k1 == 1:
                b = mj(b)
            v[k1 * half + i], v[k1 * half + q + i] = bf(a, b)

    for k1 in (0, 1):
        for k2 in (0, 1):
            for n3 in range(q):
                e = n3 * (k1 + 2 * k2)
                g = k1 * half + k2 * q + n3
                if e > 0:
                    v[g] = tw(v[g], n, e)

    out = [None] * n
    for k1 in (0, 1):
        for k2 in (0, 1):
            start = k1 * half + k2 * q
            sub = fft(v[start:start + q])
            for k3 in range(q):
                out[k1 + 2 * k2 + 4 * k3] = sub[k3]
    return out


def signed_bin(k):
    return k if k < 64 else k - 128


def fd_rotate(r_re, r_im, tau_f, kk):
    cos, sin = fd_tables()
    ph = ((-kk * tau_f) >> 7) % (1 << 16)
    i = ((ph + (1 << 7)) >> 8) % 256
    return (rnd(r_re * cos[i] - r_im * sin[i], 9),
            rnd(r_re * sin[i] + r_im * cos[i], 9))


def as_int_list(values):
    return [int(v) for v in np.asarray(values).ravel()]
