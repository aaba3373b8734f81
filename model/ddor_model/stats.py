import functools
import math
from dataclasses import dataclass

import numpy as np

from . import correlator, feeder, fit, pfb, tables
from .frontend import OUTER_FRACTION, code_value, quantize_codes

SAMPLE_RATE = 8e6
BIN_HZ = SAMPLE_RATE / 128
REFERENCE_HZ = 8.4e9
QUANTIZATION_LOSS = 0.88
RATE_18K = 18e3
COMB_POWER = 0.005
PCAL_TONE = 1.5e7
PCAL_NOISE = 1.7e5
ALIAS_ZONES = (0, 1, 9)
LEVEL = 1500.0
REQUANTIZE_SHIFT = 3
GRID_STEP = round(0.5e-9 * SAMPLE_RATE * 2 ** 32)
GRID_HALF = 100
RESIDUAL_SPAN = 5e-9
TONE_BIN = 12
COMB_BIN = 4
CIC_ORDER = 5
FRINGE_STEPS = 64
INTERFERENCE_BINS = tuple(range(24, 32))
INTERFERENCE_SHARE = 0.5


@dataclass(frozen=True)
class Case:
    name: str
    kind: str
    rate_hz: float
    comb_excluded: bool = True
    spectra: int = 256
    snr: float = 20.0
    seed_base: int = 0
    interference: bool = False
    masked: bool = False


CASES = (
    Case("quasar, zero rate", "quasar", 0.0),
    Case("quasar, 18 kHz", "quasar", RATE_18K, seed_base=1_000_000),
    Case("DOR tones, zero rate", "dor", 0.0, seed_base=2_000_000),
    Case("DOR tones, 18 kHz", "dor", RATE_18K, seed_base=3_000_000),
)
COMB_BIAS_CASE = Case("quasar, zero rate, comb bins kept", "quasar", 0.0, comb_excluded=False, seed_base=4_000_000)

# same draws as the zero-rate quasar case, plus an interferer at each station
MASKED_CASE = Case("interference, masked", "quasar", 0.0, interference=True, masked=True)
UNMASKED_CASE = Case("interference, unmasked", "quasar", 0.0, interference=True)


def channel_plan(kind):
    """Sky frequency of each simulated channel centre, and of its bin used for the fit."""
    if kind == "quasar":
        return [REFERENCE_HZ + (-75 + 10 * i) * 1e6 - 0.25e6 for i in range(16)]
    return [REFERENCE_HZ + f * 1e6 - TONE_BIN * BIN_HZ for f in (-19.5, -3.5, 3.5, 19.5)]


def effective_frequencies(kind):
    centres = channel_plan(kind)
    if kind == "quasar":
        return centres
    return [c + TONE_BIN * BIN_HZ for c in centres]


def quasar_correlation(snr, spectra):
    """Correlation coefficient of an ideal 8 MHz channel that gives snr after 2-bit loss."""
    return snr / (QUANTIZATION_LOSS * math.sqrt(2 * 128 * spectra))


def tone_ratio(snr, spectra):
    """In-bin tone to noise power ratio r after quantization with phase SNR snr:
    snr = sqrt(2 N) r / sqrt(1 + 2 r)."""
    a = 2 * spectra / snr ** 2
    return (2 + math.sqrt(4 + 4 * a)) / (2 * a)


def cramer_rao(frequencies, snr):
    """Delay bound (s) of the weighted phase slope, equal SNR in every channel."""
    f = np.asarray(frequencies)
    return 1 / (2 * math.pi * snr * math.sqrt(((f - f.mean()) ** 2).sum()))


def interference_efficiency(share=INTERFERENCE_SHARE):
    """2-bit efficiency of the bins left in when an interferer holds share of the quantizer input power."""
    kept = QUANTIZATION_LOSS * (1 - share)
    return kept / (kept + 1 - QUANTIZATION_LOSS)


def bound_snr(case):
    """Channel SNR of the bound: over the bins left in, with their own 2-bit efficiency."""
    if not case.interference:
        return case.snr
    left = pfb.POINTS - len(INTERFERENCE_BINS)
    return case.snr * interference_efficiency() / QUANTIZATION_LOSS * math.sqrt(left / pfb.POINTS)


def bound(case):
    return cramer_rao(effective_frequencies(case.kind), bound_snr(case))


def interference_mask():
    return sum(1 << k for k in INTERFERENCE_BINS)


