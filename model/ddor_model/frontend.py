import math
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

from .params import Params
from .tables import CIC_NP, COS_NP, DROOP_NP, SIN_NP, rnd, sat

PHASE_MODULUS = 1 << 32
CIC_LENGTH = 46
DROOP_LENGTH = 7

# channel sample k depends on x[10k - 96] .. x[10k + 9]
VALID_SPAN_BEFORE = 96
VALID_SPAN_AFTER = 9


@dataclass(frozen=True)
class ChannelConfig:
    freq_word: int
    phase_word: int = 0
    rot_word: int = 0
    thresh_init: int = 1000


def freq_word(freq_hz):
    """NCO word for a channel centred at freq_hz of the IF."""
    return round(Fraction(freq_hz) / Params.ADC_RATE_HZ * PHASE_MODULUS) % PHASE_MODULUS


def channel_freq_hz(word):
    return Fraction(word * Params.ADC_RATE_HZ, PHASE_MODULUS)


def rot_word(channel_freq_word, comb_offset_hz=0):
    """Phase-cal rotation word: frequency of the comb tones inside the channel, modulo 1 MHz.

    comb_offset_hz is the IF frequency of the comb tones modulo 1 MHz.
    """
    spacing = Params.COMB_SPACING_HZ
    offset = (Fraction(comb_offset_hz) - channel_freq_hz(channel_freq_word)) % spacing
    return round(offset / Params.CHANNEL_RATE_HZ * PHASE_MODULUS) % PHASE_MODULUS


def channel_config(freq_hz, comb_offset_hz=0, phase_word=0, thresh_init=1000):
    word = freq_word(freq_hz)
    return ChannelConfig(word, phase_word, rot_word(word, comb_offset_hz), thresh_init)


# per-unit functions

def nco_phase(freq_word, phase_word, count, n0=0):
    n = np.arange(n0, n0 + count, dtype=np.uint64)
    # uint64 products wrap modulo 2^64, which keeps the low 32 bits exact
    return (np.uint64(phase_word) + np.uint64(freq_word) * n) & np.uint64(PHASE_MODULUS - 1)


def nco_mix(x, freq_word, phase_word, n0=0):
    x = np.asarray(x, dtype=np.int64)
    index = (nco_phase(freq_word, phase_word, len(x), n0) >> np.uint64(22)).astype(np.int64)
    m_re = sat(rnd(x * COS_NP[index], 13), 14)
    m_im = sat(rnd(-x * SIN_NP[index], 13), 14)
    return m_re, m_im


def cic(m, history=None):
    """Decimated CIC output for k = 0.. of a cycle stream that starts at a multiple of 10.

    history holds the 45 samples before m (zeros at start).
    """
    m = np.asarray(m, dtype=np.int64)
    if len(m) % 10:
        raise ValueError("cic input must be a whole number of channel samples")
    if history is None:
        history = np.zeros(CIC_LENGTH - 1, dtype=np.int64)
    padded = np.concatenate([history, m])
    count = len(m) // 10
    c = np.zeros(count, dtype=np.int64)
    for j in range(CIC_LENGTH):
        start = CIC_LENGTH - 1 + 9 - j
        c += CIC_NP[j] * padded[start:start + 10 * count:10]
    return c


def cic_to_droop(c):
    return rnd(c, 15)


def droop(d, history=None, taps=DROOP_NP):
    d = np.asarray(d, dtype=np.int64)
    if history is None:
        history = np.zeros(DROOP_LENGTH - 1, dtype=np.int64)
    padded = np.concatenate([history, d])
    total = np.zeros(len(d), dtype=np.int64)
    for j in range(DROOP_LENGTH):
        total += int(taps[j]) * padded[DROOP_LENGTH - 1 - j:DROOP_LENGTH - 1 - j + len(d)]
    return sat(rnd(total, 12), 16)


# share of components at the outer levels that the threshold loop holds
OUTER_FRACTION = 0.32


def quantizer_efficiency(outer_fraction=OUTER_FRACTION):
    """Small-signal SNR factor of the 2-bit quantizer (levels 1 and 3) on a Gaussian input."""
    low, high = 0.0, 8.0
    for _ in range(100):
        middle = (low + high) / 2
        low, high = (middle, high) if math.erfc(middle / math.sqrt(2)) > outer_fraction else (low, middle)
    slope = 2 * (1 + 2 * math.exp(-low * low / 2)) / math.sqrt(2 * math.pi)
    return slope ** 2 / (1 - outer_fraction + 9 * outer_fraction)


