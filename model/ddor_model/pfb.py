import numpy as np

from .tables import PFB_NP, PFB_TAPS, rnd, sat, twiddle

POINTS = 128
TAPS = PFB_TAPS
WIDTH = 18
LOCAL_SHIFT = 5
REMOTE_SHIFT = 12


def bit_reverse_order(bits=7):
    """Natural bin k of each output position."""
    return np.array([int(format(k, f"0{bits}b")[::-1], 2) for k in range(1 << bits)], dtype=np.int64)


BIN_ORDER = bit_reverse_order()


def signed_bin(k):
    k = np.asarray(k, dtype=np.int64)
    return np.where(k < POINTS // 2, k, k - POINTS)


def pfb_fir(x_re, x_im, shift, history=None):
    """Filter-bank FIR. x_re, x_im are (..., F, 128) frames; history holds the TAPS - 1
    frames before the first (zeros at start). Returns v_re, v_im of the same shape."""
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    if history is None:
        history = np.zeros(x_re.shape[:-2] + (TAPS - 1, POINTS), dtype=np.int64), \
                  np.zeros(x_im.shape[:-2] + (TAPS - 1, POINTS), dtype=np.int64)
    frames = x_re.shape[-2]
    out = []
    for part, (x, past) in enumerate(((x_re, history[0]), (x_im, history[1]))):
        padded = np.concatenate([past, x], axis=-2)
        total = np.zeros(x.shape, dtype=np.int64)
        for q in range(TAPS):
            total += PFB_NP[POINTS * q:POINTS * (q + 1)] * padded[..., q:q + frames, :]
        out.append(sat(rnd(total, shift), WIDTH))
    return out[0], out[1]


# literal transform on Python ints

def _bf(a, b):
    return ((rnd(a[0] + b[0], 1), rnd(a[1] + b[1], 1)),
            (rnd(a[0] - b[0], 1), rnd(a[1] - b[1], 1)))


def _mj(a):
    return sat(a[1], WIDTH), sat(-a[0], WIDTH)


def _tw(a, n, e):
    wr, wi = twiddle(n, e)
    return (sat(rnd(a[0] * wr - a[1] * wi, 16), WIDTH),
            sat(rnd(a[0] * wi + a[1] * wr, 16), WIDTH))


def fft_reference(x):
    """Radix-2^2 transform of a list of (re, im) ints, exactly as the recursive definition."""
    n = len(x)
    if n == 2:
        low, high = _bf(x[0], x[1])
        return [low, high]
    half = n // 2
    quarter = n // 4
    u = [None] * n
    for i in range(half):
        u[i], u[i + half] = _bf(x[i], x[i + half])
    v = [None] * n
    for k1 in (0, 1):
        for i in range(quarter):
            a = u[k1 * half + i]
            b = u[k1 * half + quarter + i]
            if k1 == 1:
                b = _mj(b)
            v[k1 * half + i], v[k1 * half + quarter + i] = _bf(a, b)
    for k1 in (0, 1):
        for k2 in (0, 1):
            for n3 in range(quarter):
                e = n3 * (k1 + 2 * k2)
                g = k1 * half + k2 * quarter + n3
                if e > 0:
                    v[g] = _tw(v[g], n, e)
    out = [None] * n
    for k1 in (0, 1):
        for k2 in (0, 1):
            start = k1 * half + k2 * quarter
            y = fft_reference(v[start:start + quarter])
            for k3 in range(quarter):
                out[k1 + 2 * k2 + 4 * k3] = y[k3]
    return out


# the same transform on numpy arrays, batched over leading axes

def _twiddle_arrays(n):
    quarter = n // 4
    wr = np.zeros(n, dtype=np.int64)
    wi = np.zeros(n, dtype=np.int64)
    active = np.zeros(n, dtype=bool)
    for k1 in (0, 1):
        for k2 in (0, 1):
            for n3 in range(quarter):
                e = n3 * (k1 + 2 * k2)
                if e > 0:
                    g = k1 * n // 2 + k2 * quarter + n3
                    wr[g], wi[g] = twiddle(n, e)
                    active[g] = True
    return wr, wi, active


_TWIDDLES = {n: _twiddle_arrays(n) for n in (128, 32, 8)}


def _bf_np(a_re, a_im, b_re, b_im):
    return (rnd(a_re + b_re, 1), rnd(a_im + b_im, 1), rnd(a_re - b_re, 1), rnd(a_im - b_im, 1))


def fft(x_re, x_im):
    """Radix-2^2 transform along the last axis (length 128, 32, 8 or 2), natural-order output."""
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    n = x_re.shape[-1]
    if n == 2:
        s_re, s_im, d_re, d_im = _bf_np(x_re[..., :1], x_im[..., :1], x_re[..., 1:], x_im[..., 1:])
        return np.concatenate([s_re, d_re], axis=-1), np.concatenate([s_im, d_im], axis=-1)
    half = n // 2
    quarter = n // 4

    s_re, s_im, d_re, d_im = _bf_np(x_re[..., :half], x_im[..., :half], x_re[..., half:], x_im[..., half:])

    # second butterfly, -j on the lower half
    a_re = np.stack([s_re[..., :quarter], d_re[..., :quarter]], axis=-2)
    a_im = np.stack([s_im[..., :quarter], d_im[..., :quarter]], axis=-2)
    b_re = np.stack([s_re[..., quarter:], sat(d_im[..., quarter:], 18)], axis=-2)
    b_im = np.stack([s_im[..., quarter:], sat(-d_re[..., quarter:], 18)], axis=-2)
    p_re, p_im, m_re, m_im = _bf_np(a_re, a_im, b_re, b_im)
    v_re = np.stack([p_re, m_re], axis=-2).reshape(x_re.shape)
    v_im = np.stack([p_im, m_im], axis=-2).reshape(x_im.shape)

    # twiddles
    wr, wi, active = _TWIDDLES[n]
    t_re = sat(rnd(v_re * wr - v_im * wi, 16), WIDTH)
    t_im = sat(rnd(v_re * wi + v_im * wr, 16), WIDTH)
    v_re = np.where(active, t_re, v_re)
    v_im = np.where(active, t_im, v_im)

    # four sub-transforms, block k1 + 2 k2 lands on outputs k1 + 2 k2 + 4 k3
    blocks_re = v_re.reshape(x_re.shape[:-1] + (4, quarter))
    blocks_im = v_im.reshape(x_im.shape[:-1] + (4, quarter))
    order = [0, 2, 1, 3]
    y_re, y_im = fft(blocks_re[..., order, :], blocks_im[..., order, :])
    return (np.swapaxes(y_re, -1, -2).reshape(x_re.shape),
            np.swapaxes(y_im, -1, -2).reshape(x_im.shape))


def prototype_figures(coefficients=PFB_NP, taps=TAPS, points=POINTS, grid=1 << 20):
    """Efficiency of summed overlapping spectra and the rejection of a bin-centred tone.

    Returns (efficiency, rejection at one bin in dB, least rejection beyond 1.5 bins in dB).
    """
    h = np.asarray(coefficients, dtype=float)
    branches = h.reshape(taps, points)
    signal = variance = 0.0
    for p in range(points):
        lags = np.correlate(branches[:, p], branches[:, p], "full")
        signal += lags[taps - 1]
        variance += (lags ** 2).sum()
    efficiency = signal / np.sqrt(variance * points)

    response = np.abs(np.fft.rfft(h, grid))
    response /= response[0]
    offset = np.arange(response.size) * points / grid
    at_one = response[np.argmin(np.abs(offset - 1.0))]
    beyond = response[offset >= 1.5].max()
    return float(efficiency), float(-20 * np.log10(at_one)), float(-20 * np.log10(beyond))


class Engine:
    """One filter-bank engine: eight channels, frames in, spectra out."""

    def __init__(self, shift, channels=8):
        self.shift = shift
        self.channels = channels
        self.history = (np.zeros((channels, TAPS - 1, POINTS), dtype=np.int64),
                        np.zeros((channels, TAPS - 1, POINTS), dtype=np.int64))
        self.good_history = np.zeros((TAPS - 1, channels), dtype=bool)

    @classmethod
    def local(cls, channels=8):
        return cls(LOCAL_SHIFT, channels)

    @classmethod
    def remote(cls, channels=8):
        return cls(REMOTE_SHIFT, channels)

    def run(self, x_re, x_im, good):
        """x_re, x_im: (F, 128, C) inputs in time order; good: (F, 128, C) or (F, 128).

        Returns X_re, X_im (F, C, 128) in natural bin order and spectrum_good (F, C).
        """
        x_re = np.moveaxis(np.asarray(x_re, dtype=np.int64), -1, 0)
        x_im = np.moveaxis(np.asarray(x_im, dtype=np.int64), -1, 0)
        frames = x_re.shape[1]
        good = np.asarray(good, dtype=bool)
        if good.ndim == 2:
            good = np.repeat(good[:, :, None], self.channels, axis=2)
        frame_good = good.all(axis=1)

        v_re, v_im = pfb_fir(x_re, x_im, self.shift, self.history)
        self.history = (np.concatenate([self.history[0], x_re], axis=1)[:, -(TAPS - 1):],
                        np.concatenate([self.history[1], x_im], axis=1)[:, -(TAPS - 1):])
        padded_good = np.concatenate([self.good_history, frame_good], axis=0)
        spectrum_good = np.ones((frames, self.channels), dtype=bool)
        for q in range(TAPS):
            spectrum_good &= padded_good[q:q + frames]
        self.good_history = padded_good[-(TAPS - 1):]

        X_re, X_im = fft(v_re, v_im)
        return np.moveaxis(X_re, 0, 1), np.moveaxis(X_im, 0, 1), spectrum_good