def mask_loss(cic_order=CIC_ORDER):
    """SNR of the weighted channel sum with the comb bins left out, over that with the interference
    bins left out as well, both per root of the bins that the bound counts. It exceeds 1 because the
    masked bins carry the full alias share while the bound treats them as average bins."""
    kk = pfb.signed_bin(np.arange(pfb.POINTS))
    share = np.array([fit.alias_fraction(int(k), cic_order) for k in kk])
    weights = np.array(trial_weights(cic_order), dtype=float)
    weights[(np.arange(pfb.POINTS) & 15) == COMB_BIN] = 0
    masked = weights.copy()
    masked[list(INTERFERENCE_BINS)] = 0
    left = pfb.POINTS - len(INTERFERENCE_BINS)

    def efficiency(w, count):
        return (w * share).sum() / math.sqrt((w ** 2).sum() * count)
    return efficiency(weights, pfb.POINTS) / efficiency(masked, left)


def cic_response(freq_hz, order=CIC_ORDER):
    x = np.pi * np.asarray(freq_hz) / 80e6
    with np.errstate(invalid="ignore", divide="ignore"):
        h = np.where(np.abs(np.sin(x)) < 1e-12, 10.0, np.sin(10 * x) / np.sin(x))
    return (h / 10.0) ** order


def droop_shift(order):
    """Smallest shift from the CIC output to the droop input that keeps a full-scale mixer output in 16 bits."""
    shift = 0
    while (8192 * 10 ** order + (1 << shift >> 1)) >> shift > 32767:
        shift += 1
    return shift


def droop_level(order):
    """LEVEL for the same ADC signal through a CIC of the given order."""
    return LEVEL * 10 ** (order - CIC_ORDER) * 2.0 ** (droop_shift(CIC_ORDER) - droop_shift(order))


@functools.lru_cache(maxsize=None)
def droop_taps(order):
    return np.array(tables.droop_taps(order), dtype=np.int64)


def trial_weights(cic_order=CIC_ORDER):
    return fit.power_weights(cic_order)


def fit_config(kind, comb_excluded=True, mask=0):
    centres = channel_plan(kind)
    count = len(centres)
    enable = [i < count for i in range(16)]
    freq = [round((centres[i] - REFERENCE_HZ) / BIN_HZ * 256) if i < count else 0 for i in range(16)]
    if kind == "quasar":
        first, last = (-64,) * 16, (63,) * 16
    else:
        first, last = (TONE_BIN,) * 16, (TONE_BIN,) * 16
    return fit.FitConfig(enable=tuple(enable), freq=tuple(freq), first=first, last=last,
                         comb_enable=(comb_excluded,) * 16, comb_offset=(COMB_BIN,) * 16,
                         mask=(mask,) * 16, tone=(0,) * 16, grid_step=GRID_STEP, grid_half=GRID_HALF)


def _normal(rng, shape):
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / math.sqrt(2)


def droop_power(freq_hz, cic_order=CIC_ORDER):
    f = np.asarray(freq_hz) / SAMPLE_RATE
    taps = droop_taps(cic_order) / 4096
    return np.abs(np.exp(-2j * np.pi * np.outer(f, np.arange(len(taps)))) @ taps) ** 2


def interference_lines(frames):
    """Spectral lines of a trial that carry the interferer, bin centre to bin centre."""
    return np.arange(INTERFERENCE_BINS[0] * frames, INTERFERENCE_BINS[-1] * frames + 1)


@functools.lru_cache(maxsize=None)
def interference_power(frames, cic_order=CIC_ORDER, share=INTERFERENCE_SHARE):
    """Power of each interferer line at the droop input that gives the interferer share of the
    expected power at the quantizer input."""
    length = 128 * frames
    nu = np.fft.fftfreq(length, 1 / SAMPLE_RATE)
    droop_gain = droop_power(nu, cic_order)
    zones = sum(cic_response(nu + 8e6 * m, cic_order) ** 2 for m in ALIAS_ZONES)
    comb = [(COMB_BIN + 16 * m) * frames for m in range(-4, 4)]
    rest = (zones * droop_gain).mean() + COMB_POWER * (cic_response(nu[comb], cic_order) ** 2 * droop_gain[comb]).sum()
    lines = interference_lines(frames)
    return share / (1 - share) * rest * length / droop_gain[lines].sum()


def _normals(rng, count, length, parts=None, out=None):
    """count draws of _normal(rng, length) in one call, (count, length); parts is a (count, 2, length)
    buffer for the draws."""
    parts = rng.standard_normal((count, 2, length)) if parts is None else rng.standard_normal(out=parts)
    out = np.empty((count, length), dtype=complex) if out is None else out
    scale = 1 / math.sqrt(2)
    np.multiply(parts[:, 0], scale, out=out.real)
    np.multiply(parts[:, 1], scale, out=out.imag)
    return out