def quantize_codes(y, threshold):
    """2-bit codes 0..3 (values -3, -1, +1, +3) of y against threshold."""
    y = np.asarray(y, dtype=np.int64)
    t = np.asarray(threshold, dtype=np.int64)
    return np.where(y >= t, 3, np.where(y >= 0, 2, np.where(y > -t, 1, 0))).astype(np.int64)


def code_value(code):
    return 2 * np.asarray(code, dtype=np.int64) - 3


def next_threshold(threshold, outer_count, target, block_invalid):
    t = np.asarray(threshold, dtype=np.int64)
    up = np.minimum(t + (t >> 5) + 1, 65535)
    down = np.maximum(t - (t >> 5) - 1, 1)
    new = np.where(outer_count > target, up, np.where(outer_count < target, down, t))
    return np.where(block_invalid, t, new)


def quantize(y_re, y_im, thresh_init, block, invalid_mask=None, target=None):
    """Quantizer and threshold loop from the first sample of a block.

    y_re, y_im are (K,) or (K, C). Returns codes and the threshold used in each block
    touched, shape (ceil(K / block),) or (ceil(K / block), C).
    """
    y_re = np.asarray(y_re, dtype=np.int64)
    y_im = np.asarray(y_im, dtype=np.int64)
    if invalid_mask is None:
        invalid_mask = np.zeros(len(y_re), dtype=bool)
    if target is None:
        target = (64 * block + 50) // 100
    state = _ThresholdState(np.broadcast_to(np.asarray(thresh_init, dtype=np.int64), y_re.shape[1:]).copy(),
                            block, target)
    code_re, code_im, thresholds = state.run(y_re, y_im, np.asarray(invalid_mask, dtype=bool))
    return code_re, code_im, thresholds


class _ThresholdState:
    def __init__(self, threshold, block, target):
        self.threshold = threshold
        self.block = block
        self.target = target
        self.position = 0
        self.outer = np.zeros_like(threshold)
        self.invalid = False

    def run(self, y_re, y_im, invalid):
        code_re = np.empty_like(y_re)
        code_im = np.empty_like(y_im)
        used = []
        start = 0
        while start < len(y_re):
            stop = min(len(y_re), start + self.block - self.position)
            if self.position == 0 or not used:
                used.append(self.threshold.copy())
            part = slice(start, stop)
            code_re[part] = quantize_codes(y_re[part], self.threshold)
            code_im[part] = quantize_codes(y_im[part], self.threshold)
            outer = (code_re[part] % 3 == 0).astype(np.int64) + (code_im[part] % 3 == 0)
            self.outer = self.outer + outer.sum(axis=0)
            self.invalid = self.invalid or bool(invalid[part].any())
            self.position += stop - start
            if self.position == self.block:
                self.threshold = next_threshold(self.threshold, self.outer, self.target, self.invalid)
                self.outer = np.zeros_like(self.outer)
                self.invalid = False
                self.position = 0
            start = stop
        return code_re, code_im, np.array(used, dtype=np.int64)


def channel_word(code_re, code_im):
    """Channel words of eight channels; codes are (K, 8) arrays of 0..3."""
    code_re = np.asarray(code_re, dtype=np.int64)
    code_im = np.asarray(code_im, dtype=np.int64)
    word = np.zeros(code_re.shape[0], dtype=np.int64)
    for c in range(code_re.shape[1]):
        word |= (code_re[:, c] << (4 * c)) | (code_im[:, c] << (4 * c + 2))
    return word


def split_word(word, channels=8):
    word = np.asarray(word, dtype=np.int64)
    code_re = np.stack([(word >> (4 * c)) & 3 for c in range(channels)], axis=1)
    code_im = np.stack([(word >> (4 * c + 2)) & 3 for c in range(channels)], axis=1)
    return code_re, code_im


