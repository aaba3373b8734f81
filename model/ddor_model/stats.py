import functools
import math
from dataclasses import dataclass

import numpy as np

from . import correlator, feeder, fit, pfb, tables
from .frontend import OUTER_FRACTION, code_value, droop, quantize_codes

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
    nu = np.fft.fftfreq(length, 1 / SAMPLE_RATE)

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

    comb_index = [(COMB_BIN + 16 * m) * frames for m in range(-4, 4)]
    streams = {"local": np.zeros((span, channels), dtype=complex),
               "remote": np.zeros((length, channels), dtype=complex)}
    instrument = {"local": rng.uniform(0, 1, channels), "remote": rng.uniform(0, 1, channels)}
    records = {"local": np.zeros((2, 8, 8, 2), dtype=np.int64), "remote": np.zeros((2, 8, 8, 2), dtype=np.int64)}
    fringe_start = np.zeros(channels)
    zones = []
    for m in ALIAS_ZONES:
        zone = nu + 8e6 * m
        sky_freq = (zone + 40e6) % 80e6 - 40e6
        zones.append((cic_response(zone, cic_order), np.exp(-2j * np.pi * sky_freq * tau0)))
    for c in range(channels):
        sky_local = np.zeros(length, dtype=complex)
        noise = {"local": np.zeros(length, dtype=complex), "remote": np.zeros(length, dtype=complex)}
        for h, envelope in zones:
            sky = _normal(rng, length) * math.sqrt(rho)
            sky_local += h * sky * envelope
            noise["remote"] += h * (sky + _normal(rng, length) * math.sqrt(1 - rho))
            noise["local"] += h * _normal(rng, length) * math.sqrt(1 - rho)
        for index in comb_index:
            for station in noise:
                noise[station][index] += math.sqrt(COMB_POWER * length) * cic_response(nu[index], cic_order)
        if interferer is not None:
            lines = interference_lines(frames)
            for station in noise:
                noise[station][lines] += math.sqrt(interference_power(frames, cic_order)) * _normal(interferer, len(lines))
        scale = math.sqrt(length)

        # sky with its fringe phase, noise and comb, instrument phase
        fringe = centres[c] * (tau0 + delay_rate * u / SAMPLE_RATE)
        local = np.fft.ifft(sky_local)[u % length] * np.exp(-2j * np.pi * fringe)
        local += np.fft.ifft(noise["local"])[u % length]
        remote = np.fft.ifft(noise["remote"])
        if case.kind == "dor":
            amplitude = math.sqrt(tone_power) * cic_response(TONE_BIN * BIN_HZ, cic_order) / scale
            tone_hz = TONE_BIN * BIN_HZ + centres[c] * delay_rate
            phase0 = rng.uniform(0, 1)
            remote += amplitude * np.exp(2j * np.pi * (tone_hz * t / SAMPLE_RATE + phase0))
            local += amplitude * np.exp(2j * np.pi * (tone_hz * (u / SAMPLE_RATE - tau0) + phase0) - 2j * np.pi * fringe)
        streams["local"][:, c] = local * scale * np.exp(2j * np.pi * instrument["local"][c])
        streams["remote"][:, c] = remote * scale * np.exp(2j * np.pi * instrument["remote"][c])
        fringe_start[c] = centres[c] * (tau0 - residual + delay_rate * model_delay / SAMPLE_RATE)

        # phase-cal records of one second, tone 0 carries the instrument phase
        band, slot = divmod(c, 8)
        n = np.arange(8)
        for station in records:
            bins = sum(PCAL_TONE * np.exp(2j * np.pi * (m * n / 8 + instrument[station][c])) for m in range(8))
            bins = bins + PCAL_NOISE * _normal(rng, 8)
            records[station][band, slot, :, 0] = np.rint(bins.real)
            records[station][band, slot, :, 1] = np.rint(bins.imag)

    # droop compensator and 2-bit quantizer
    codes = {}
    thresholds = []
    level = droop_level(cic_order)
    taps = droop_taps(cic_order)
    for station, x in streams.items():
        d_re = np.rint(level * x.real).astype(np.int64)
        d_im = np.rint(level * x.imag).astype(np.int64)
        y_re = np.stack([droop(d_re[:, c], taps=taps) for c in range(channels)], axis=1)
        y_im = np.stack([droop(d_im[:, c], taps=taps) for c in range(channels)], axis=1)
        magnitude = np.abs(np.concatenate([y_re, y_im]))
        threshold = np.quantile(magnitude, 1 - OUTER_FRACTION, axis=0).astype(np.int64)
        codes[station] = (quantize_codes(y_re, threshold), quantize_codes(y_im, threshold))
        thresholds.append(int(threshold.mean()))

    # feeder: delay model, local read, fringe rotation
    rate_turns = np.array(centres) * delay_rate * 128 / SAMPLE_RATE
    phases = list(fringe_start % 1) + [0.0] * (16 - channels)
    rates = list(rate_turns) + [0.0] * (16 - channels)
    model = feeder.DelayModel()
    model.arm(0, feeder.segment_for(0, model_delay, 0.0, phases, rates))
    frame_models = [model.frame(f) for f in range(frames)]
    theta = np.stack([m.fringe_phase()[:channels].T for m in frame_models])
    position = np.arange(128)[None, :, None]
    remote_re, remote_im = feeder.fringe_rotate(codes["remote"][0].reshape(frames, 128, channels),
                                                codes["remote"][1].reshape(frames, 128, channels),
                                                theta, True, position, FRINGE_STEPS)
    read = (np.arange(frames)[:, None] * 128 + np.arange(128)[None, :]
            + np.array([m.integer_delay for m in frame_models])[:, None])
    local_re = code_value(codes["local"][0][read])
    local_im = code_value(codes["local"][1][read])
    tau_f = np.array([m.fractional_delay for m in frame_models])

    # filter banks and correlator, one band at a time
    banks = [np.zeros((8, 128, 4), dtype=np.int64), np.zeros((8, 128, 4), dtype=np.int64)]
    for band in range((channels + 7) // 8):
        part = slice(8 * band, min(channels, 8 * band + 8))
        width = part.stop - part.start
        good = np.ones((frames, 128), dtype=bool)
        L_re, L_im, L_good = pfb.Engine.local(width).run(local_re[..., part], local_im[..., part], good)
        R_re, R_im, R_good = pfb.Engine.remote(width).run(remote_re[..., part], remote_im[..., part], good)
        total, valid = correlator.correlate(L_re, L_im, R_re, R_im, tau_f, L_good, R_good,
                                            REQUANTIZE_SHIFT, REQUANTIZE_SHIFT)

        # a masked bin adds nothing to any of its words
        if case.masked:
            total[:, list(INTERFERENCE_BINS), :] = 0
        banks[band][:width] = total
        if band == 0:
            peak = max(np.abs(L_re).max(), np.abs(R_re).max())
            spread = float(np.std(np.concatenate([L_re[pfb.TAPS - 1:].ravel(), R_re[pfb.TAPS - 1:].ravel()])))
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