def _real_product(z, factor, out=None):
    """z * factor for complex z and real factor, component by component. numpy takes factor + 0j, whose
    zero imaginary part changes no bit of a product with a non-zero real or imaginary part."""
    pairs = z.shape + (2,)
    out = np.empty_like(z) if out is None else out
    np.multiply(z.view(float).reshape(pairs), np.asarray(factor, dtype=float)[..., None],
                out=out.view(float).reshape(pairs))
    return out


@functools.lru_cache(maxsize=None)
def _zone_tables(frames, cic_order):
    """CIC response and sky frequency of every line in each alias zone, and the comb lines, for a trial
    of frames frames."""
    length = 128 * frames
    nu = np.fft.fftfreq(length, 1 / SAMPLE_RATE)
    responses, sky_freqs = [], []
    for m in ALIAS_ZONES:
        zone = nu + 8e6 * m
        sky_freqs.append((zone + 40e6) % 80e6 - 40e6)
        responses.append(cic_response(zone, cic_order))
    comb = [(index, math.sqrt(COMB_POWER * length) * cic_response(nu[index], cic_order))
            for index in [(COMB_BIN + 16 * m) * frames for m in range(-4, 4)]]
    return responses, sky_freqs, comb


def _droop(d, taps):
    """droop() of every row of d along the last axis, in float64 on integer values."""
    padded = np.concatenate([np.zeros(d.shape[:-1] + (len(taps) - 1,)), d], axis=-1)
    total = np.zeros(d.shape)
    for j in range(len(taps)):
        total += float(taps[j]) * padded[..., len(taps) - 1 - j:len(taps) - 1 - j + d.shape[-1]]
    total += 2048.0
    total *= 1.0 / 4096
    np.floor(total, out=total)
    return np.clip(total, -32768.0, 32767.0, out=total).astype(np.int64)


def _outer_threshold(y_re, y_im):
    """np.quantile(|y| of both parts, 1 - OUTER_FRACTION, axis=-1).astype(np.int64) for integer rows.

    The two order statistics come from a count of every magnitude instead of a partition, and are then
    interpolated with the float operations of numpy's linear method.
    """
    rows = y_re.shape[0]
    magnitude = (np.abs(y_re), np.abs(y_im))
    top = max(int(m.max()) for m in magnitude) + 1
    offset = top * np.arange(rows)[:, None]
    counts = sum(np.bincount((m + offset).ravel(), minlength=rows * top) for m in magnitude)
    cumulative = np.cumsum(counts.reshape(rows, top), axis=1)
    virtual = (2 * y_re.shape[-1] - 1) * (1 - OUTER_FRACTION)
    below = math.floor(virtual)
    gamma = virtual - below
    a = np.argmax(cumulative > below, axis=1)
    b = np.argmax(cumulative > below + 1, axis=1)
    difference = b - a
    value = a + difference * gamma
    if gamma >= 0.5:
        value = b - difference * (1 - gamma)
    return value.astype(np.int64)


def _frame_models(segment, frames, channels):
    """Integer delay (frames,), fractional delay (frames,) and fringe phase (channels, frames, 128) of
    feeder.DelayModel's frames 0 on, for a segment without delay rate or accelerations."""
    if segment.delay_rate or segment.delay_accel or any(segment.phase_accel):
        raise ValueError("the trial segment has no delay rate and no accelerations")
    state = feeder.SegmentState.load(segment)
    f = np.arange(frames, dtype=np.int64)
    phase = np.array(state.phase[:channels], dtype=np.int64)[:, None]
    rate = np.array(state.phase_rate[:channels], dtype=np.int64)[:, None]
    words = ((phase + f * rate) & feeder.MASK48) >> 16
    theta = (words[:, :, None] + np.arange(feeder.FRAME) * state.rate_word()[:channels, None, None]) & feeder.MASK32
    return np.full(frames, state.integer_delay()), np.full(frames, state.fractional_delay()), theta


# filter banks and correlator of the trials: the model's integer arithmetic in int32 with points before
# frames, so that every operation runs over whole rows of frames

