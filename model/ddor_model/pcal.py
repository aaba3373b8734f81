import math
from dataclasses import dataclass

import numpy as np

from .frontend import code_value
from .tables import ROT_COS_NP, ROT_SIN_NP

BINS = 8
LOCAL_SLOTS = 4
REMOTE_ENTRIES = 2


def rotation_index(rot_word, k):
    k = np.asarray(k, dtype=np.int64).astype(np.uint64)
    theta = (np.uint64(rot_word) * k) & np.uint64(0xFFFFFFFF)
    return (((theta + np.uint64(1 << 26)) >> np.uint64(27)) & np.uint64(31)).astype(np.int64)


def rotate(value_re, value_im, index):
    """Turn (I, Q) by minus the table angle of index, as in the extractor and the feeder."""
    cos = ROT_COS_NP[index]
    sin = ROT_SIN_NP[index]
    return value_re * cos + value_im * sin, value_im * cos - value_re * sin


def pcal_bins(code_re, code_im, rot_word, k0, params, valid=None):
    """Phase-cal bins of every second that the samples touch.

    code_re, code_im: 2-bit codes, (K,) or (K, C), channel samples k0 .. k0 + K - 1.
    rot_word: scalar or (C,). valid: (K,) flags, invalid samples add nothing.
    Returns (seconds, bins, complete): seconds as indices from the start PPS,
    bins (S, C, 8, 2) int64 with re and im, and whether each second was seen whole.
    """
    code_re = np.asarray(code_re, dtype=np.int64)
    code_im = np.asarray(code_im, dtype=np.int64)
    single = code_re.ndim == 1
    if single:
        code_re = code_re[:, None]
        code_im = code_im[:, None]
    count, channels = code_re.shape
    rot = np.broadcast_to(np.asarray(rot_word, dtype=np.int64), (channels,))
    if valid is None:
        valid = np.ones(count, dtype=bool)
    weight = np.asarray(valid, dtype=np.int64)

    per_second = params.SAMPLES_PER_SECOND
    k = np.arange(k0, k0 + count, dtype=np.int64)
    first = k0 // per_second
    seconds = np.arange(first, (k0 + count - 1) // per_second + 1) if count else np.zeros(0, dtype=np.int64)
    slot = (k // per_second - first) * BINS + (k % BINS)
    bins = np.zeros((len(seconds), channels, BINS, 2), dtype=np.int64)

    for c in range(channels):
        re, im = rotate(code_value(code_re[:, c]), code_value(code_im[:, c]), rotation_index(int(rot[c]), k))
        # bincount sums in float64, exact because every partial sum is far below 2^53
        for part, value in enumerate((re, im)):
            total = np.bincount(slot, weights=value * weight, minlength=len(seconds) * BINS)
            bins[:, c, :, part] = np.rint(total).astype(np.int64).reshape(len(seconds), BINS)

    start_whole = k0 % per_second == 0
    end_whole = (k0 + count) % per_second == 0
    complete = np.ones(len(seconds), dtype=bool)
    if len(seconds):
        complete[0] &= start_whole
        complete[-1] &= end_whole
    if single:
        bins = bins[:, 0]
    return seconds, bins, complete


def tone_phasors(bins):
    """8-point DFT of the bins: tone m at m MHz modulo 8 MHz of the rotated channel."""
    z = np.asarray(bins)[..., 0] + 1j * np.asarray(bins)[..., 1]
    return np.fft.fft(z, axis=-1)


@dataclass
class HeldRecord:
    second: int
    bins: np.ndarray
    invalid: bool
    begin: int
    end: float


def held_records(arrivals, slots):
    """Each record with the cycles [begin, end) in which a store of `slots` entries keeps it.

    arrivals: (cycle, second, bins, invalid) or (cycle, second, bins, invalid, written), where
    cycle is the first cycle in which the store holds the whole record and written the cycle in
    which its writing began (cycle when not given). A record takes the entry of its second modulo
    slots and stays there until the next record for that entry begins to be written.
    """
    ordered = sorted(arrivals, key=lambda item: item[0])
    held = []
    for n, (cycle, second, bins, invalid, *rest) in enumerate(ordered):
        end = next((later[4] if len(later) > 4 else later[0] for later in ordered[n + 1:]
                    if later[1] % slots == second % slots), math.inf)
        held.append(HeldRecord(int(second), np.asarray(bins), bool(invalid), cycle, end))
    return held