def sample_valid(band_valid, last_invalid_before=None):
    """Validity of each channel sample from the per-cycle band valid flag.

    last_invalid_before is the last invalid cycle before this stream, relative to its
    first cycle (negative), or None when every earlier cycle was valid.
    """
    band_valid = np.asarray(band_valid, dtype=bool)
    count = len(band_valid) // 10
    index = np.arange(len(band_valid), dtype=np.int64)
    floor = -(1 << 40) if last_invalid_before is None else last_invalid_before
    last_invalid = np.maximum.accumulate(np.where(band_valid, floor, index))
    k = np.arange(count, dtype=np.int64)
    return last_invalid[10 * k + VALID_SPAN_AFTER] < 10 * k - VALID_SPAN_BEFORE


@dataclass
class BandResult:
    words: np.ndarray
    valid: np.ndarray
    code_re: np.ndarray
    code_im: np.ndarray
    y_re: np.ndarray
    y_im: np.ndarray
    d_re: np.ndarray
    d_im: np.ndarray
    thresholds: np.ndarray
    k0: int = 0
    m_re: np.ndarray = field(default=None, repr=False)
    m_im: np.ndarray = field(default=None, repr=False)


class BandChain:
    """Front end of one band from the start PPS, fed in chunks of whole channel samples.

    The thresholds of a chunk start with the block that its first sample belongs to, so a
    block that spans two chunks appears in both.
    """

    def __init__(self, channels, params, keep_mixer=False):
        if len(channels) != Params.CHANNELS:
            raise ValueError("a band has eight channels")
        self.channels = list(channels)
        self.params = params
        self.keep_mixer = keep_mixer
        self.n = 0
        self.m_history = np.zeros((2, Params.CHANNELS, CIC_LENGTH - 1), dtype=np.int64)
        self.d_history = np.zeros((2, Params.CHANNELS, DROOP_LENGTH - 1), dtype=np.int64)
        self.last_invalid = None
        thresh = np.array([ch.thresh_init for ch in self.channels], dtype=np.int64)
        if (thresh < 1).any() or (thresh > 65535).any():
            raise ValueError("thresh_init must lie in 1 .. 65535")
        self.quantizer = _ThresholdState(thresh, params.THRESHOLD_BLOCK, params.threshold_target)

    def run(self, x, band_valid=None):
        x = np.asarray(x, dtype=np.int64)
        if len(x) % 10:
            raise ValueError("feed whole channel samples (multiples of 10 cycles)")
        if band_valid is None:
            band_valid = np.ones(len(x), dtype=bool)
        band_valid = np.asarray(band_valid, dtype=bool)
        x = np.where(band_valid, x, 0)
        count = len(x) // 10
        k0 = self.n // 10

        valid = sample_valid(band_valid, None if self.last_invalid is None else self.last_invalid - self.n)
        invalid_cycles = np.flatnonzero(~band_valid)
        if len(invalid_cycles):
            self.last_invalid = self.n + int(invalid_cycles[-1])

        d = np.empty((2, count, Params.CHANNELS), dtype=np.int64)
        y = np.empty_like(d)
        mixed = np.empty((2, len(x), Params.CHANNELS), dtype=np.int64) if self.keep_mixer else None
        for c, ch in enumerate(self.channels):
            m_pair = nco_mix(x, ch.freq_word, ch.phase_word, self.n)
            for part in range(2):
                m = m_pair[part]
                if mixed is not None:
                    mixed[part, :, c] = m
                d[part, :, c] = cic_to_droop(cic(m, self.m_history[part, c]))
                y[part, :, c] = droop(d[part, :, c], self.d_history[part, c])
                self.m_history[part, c] = np.concatenate([self.m_history[part, c], m])[-(CIC_LENGTH - 1):]
                self.d_history[part, c] = np.concatenate([self.d_history[part, c], d[part, :, c]])[-(DROOP_LENGTH - 1):]

        code_re, code_im, thresholds = self.quantizer.run(y[0], y[1], ~valid)
        self.n += len(x)
        result = BandResult(channel_word(code_re, code_im), valid, code_re, code_im,
                            y[0], y[1], d[0], d[1], thresholds, k0)
        if mixed is not None:
            result.m_re, result.m_im = mixed[0], mixed[1]
        return result


def band(x, channels, params, band_valid=None, keep_mixer=False):
    """Whole front end of one band, with x[0] at the start PPS."""
    return BandChain(channels, params, keep_mixer).run(x, band_valid)