def _fft_levels(n=pfb.POINTS):
    """Twiddles of the three turned blocks of each radix-2^2 level, each split as 256 high + low."""
    levels = []
    while n > 2:
        quarter = n // 4
        turns = np.zeros((4, 3, quarter - 1, 1), dtype=np.int32)
        for block in (1, 2, 3):
            k1, k2 = divmod(block, 2)
            for n3 in range(1, quarter):
                w_re, w_im = tables.twiddle(n, n3 * (k1 + 2 * k2))
                turns[:, block - 1, n3 - 1, 0] = (w_re >> 8, w_re & 255, w_im >> 8, w_im & 255)
        levels.append((n, turns))
        n //= 4
    return levels


def _fft_order(n=pfb.POINTS):
    """Natural bin held by each row after the passes, which leave every sub-transform in place."""
    if n == 2:
        return np.arange(2)
    quarter = n // 4
    sub = _fft_order(quarter)
    return np.concatenate([k1 + 2 * k2 + 4 * sub for k1 in (0, 1) for k2 in (0, 1)])


FFT_LEVELS = _fft_levels()
FFT_ROWS = np.argsort(_fft_order())
FFT_HIGH = (1 << (pfb.WIDTH - 1)) - 1
FFT_LOW = -(1 << (pfb.WIDTH - 1))
PFB_ROWS = pfb.PFB_NP.reshape(pfb.TAPS, pfb.POINTS, 1).astype(np.int32)

# largest remote filter-bank input is a rotated code, 3 x 127 in each part
assert np.abs(PFB_ROWS).sum(axis=0).max() * 2 * 3 * 127 < 1 << 31


def _halve(a, b, plus, minus):
    """rnd(a + b, 1) and rnd(a - b, 1)."""
    np.add(a, 1, out=minus)
    np.add(minus, b, out=plus)
    np.subtract(minus, b, out=minus)
    np.right_shift(plus, 1, out=plus)
    np.right_shift(minus, 1, out=minus)


