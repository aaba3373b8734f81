import functools
from dataclasses import dataclass, field

import numpy as np

from .pfb import POINTS, signed_bin
from .tables import FD_COS_NP, FD_SIN_NP, rnd, wrap

ACCUMULATOR_BITS = 40
LIMIT = 255
KK = signed_bin(np.arange(POINTS))


def requantize(X, shift):
    return np.clip(rnd(np.asarray(X, dtype=np.int64), shift), -LIMIT, LIMIT)


def frac_index(tau_f):
    """Fractional-delay table index of every natural bin k for tau_f (16 bits, broadcasts)."""
    ph = ((-KK * np.asarray(tau_f, dtype=np.int64)) >> 7) & 0xFFFF
    return ((ph + (1 << 7)) >> 8) & 0xFF


def frac_rotate(R_re, R_im, tau_f):
    """Turn the requantized remote spectrum, bins along the last axis in natural order."""
    i = frac_index(tau_f)
    cos = FD_COS_NP[i]
    sin = FD_SIN_NP[i]
    R_re = np.asarray(R_re, dtype=np.int64)
    R_im = np.asarray(R_im, dtype=np.int64)
    return rnd(R_re * cos - R_im * sin, 9), rnd(R_re * sin + R_im * cos, 9)


def products(L_re, L_im, R_re, R_im, Rr_re, Rr_im):
    """Cross and auto products of one spectrum; R is before rotation, Rr after."""
    cross_re = L_re * Rr_re + L_im * Rr_im
    cross_im = L_im * Rr_re - L_re * Rr_im
    auto_local = L_re * L_re + L_im * L_im
    auto_remote = R_re * R_re + R_im * R_im
    return np.stack([cross_re, cross_im, auto_local, auto_remote], axis=-1)


def excluded_bins(mask, channels=8):
    """(channels, 128) bool array of the set bits of a band's mask (None is clear)."""
    if mask is None:
        return np.zeros((channels, POINTS), dtype=bool)
    return _excluded(tuple(int(m) for m in mask[:channels]))


@functools.lru_cache(maxsize=64)
def _excluded(mask):
    bits = np.array([[(m >> k) & 1 for k in range(POINTS)] for m in mask], dtype=bool)
    bits.flags.writeable = False
    return bits


def period_of(second, period):
    return second - second % period


@dataclass
class Bank:
    """Accumulators of one band for one period: (8, 128, 4) words cross re, cross im,
    auto local, auto remote, natural bin order."""
    start_second: int
    words: np.ndarray = field(default_factory=lambda: np.zeros((8, POINTS, 4), dtype=np.int64))
    total: int = 0
    valid: int = 0

    def add(self, spectrum_products, channel_good, counted_good, excluded=None):
        self.total += 1
        if counted_good:
            self.valid += 1
        gate = np.asarray(channel_good, dtype=bool)[:, None]
        if excluded is not None:
            gate = gate & ~excluded
        self.words += np.where(gate[:, :, None], spectrum_products, 0)
        self.words[..., 0:2] = wrap(self.words[..., 0:2], ACCUMULATOR_BITS)
        self.words[..., 2:4] &= (1 << ACCUMULATOR_BITS) - 1


class Correlator:
    """Correlator of one band: requantization, rotation, products and the two banks."""

    def __init__(self, period, samples_per_second, local_shift, remote_shift):
        if not 1 <= period <= 16:
            raise ValueError("period must be 1 to 16 s")
        self.period = period
        self.samples_per_second = samples_per_second
        self.local_shift = local_shift
        self.remote_shift = remote_shift
        self.bank = None

    def second_of(self, frame):
        return (POINTS * frame) // self.samples_per_second

    def spectrum(self, frame, L_re, L_im, R_re, R_im, tau_f, local_good, remote_good, mask=None):
        """Add spectrum f, arrays (8, 128) natural order, goods (8,).

        mask is the band's part of the interference mask in force for this spectrum (8 ints, bit k
        of channel c excludes natural bin k), None when clear. Returns the finished bank when this
        spectrum opens a new period, else None.
        """
        start = period_of(self.second_of(frame), self.period)
        finished = None
        if self.bank is None or start != self.bank.start_second:
            finished = self.bank
            self.bank = Bank(start)
        Lq_re = requantize(L_re, self.local_shift)
        Lq_im = requantize(L_im, self.local_shift)
        Rq_re = requantize(R_re, self.remote_shift)
        Rq_im = requantize(R_im, self.remote_shift)
        Rr_re, Rr_im = frac_rotate(Rq_re, Rq_im, tau_f)
        good = np.asarray(local_good, dtype=bool) & np.asarray(remote_good, dtype=bool)
        self.bank.add(products(Lq_re, Lq_im, Rq_re, Rq_im, Rr_re, Rr_im), good, bool(good[0]),
                      None if mask is None else excluded_bins(mask))
        return finished

    def opens(self, frame):
        """True when spectrum frame opens a bank."""
        return self.bank is None or period_of(self.second_of(frame), self.period) != self.bank.start_second

    def flush(self):
        finished, self.bank = self.bank, None
        return finished


def correlate(L_re, L_im, R_re, R_im, tau_f, local_good, remote_good, local_shift, remote_shift, mask=None):
    """Sum of a run of spectra (F, 8, 128) with goods (F, 8) and tau_f (F,), ignoring periods.

    mask, when given, is one interference mask of the band (one int per channel) for every spectrum.
    Returns the (8, 128, 4) words and the count of valid spectra.
    """
    Lq_re = requantize(L_re, local_shift)
    Lq_im = requantize(L_im, local_shift)
    Rq_re = requantize(R_re, remote_shift)
    Rq_im = requantize(R_im, remote_shift)
    Rr_re, Rr_im = frac_rotate(Rq_re, Rq_im, np.asarray(tau_f, dtype=np.int64)[:, None, None])
    good = np.asarray(local_good, dtype=bool) & np.asarray(remote_good, dtype=bool)
    each = products(Lq_re, Lq_im, Rq_re, Rq_im, Rr_re, Rr_im)
    gate = good[..., None]
    if mask is not None:
        gate = gate & ~excluded_bins(mask, good.shape[-1])
    total = np.where(gate[..., None], each, 0).sum(axis=0)
    return total, int(good[:, 0].sum())
