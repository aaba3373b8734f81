import math

import numpy as np


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def _rounded(values):
    return tuple(round_half_away(v) for v in values)


def tie_distance(values):
    """Smallest distance of any value from a rounding tie (x.5)."""
    return min(abs(abs(v - math.floor(v)) - 0.5) for v in values)


# fixed-point helpers, for Python ints and numpy integer arrays alike

def rnd(a, s):
    if s == 0:
        return a
    return (a + (1 << (s - 1))) >> s


def sat(a, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    if isinstance(a, np.ndarray):
        return np.clip(a, low, high)
    return max(low, min(high, a))


def wrap(a, w):
    half = 1 << (w - 1)
    return ((a + half) & ((1 << w) - 1)) - half


# NCO sine, 1024 entries, 16-bit
_SIN_EXACT = [32767 * math.sin(2 * math.pi * a / 1024) for a in range(1024)]
SIN_TABLE = _rounded(_SIN_EXACT)
COS_TABLE = tuple(SIN_TABLE[(a + 256) % 1024] for a in range(1024))

# phase-cal rotation, 32 steps, 8-bit
_ROT_COS_EXACT = [127 * math.cos(2 * math.pi * i / 32) for i in range(32)]
_ROT_SIN_EXACT = [127 * math.sin(2 * math.pi * i / 32) for i in range(32)]
ROT_COS = _rounded(_ROT_COS_EXACT)
ROT_SIN = _rounded(_ROT_SIN_EXACT)

# fringe rotation, 64 steps, 8-bit
FRINGE_STEPS = 64
_FR_COS_EXACT = [127 * math.cos(2 * math.pi * i / FRINGE_STEPS) for i in range(FRINGE_STEPS)]
_FR_SIN_EXACT = [127 * math.sin(2 * math.pi * i / FRINGE_STEPS) for i in range(FRINGE_STEPS)]
FR_COS = _rounded(_FR_COS_EXACT)
FR_SIN = _rounded(_FR_SIN_EXACT)

# fractional-delay rotation, 256 steps, 10-bit
_FD_COS_EXACT = [511 * math.cos(2 * math.pi * i / 256) for i in range(256)]
_FD_SIN_EXACT = [511 * math.sin(2 * math.pi * i / 256) for i in range(256)]
FD_COS = _rounded(_FD_COS_EXACT)
FD_SIN = _rounded(_FD_SIN_EXACT)

DROOP_TAPS = (-287, 1102, -3306, 9004, -3306, 1102, -287)
DROOP_BAND = 0.375
DROOP_FIT_POINTS = 401


def cic_response(f, order):
    """CIC response normalized to 1 at DC, f in channel-rate units."""
    f = np.asarray(f, dtype=float)
    with np.errstate(invalid="ignore", divide="ignore"):
        h = np.where(f == 0, 1.0, np.sin(np.pi * f) / (10 * np.sin(np.pi * f / 10)))
    return h ** order


def droop_fit(order, points=DROOP_FIT_POINTS):
    """Symmetric 7-tap least-squares fit to the inverse CIC response over the droop band, scale 2^12."""
    f = np.linspace(0, DROOP_BAND, points)
    basis = np.stack([np.ones_like(f)] + [2 * np.cos(2 * np.pi * j * f) for j in (1, 2, 3)], axis=1)
    centre, *_ = np.linalg.lstsq(basis, 1 / cic_response(f, order), rcond=None)
    half = [round_half_away(4096 * c) for c in centre[::-1]]
    return tuple(half + half[-2::-1])


def droop_taps(order):
    """The committed taps for the fifth-order CIC, the fitted ones for another order."""
    return DROOP_TAPS if order == 5 else droop_fit(order)


def _cic_taps():
    taps = np.ones(1, dtype=np.int64)
    for _ in range(5):
        taps = np.convolve(taps, np.ones(10, dtype=np.int64))
    return tuple(int(t) for t in taps)


CIC_TAPS = _cic_taps()


# filter-bank prototype, 1,024 taps, 18-bit
def _sinc(x):
    return 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)


def bessel_i0(x):
    total = term = 1.0
    k = 0
    while term > 1e-17 * total:
        k += 1
        term *= (x / (2 * k)) ** 2
        total += term
    return total


PFB_TAPS = 8
PFB_LENGTH = 128 * PFB_TAPS
PFB_KAISER_BETA = 3.0
PFB_SINC_WIDTH = 124.8


def _kaiser(i):
    ratio = (2 * i - (PFB_LENGTH - 1)) / (PFB_LENGTH - 1)
    return bessel_i0(PFB_KAISER_BETA * math.sqrt(1 - ratio * ratio)) / bessel_i0(PFB_KAISER_BETA)


_PFB_EXACT = [65536 * _kaiser(i) * _sinc((i - (PFB_LENGTH - 1) / 2) / PFB_SINC_WIDTH)
              for i in range(PFB_LENGTH)]
PFB_COEFFS = _rounded(_PFB_EXACT)


def _twiddle_exact(n, e):
    return 65536 * math.cos(2 * math.pi * e / n), -65536 * math.sin(2 * math.pi * e / n)


def twiddle(n, e):
    wr, wi = _twiddle_exact(n, e)
    return round_half_away(wr), round_half_away(wi)


TWIDDLE_SIZES = (128, 32, 8)


def twiddle_count(n):
    return 3 * (n // 4 - 1) + 1


def exact_values():
    """Unrounded table values, for the tie check of the generator."""
    values = _SIN_EXACT + _ROT_COS_EXACT + _ROT_SIN_EXACT + _FR_COS_EXACT + _FR_SIN_EXACT
    values += _FD_COS_EXACT + _FD_SIN_EXACT + _PFB_EXACT
    for n in TWIDDLE_SIZES:
        for e in range(twiddle_count(n)):
            values.extend(_twiddle_exact(n, e))
    return values


SIN_NP = np.array(SIN_TABLE, dtype=np.int64)
COS_NP = np.array(COS_TABLE, dtype=np.int64)
ROT_COS_NP = np.array(ROT_COS, dtype=np.int64)
ROT_SIN_NP = np.array(ROT_SIN, dtype=np.int64)
FR_COS_NP = np.array(FR_COS, dtype=np.int64)
FR_SIN_NP = np.array(FR_SIN, dtype=np.int64)
FD_COS_NP = np.array(FD_COS, dtype=np.int64)
FD_SIN_NP = np.array(FD_SIN, dtype=np.int64)
DROOP_NP = np.array(DROOP_TAPS, dtype=np.int64)
CIC_NP = np.array(CIC_TAPS, dtype=np.int64)
PFB_NP = np.array(PFB_COEFFS, dtype=np.int64)


def fringe_table(steps=FRINGE_STEPS):
    """Cosine and sine tables of the feeder's fringe rotation."""
    if steps != FRINGE_STEPS:
        raise ValueError(f"the fringe table has {FRINGE_STEPS} steps, not {steps}")
    return FR_COS_NP, FR_SIN_NP