def _fft(re, im):
    """pfb.fft of (streams, 128, frames) int32 arrays, points before frames; re and im are overwritten."""
    streams, width = re.shape[0], re.shape[-1]
    buffers = [np.empty((streams, pfb.POINTS // 2, width), dtype=np.int32) for _ in range(4)]
    for n, turns in FFT_LEVELS:
        half, quarter = n // 2, n // 4
        x_re, x_im = re.reshape(streams, -1, 2, half, width), im.reshape(streams, -1, 2, half, width)
        s_re, d_re, s_im, d_im = (b.reshape(streams, -1, half, width) for b in buffers)
        _halve(x_re[:, :, 0], x_re[:, :, 1], s_re, d_re)
        _halve(x_im[:, :, 0], x_im[:, :, 1], s_im, d_im)

        # second butterfly, -j on the lower half of the differences
        s_re, d_re, s_im, d_im = (b.reshape(streams, -1, 2, quarter, width) for b in (s_re, d_re, s_im, d_im))
        j_re = np.clip(d_im[:, :, 1], FFT_LOW, FFT_HIGH)
        j_im = np.negative(d_re[:, :, 1])
        np.clip(j_im, FFT_LOW, FFT_HIGH, out=j_im)
        v_re = re.reshape(streams, -1, 2, 2, quarter, width)
        v_im = im.reshape(streams, -1, 2, 2, quarter, width)
        _halve(s_re[:, :, 0], s_re[:, :, 1], v_re[:, :, 0, 0], v_re[:, :, 0, 1])
        _halve(s_im[:, :, 0], s_im[:, :, 1], v_im[:, :, 0, 0], v_im[:, :, 0, 1])
        _halve(d_re[:, :, 0], j_re, v_re[:, :, 1, 0], v_re[:, :, 1, 1])
        _halve(d_im[:, :, 0], j_im, v_im[:, :, 1, 0], v_im[:, :, 1, 1])

        # twiddles, none on the first block or the first point of a block
        if quarter > 1:
            re_high, re_low, im_high, im_low = turns
            t_re = re.reshape(streams, -1, 4, quarter, width)[:, :, 1:, 1:]
            t_im = im.reshape(streams, -1, 4, quarter, width)[:, :, 1:, 1:]

            # the 35-bit product v w + 2^15 is 256 high + low, so rnd(., 16) is ((low >> 8) + high) >> 8
            parts = [t_re * re_high - t_im * im_high, t_re * re_low - t_im * im_low,
                     t_re * im_high + t_im * re_high, t_re * im_low + t_im * re_low]
            for high, low, out in ((parts[0], parts[1], t_re), (parts[2], parts[3], t_im)):
                low += 1 << 15
                low >>= 8
                high += low
                high >>= 8
                np.clip(high, FFT_LOW, FFT_HIGH, out=out)
    x_re, x_im = re.reshape(streams, -1, 2, width), im.reshape(streams, -1, 2, width)
    s_re, d_re, s_im, d_im = buffers
    _halve(x_re[:, :, 0], x_re[:, :, 1], s_re, d_re)
    _halve(x_im[:, :, 0], x_im[:, :, 1], s_im, d_im)
    x_re[:, :, 0], x_re[:, :, 1], x_im[:, :, 0], x_im[:, :, 1] = s_re, d_re, s_im, d_im
    return re[:, FFT_ROWS], im[:, FFT_ROWS]


def _fir(x, shift, out):
    """pfb_fir of (streams, 128, frames) int32 inputs from their first frame, into out."""
    frames = x.shape[-1]
    padded = np.concatenate([np.zeros(x.shape[:-1] + (pfb.TAPS - 1,), dtype=np.int32), x], axis=-1)
    np.multiply(PFB_ROWS[0], padded[..., :frames], out=out)
    for q in range(1, pfb.TAPS):
        out += PFB_ROWS[q] * padded[..., q:q + frames]
    out += 1 << (shift - 1)
    out >>= shift
    np.clip(out, FFT_LOW, FFT_HIGH, out=out)


def _requantize(x):
    x = x + (1 << (REQUANTIZE_SHIFT - 1))
    x >>= REQUANTIZE_SHIFT
    return np.clip(x, -correlator.LIMIT, correlator.LIMIT, out=x)


def _words(L_re, L_im, R_re, R_im, cos, sin, first):
    """correlator.correlate words of (channels, 128, frames) spectra from spectrum first on, (channels, 128, 4)."""
    L_re, L_im, R_re, R_im = (_requantize(x[..., first:]) for x in (L_re, L_im, R_re, R_im))
    Rr_re = R_re * cos - R_im * sin + 256
    Rr_re >>= 9
    Rr_im = R_re * sin + R_im * cos + 256
    Rr_im >>= 9
    products = (L_re * Rr_re + L_im * Rr_im, L_im * Rr_re - L_re * Rr_im, L_re * L_re + L_im * L_im,
                R_re * R_re + R_im * R_im)
    return np.stack([p.sum(axis=-1, dtype=np.int64) for p in products], axis=-1)


def _filter_banks(local_re, local_im, remote_re, remote_im, cos, sin, group=2):
    """Words of every channel and the spectra of the first eight, from (channels, 128, frames) int32 inputs."""
    channels, _, frames = local_re.shape
    words = np.empty((channels, pfb.POINTS, 4), dtype=np.int64)
    first = [np.empty((min(channels, 8), pfb.POINTS, frames), dtype=np.int32) for _ in range(4)]
    for start in range(0, channels, group):
        part = slice(start, min(channels, start + group))
        width = part.stop - part.start
        inputs = np.empty((2, 2 * width, pfb.POINTS, frames), dtype=np.int32)
        _fir(local_re[part], pfb.LOCAL_SHIFT, inputs[0, :width])
        _fir(remote_re[part], pfb.REMOTE_SHIFT, inputs[0, width:])
        _fir(local_im[part], pfb.LOCAL_SHIFT, inputs[1, :width])
        _fir(remote_im[part], pfb.REMOTE_SHIFT, inputs[1, width:])
        X_re, X_im = _fft(inputs[0], inputs[1])
        spectra = (X_re[:width], X_im[:width], X_re[width:], X_im[width:])
        words[part] = _words(*spectra, cos, sin, pfb.TAPS - 1)
        if start < 8:
            for kept, x in zip(first, spectra):
                kept[part] = x
    return words, first


def simulate(case, seed, cic_order=CIC_ORDER):
    """One trial. Returns the fit result, the true residual delay (s) and diagnostics.

    cic_order other than 5 changes the channel response, the droop taps and input level and the fit's
    bin weights together, for a front end that the RTL does not have, with the same random draws.
    """
    rng = np.random.default_rng(seed)
    centres = channel_plan(case.kind)
    channels = len(centres)
    frames = case.spectra + pfb.TAPS - 1

    # the interferer has its own generator, so the other draws stay those of the same seed without it
    interferer = np.random.default_rng([seed, 1]) if case.interference else None
    length = 128 * frames

    residual = rng.uniform(-RESIDUAL_SPAN, RESIDUAL_SPAN)
    model_delay = 16 + rng.uniform(0, 8)
    tau0 = model_delay / SAMPLE_RATE + residual
    delay_rate = case.rate_hz / REFERENCE_HZ
    integer_delay = math.floor(model_delay)
    span = length + integer_delay + 1
    u = np.arange(span)
    t = np.arange(length)

    rho = quasar_correlation(case.snr, case.spectra) if case.kind == "quasar" else 0.0
    ratio = tone_ratio(case.snr, case.spectra) if case.kind == "dor" else 0.0
    tone_power = ratio / (128 * QUANTIZATION_LOSS)

    instrument = {"local": rng.uniform(0, 1, channels), "remote": rng.uniform(0, 1, channels)}
    records = {"local": np.zeros((2, 8, 8, 2), dtype=np.int64), "remote": np.zeros((2, 8, 8, 2), dtype=np.int64)}
    responses, sky_freqs, comb = _zone_tables(frames, cic_order)
    zones = [(h, np.exp(-2j * np.pi * sky_freq * tau0)) for h, sky_freq in zip(responses, sky_freqs)]
    if interferer is not None:
        lines = interference_lines(frames)
        interferer_draws = _normals(interferer, 2 * channels, len(lines)).reshape(channels, 2, len(lines))

    # sky, noise, comb and interferer spectra of every channel, then the draws of its tone and records
    spectra = np.zeros((3, channels, length), dtype=complex)
    phase0 = np.zeros(channels)
    parts = np.empty((3 * len(zones), 2, length))
    draws = np.empty((3 * len(zones), length), dtype=complex)
    for c in range(channels):
        _normals(rng, 3 * len(zones), length, parts, draws)
        sky_local, noise_local, noise_remote = spectra[:, c]
        for z, (h, envelope) in enumerate(zones):
            sky, remote, local = (_real_product(x, factor, out=x) for x, factor in
                                  zip(draws[3 * z:3 * z + 3], (math.sqrt(rho), math.sqrt(1 - rho), h)))
            turned = _real_product(sky, h)
            turned *= envelope
            sky_local += turned
            remote += sky
            noise_remote += _real_product(remote, h, out=remote)
            noise_local += _real_product(local, math.sqrt(1 - rho), out=local)
        for index, value in comb:
            noise_local[index] += value
            noise_remote[index] += value
        if interferer is not None:
            for noise, draw in zip((noise_local, noise_remote), interferer_draws[c]):
                noise[lines] += math.sqrt(interference_power(frames, cic_order)) * draw
        if case.kind == "dor":
            phase0[c] = rng.uniform(0, 1)

        # phase-cal records of one second, tone 0 carries the instrument phase
        band, slot = divmod(c, 8)
        n = np.arange(8)
        for station in records:
            bins = sum(PCAL_TONE * np.exp(2j * np.pi * (m * n / 8 + instrument[station][c])) for m in range(8))
            bins = bins + PCAL_NOISE * _normal(rng, 8)
            records[station][band, slot, :, 0] = np.rint(bins.real)
            records[station][band, slot, :, 1] = np.rint(bins.imag)
    waves = np.fft.ifft(spectra, axis=-1)

    # sky with its fringe phase, noise and comb, instrument phase
    scale = math.sqrt(length)
    streams = {"local": np.empty((channels, span), dtype=complex),
               "remote": np.empty((channels, length), dtype=complex)}
    fringe_start = np.zeros(channels)
    wrapped = u % length

    # without a delay rate the fringe phase is the same for every sample, so it is taken once
    delay = tau0 + delay_rate * (u if delay_rate else u[:1]) / SAMPLE_RATE
    for c in range(channels):
        fringe = centres[c] * delay
        local = waves[0, c][wrapped] * np.exp(-2j * np.pi * fringe)
        local += waves[1, c][wrapped]
        remote = waves[2, c]
        if case.kind == "dor":
            amplitude = math.sqrt(tone_power) * cic_response(TONE_BIN * BIN_HZ, cic_order) / scale
            tone_hz = TONE_BIN * BIN_HZ + centres[c] * delay_rate
            remote = remote + _real_product(np.exp(2j * np.pi * (tone_hz * t / SAMPLE_RATE + phase0[c])), amplitude)
            local += _real_product(np.exp(2j * np.pi * (tone_hz * (u / SAMPLE_RATE - tau0) + phase0[c])
                                          - 2j * np.pi * fringe), amplitude)
        streams["local"][c] = _real_product(local, scale) * np.exp(2j * np.pi * instrument["local"][c])
        streams["remote"][c] = _real_product(remote, scale) * np.exp(2j * np.pi * instrument["remote"][c])
        fringe_start[c] = centres[c] * (tau0 - residual + delay_rate * model_delay / SAMPLE_RATE)

    # droop compensator and 2-bit quantizer
    codes = {}
    thresholds = []
    level = droop_level(cic_order)
    taps = droop_taps(cic_order)
    for station, x in streams.items():
        y_re = _droop(np.rint(level * x.real), taps)
        y_im = _droop(np.rint(level * x.imag), taps)
        threshold = _outer_threshold(y_re, y_im)
        codes[station] = (quantize_codes(y_re, threshold[:, None]), quantize_codes(y_im, threshold[:, None]))
        thresholds.append(int(threshold.mean()))

    # feeder: delay model, fringe rotation, local read, into (channel, point, frame) order
    rate_turns = np.array(centres) * delay_rate * 128 / SAMPLE_RATE
    phases = list(fringe_start % 1) + [0.0] * (16 - channels)
    rates = list(rate_turns) + [0.0] * (16 - channels)
    integer, tau_f, theta = _frame_models(feeder.segment_for(0, model_delay, 0.0, phases, rates), frames, channels)
    remote_re, remote_im = feeder.fringe_rotate(codes["remote"][0].reshape(channels, frames, 128),
                                                codes["remote"][1].reshape(channels, frames, 128),
                                                theta, True, np.arange(128), FRINGE_STEPS)
    remote_re = np.ascontiguousarray(np.swapaxes(remote_re, 1, 2), dtype=np.int32)
    remote_im = np.ascontiguousarray(np.swapaxes(remote_im, 1, 2), dtype=np.int32)
    read = np.arange(frames)[None, :] * 128 + np.arange(128)[:, None] + integer[None, :]
    local_re = code_value(codes["local"][0][:, read]).astype(np.int32)
    local_im = code_value(codes["local"][1][:, read]).astype(np.int32)
    turn = correlator.frac_index(tau_f[:, None]).T
    cos = tables.FD_COS_NP[turn].astype(np.int32)[:, pfb.TAPS - 1:]
    sin = tables.FD_SIN_NP[turn].astype(np.int32)[:, pfb.TAPS - 1:]

    # filter banks and correlator; the first TAPS - 1 spectra are not valid
    words, first = _filter_banks(local_re, local_im, remote_re, remote_im, cos, sin)
    banks = [np.zeros((8, 128, 4), dtype=np.int64), np.zeros((8, 128, 4), dtype=np.int64)]
    for c in range(channels):
        banks[c // 8][c % 8] = words[c]
    valid = frames - (pfb.TAPS - 1)

    # a masked bin adds nothing to any of its words
    if case.masked:
        for bank in banks:
            bank[:, list(INTERFERENCE_BINS), :] = 0

    # diagnostics of the first band; the spread sums in the engine's (frame, channel, bin) order
    L_re, L_im, R_re, R_im = first
    peak = max(np.abs(L_re).max(), np.abs(R_re).max())
    spread = float(np.std(np.concatenate([np.moveaxis(x[..., pfb.TAPS - 1:], -1, 0).astype(np.int64).ravel()
                                          for x in (L_re, R_re)])))
    clipped = float(np.mean(np.abs(np.concatenate([L_re, L_im, R_re, R_im])) >= 255 << REQUANTIZE_SHIFT))

    calibration = fit.Calibration(0, records["local"], records["remote"])
    shifts = [(REQUANTIZE_SHIFT, REQUANTIZE_SHIFT)] * 2
    mask = interference_mask() if case.masked else 0
    result = fit.fit(banks, shifts, fit_config(case.kind, case.comb_excluded, mask), calibration, 0,
                     bin_table=trial_weights(cic_order))
    diagnostics = {"valid": valid, "peak": int(peak), "spread": spread, "clipped": clipped,
                   "threshold": thresholds}
    return result, residual, diagnostics


def delay_error(case, seed, cic_order=CIC_ORDER):
    result, residual, diagnostics = simulate(case, seed, cic_order)
    return result.delay_seconds(SAMPLE_RATE) - residual, result.flags, diagnostics


def pfb_efficiency():
    """SNR of summed filter-bank cross products over that of the plain sum, for white signals.

    Consecutive spectra share 384 of their 512 samples, so their noise is correlated.
    """
    h = pfb.PFB_NP.astype(float).reshape(pfb.TAPS, pfb.POINTS)
    signal = variance = 0.0
    for p in range(pfb.POINTS):
        lags = np.correlate(h[:, p], h[:, p], "full")
        signal += lags[pfb.TAPS - 1]
        variance += (lags ** 2).sum()
    return signal / math.sqrt(variance * pfb.POINTS)


def alias_share_weights(cic_order=CIC_ORDER):
    """Bin weights of release 1.0, round(255 x alias share), in natural bin order."""
    kk = pfb.signed_bin(np.arange(pfb.POINTS))
    return tuple(int(math.floor(255 * fit.alias_fraction(int(k), cic_order) + 0.5)) for k in kk)


def weighting_efficiency(comb_excluded, cic_order=CIC_ORDER, weights=None):
    """SNR of the weighted channel sum over that of all 128 bins of an ideal channel, counting
    the alias fraction of each bin and the bins left out."""
    kk = pfb.signed_bin(np.arange(pfb.POINTS))
    share = np.array([fit.alias_fraction(int(k), cic_order) for k in kk])
    weights = np.array(fit.bin_weights(cic_order) if weights is None else weights, dtype=float)
    if comb_excluded:
        weights[(np.arange(pfb.POINTS) & 15) == COMB_BIN] = 0
    return (weights * share).sum() / math.sqrt(pfb.POINTS * (weights ** 2).sum())


def quantizer_efficiency(rho, samples, trials, seed):
    """SNR of a 2-bit complex correlator over that of an unquantized one, at correlation rho."""
    rng = np.random.default_rng(seed)
    # 32% outer samples for a component variance of 1/2
    threshold = 0.9945 / math.sqrt(2)
    estimates = []
    for _ in range(trials):
        common = _normal(rng, samples)
        x = math.sqrt(rho) * common + math.sqrt(1 - rho) * _normal(rng, samples)
        y = math.sqrt(rho) * common + math.sqrt(1 - rho) * _normal(rng, samples)

        def code(v):
            return np.where(v >= threshold, 3, np.where(v >= 0, 1, np.where(v > -threshold, -1, -3)))
        qx = code(x.real) + 1j * code(x.imag)
        qy = code(y.real) + 1j * code(y.imag)
        estimates.append(np.mean(qx * np.conj(qy)) / math.sqrt(np.mean(np.abs(qx) ** 2) * np.mean(np.abs(qy) ** 2)))
    estimates = np.array(estimates)
    snr = estimates.real.mean() / estimates.imag.std()
    ideal = rho * math.sqrt(2 * samples)
    return snr / ideal


def masked_quantizer_estimates(seed, count, rho=None, samples=32768, share=INTERFERENCE_SHARE):
    """Normalized cross-spectrum sums over the bins left in, 2-bit and unquantized, of two stations
    of white noise at correlation rho, each with its own interferer of the given share.

    The streams are periodic over their length, so the long transform leaks nothing from the
    interferer into the bins left in.
    """
    if rho is None:
        rho = quasar_correlation(CASES[0].snr, CASES[0].spectra)
    rng = np.random.default_rng(seed)
    bins = np.fft.fftfreq(samples, 1 / pfb.POINTS)
    lines = (bins >= INTERFERENCE_BINS[0]) & (bins <= INTERFERENCE_BINS[-1])
    left = ~((bins >= INTERFERENCE_BINS[0] - 0.5) & (bins < INTERFERENCE_BINS[-1] + 0.5))
    power = share / (1 - share) * samples / lines.sum()
    estimates = np.zeros((count, 2), dtype=complex)
    for n in range(count):
        common = _normal(rng, samples) * math.sqrt(rho)
        spectra = []
        for _ in range(2):
            x = common + _normal(rng, samples) * math.sqrt(1 - rho)
            interferer = np.zeros(samples, dtype=complex)
            interferer[lines] = _normal(rng, lines.sum()) * math.sqrt(power)
            x = x + np.fft.ifft(interferer) * math.sqrt(samples)
            y_re = np.rint(LEVEL * x.real).astype(np.int64)
            y_im = np.rint(LEVEL * x.imag).astype(np.int64)
            threshold = int(np.quantile(np.abs(np.concatenate([y_re, y_im])), 1 - OUTER_FRACTION))
            q = code_value(quantize_codes(y_re, threshold)) + 1j * code_value(quantize_codes(y_im, threshold))
            spectra.append((np.fft.fft(q)[left], np.fft.fft(x)[left]))
        for column in range(2):
            a, b = spectra[0][column], spectra[1][column]
            estimates[n, column] = (a * b.conj()).sum() / math.sqrt((np.abs(a) ** 2).sum() * (np.abs(b) ** 2).sum())
    return estimates


def efficiency_of_estimates(estimates):
    """SNR of the 2-bit column over that of the unquantized one."""
    def snr(values):
        return values.real.mean() / values.imag.std()
    return snr(estimates[:, 0]) / snr(estimates[:, 1])
