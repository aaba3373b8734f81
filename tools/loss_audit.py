#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from ddor_model import correlator, feeder, fit, pfb, stats, tables  # noqa: E402

STAGES = ("droop_input", "droop_rounding", "droop_shape", "quantizer", "fringe_table",
          "pfb_rounding", "fft_rounding", "requantize", "fraction_table")
LAGS = pfb.TAPS - 1
BIN_SPREAD = 2
CODE_POWER = 1 - stats.OUTER_FRACTION + 9 * stats.OUTER_FRACTION
THRESHOLD_STEP = 1 / 32
ALIAS_PHASES = 64


class AuditError(RuntimeError):
    pass


def configurations():
    """Chain settings: stages replaced by their ideal, and a threshold scale."""
    every = frozenset(STAGES)
    runs = [("model", frozenset(), 1.0)]
    runs += [(f"{stage} ideal", frozenset([stage]), 1.0) for stage in STAGES]
    runs += [("comb cancelled at the quantizer input", frozenset(["comb_cancel"]), 1.0),
             ("all ideal", every, 1.0), ("all ideal but droop response", every - {"droop_shape"}, 1.0),
             ("threshold high by 1/32", frozenset(), 1 + THRESHOLD_STEP),
             ("threshold low by 1/32", frozenset(), 1 - THRESHOLD_STEP)]
    return runs


def check_configurations():
    every = frozenset(STAGES)
    return [("ideal", every, 1.0), ("quantizer only", every - {"quantizer"}, 1.0)]


# fixed-point steps on float64, exact for the integer inputs of the model

def rnd(a, s):
    return np.floor(np.asarray(a, dtype=float) / 2.0 ** s + 0.5) if s else np.asarray(a, dtype=float)


def sat(a, w):
    return np.clip(a, -(2.0 ** (w - 1)), 2.0 ** (w - 1) - 1)


# generated trial, as stats.simulate draws it

def generate(case, seed, flat=False, comb=True, residual_zero=False, integer_delay=False):
    rng = np.random.default_rng(seed)
    centres = stats.channel_plan(case.kind)
    channels = len(centres)
    frames = case.spectra + pfb.TAPS - 1
    length = 128 * frames
    nu = np.fft.fftfreq(length, 1 / stats.SAMPLE_RATE)

    residual = rng.uniform(-stats.RESIDUAL_SPAN, stats.RESIDUAL_SPAN)
    model_delay = 16 + rng.uniform(0, 8)
    if residual_zero:
        residual = 0.0
    if integer_delay:
        model_delay = float(round(model_delay))
    tau0 = model_delay / stats.SAMPLE_RATE + residual
    delay_rate = case.rate_hz / stats.REFERENCE_HZ
    integer_delay = math.floor(model_delay)
    span = length + integer_delay + 1
    u = np.arange(span)
    rho = stats.quasar_correlation(case.snr, case.spectra)

    comb_index = [(stats.COMB_BIN + 16 * m) * frames for m in range(-4, 4)]
    streams = {"local": np.zeros((span, channels), dtype=complex), "remote": np.zeros((length, channels), dtype=complex)}
    sky_zones = [{"local": np.zeros((span, channels), dtype=complex), "remote": np.zeros((length, channels), dtype=complex)}
                 for _ in stats.ALIAS_ZONES]
    combs = {"local": np.zeros((span, channels), dtype=complex), "remote": np.zeros((length, channels), dtype=complex)}
    instrument = {"local": rng.uniform(0, 1, channels), "remote": rng.uniform(0, 1, channels)}
    records = {"local": np.zeros((2, 8, 8, 2), dtype=np.int64), "remote": np.zeros((2, 8, 8, 2), dtype=np.int64)}
    fringe_start = np.zeros(channels)
    zones = []
    for m in stats.ALIAS_ZONES:
        zone = nu + 8e6 * m
        sky_freq = (zone + 40e6) % 80e6 - 40e6
        response = stats.cic_response(zone)
        if flat:
            response = np.full(length, 1.0 if m == 0 else 0.0)
        zones.append((response, np.exp(-2j * np.pi * sky_freq * tau0)))
    scale = math.sqrt(length)
    for c in range(channels):
        sky_local = np.zeros(length, dtype=complex)
        noise = {"local": np.zeros(length, dtype=complex), "remote": np.zeros(length, dtype=complex)}
        coherent = []
        for h, envelope in zones:
            sky = stats._normal(rng, length) * math.sqrt(rho)
            sky_local += h * sky * envelope
            coherent.append({"local": h * sky * envelope, "remote": h * sky})
            noise["remote"] += h * (sky + stats._normal(rng, length) * math.sqrt(1 - rho))
            noise["local"] += h * stats._normal(rng, length) * math.sqrt(1 - rho)
        comb_lines = np.zeros(length, dtype=complex)
        for index in comb_index:
            if comb:
                comb_lines[index] = math.sqrt(stats.COMB_POWER * length) * stats.cic_response(nu[index])
        for station in noise:
            noise[station] += comb_lines

        # sky with its fringe phase, noise and comb, instrument phase
        fringe = centres[c] * (tau0 + delay_rate * u / stats.SAMPLE_RATE)
        rotate = np.exp(-2j * np.pi * fringe)
        local = np.fft.ifft(sky_local)[u % length] * rotate + np.fft.ifft(noise["local"])[u % length]
        turn = {station: scale * np.exp(2j * np.pi * instrument[station][c]) for station in streams}
        streams["local"][:, c] = local * turn["local"]
        streams["remote"][:, c] = np.fft.ifft(noise["remote"]) * turn["remote"]
        combs["local"][:, c] = np.fft.ifft(comb_lines)[u % length] * turn["local"]
        combs["remote"][:, c] = np.fft.ifft(comb_lines) * turn["remote"]
        for zone, part in zip(sky_zones, coherent):
            zone["local"][:, c] = np.fft.ifft(part["local"])[u % length] * rotate * turn["local"]
            zone["remote"][:, c] = np.fft.ifft(part["remote"]) * turn["remote"]
        fringe_start[c] = centres[c] * (tau0 - residual + delay_rate * model_delay / stats.SAMPLE_RATE)

        band, slot = divmod(c, 8)
        n = np.arange(8)
        for station in records:
            bins = sum(stats.PCAL_TONE * np.exp(2j * np.pi * (m * n / 8 + instrument[station][c])) for m in range(8))
            bins = bins + stats.PCAL_NOISE * stats._normal(rng, 8)
            records[station][band, slot, :, 0] = np.rint(bins.real)
            records[station][band, slot, :, 1] = np.rint(bins.imag)

    rate_turns = np.array(centres) * delay_rate * 128 / stats.SAMPLE_RATE
    model = feeder.DelayModel()
    model.arm(0, feeder.segment_for(0, model_delay, 0.0, list(fringe_start % 1) + [0.0] * (16 - channels),
                                    list(rate_turns) + [0.0] * (16 - channels)))
    frame_models = [model.frame(f) for f in range(frames)]
    return {
        "streams": streams, "sky_zones": sky_zones, "combs": combs, "records": records, "residual": residual, "channels": channels,
        "frames": frames, "theta": np.stack([m.fringe_phase()[:channels].T for m in frame_models]),
        "read": (np.arange(frames)[:, None] * 128 + np.arange(128)[None, :]
                 + np.array([m.integer_delay for m in frame_models])[:, None]),
        "tau_f": np.array([m.fractional_delay for m in frame_models]), "instrument": instrument, "zones": zones,
    }


# stages, each fixed as in the model or ideal

def droop_fixed(d):
    taps = stats.droop_taps(stats.CIC_ORDER).astype(float)
    total = sum(taps[j] * np.concatenate([np.zeros((j,) + d.shape[1:]), d[:len(d) - j]]) for j in range(7))
    return total


def flat_response(zones, length):
    """Droop response that makes the summed zones flat, with the design taps' gain and delay."""
    power = sum(np.abs(h) ** 2 for h, _ in zones)
    f = np.fft.fftfreq(length)
    gain = float(stats.droop_taps(stats.CIC_ORDER).sum()) / 4096
    with np.errstate(divide="ignore"):
        response = np.where(power > 0, gain / np.sqrt(np.maximum(power, 1e-30)), 0.0)
    return response * np.exp(-2j * np.pi * f * 3)


def droop_stage(d, ideal, zones, length):
    if "droop_shape" in ideal:
        # whole-stream filter in the frequency domain, the stream being one period of its spectrum
        response = flat_response(zones, length)
        spectrum = np.fft.fft(d[:length], axis=0) * response[:, None]
        y = np.fft.ifft(spectrum, axis=0)
        y = np.concatenate([y, y[:len(d) - length]])
        return y.real, y.imag, True
    out = []
    for part in (d.real, d.imag):
        total = droop_fixed(part)
        out.append(total / 4096 if "droop_rounding" in ideal else sat(rnd(total, 12), 16))
    return out[0], out[1], "droop_rounding" in ideal


def quantizer_stage(y_re, y_im, ideal, threshold_scale):
    magnitude = np.abs(np.concatenate([y_re, y_im]))
    threshold = np.quantile(magnitude, 1 - stats.OUTER_FRACTION, axis=0)
    if "quantizer" in ideal:
        gain = np.sqrt(CODE_POWER / np.mean(np.concatenate([y_re, y_im]) ** 2, axis=0))
        return y_re * gain, y_im * gain, gain
    threshold = np.floor(threshold) * threshold_scale
    value = []
    for y in (y_re, y_im):
        value.append(np.where(y >= threshold, 3.0, np.where(y >= 0, 1.0, np.where(y > -threshold, -1.0, -3.0))))
    return value[0], value[1], None


def rotation_stage(v_re, v_im, theta, ideal):
    if "fringe_table" in ideal:
        angle = 2 * np.pi * theta / 2.0 ** 32
        cos, sin = 127 * np.cos(angle), 127 * np.sin(angle)
    else:
        index = feeder.rotation_index(theta, np.arange(128)[None, :, None], stats.FRINGE_STEPS)
        cos, sin = (table[index].astype(float) for table in tables.fringe_table(stats.FRINGE_STEPS))
    return v_re * cos + v_im * sin, v_im * cos - v_re * sin


def fir_stage(x, shift, ideal):
    """x (C, F, 128) frames; zero history as in the trial."""
    padded = np.concatenate([np.zeros(x.shape[:-2] + (pfb.TAPS - 1, 128)), x], axis=-2)
    frames = x.shape[-2]
    coefficients = pfb.PFB_NP.astype(float)
    total = np.zeros(x.shape)
    for q in range(pfb.TAPS):
        total += coefficients[128 * q:128 * (q + 1)] * padded[..., q:q + frames, :]
    if "pfb_rounding" in ideal:
        return total / 2.0 ** shift
    return sat(rnd(total, shift), pfb.WIDTH)


def _twiddles(n):
    wr, wi, active = pfb._TWIDDLES[n]
    return wr.astype(float), wi.astype(float), active


def fft_fixed(x_re, x_im):
    """The radix-2^2 transform of pfb.fft on float arrays."""
    n = x_re.shape[-1]

    def bf(a_re, a_im, b_re, b_im):
        return rnd(a_re + b_re, 1), rnd(a_im + b_im, 1), rnd(a_re - b_re, 1), rnd(a_im - b_im, 1)

    if n == 2:
        s_re, s_im, d_re, d_im = bf(x_re[..., :1], x_im[..., :1], x_re[..., 1:], x_im[..., 1:])
        return np.concatenate([s_re, d_re], axis=-1), np.concatenate([s_im, d_im], axis=-1)
    half, quarter = n // 2, n // 4
    s_re, s_im, d_re, d_im = bf(x_re[..., :half], x_im[..., :half], x_re[..., half:], x_im[..., half:])
    a_re = np.stack([s_re[..., :quarter], d_re[..., :quarter]], axis=-2)
    a_im = np.stack([s_im[..., :quarter], d_im[..., :quarter]], axis=-2)
    b_re = np.stack([s_re[..., quarter:], sat(d_im[..., quarter:], 18)], axis=-2)
    b_im = np.stack([s_im[..., quarter:], sat(-d_re[..., quarter:], 18)], axis=-2)
    p_re, p_im, m_re, m_im = bf(a_re, a_im, b_re, b_im)
    v_re = np.stack([p_re, m_re], axis=-2).reshape(x_re.shape)
    v_im = np.stack([p_im, m_im], axis=-2).reshape(x_im.shape)
    wr, wi, active = _twiddles(n)
    t_re = sat(rnd(v_re * wr - v_im * wi, 16), pfb.WIDTH)
    t_im = sat(rnd(v_re * wi + v_im * wr, 16), pfb.WIDTH)
    v_re = np.where(active, t_re, v_re)
    v_im = np.where(active, t_im, v_im)
    blocks_re = v_re.reshape(x_re.shape[:-1] + (4, quarter))[..., [0, 2, 1, 3], :]
    blocks_im = v_im.reshape(x_im.shape[:-1] + (4, quarter))[..., [0, 2, 1, 3], :]
    y_re, y_im = fft_fixed(blocks_re, blocks_im)
    return (np.swapaxes(y_re, -1, -2).reshape(x_re.shape), np.swapaxes(y_im, -1, -2).reshape(x_im.shape))


def fft_stage(v_re, v_im, ideal):
    if "fft_rounding" in ideal:
        spectrum = np.fft.fft(v_re + 1j * v_im, axis=-1) / 128
        return spectrum.real, spectrum.imag
    return fft_fixed(v_re, v_im)


def requantize_stage(x, ideal):
    if "requantize" in ideal:
        return x / 2.0 ** stats.REQUANTIZE_SHIFT
    return np.clip(rnd(x, stats.REQUANTIZE_SHIFT), -correlator.LIMIT, correlator.LIMIT)


def fraction_stage(r_re, r_im, tau_f, ideal):
    tau_f = np.asarray(tau_f, dtype=np.int64)[:, None, None]
    if "fraction_table" in ideal:
        angle = -2 * np.pi * correlator.KK * tau_f / 2.0 ** 23
        rotated = (r_re + 1j * r_im) * np.exp(1j * angle) * (511 / 512)
        return rotated.real, rotated.imag
    index = correlator.frac_index(tau_f)
    cos, sin = tables.FD_COS_NP[index].astype(float), tables.FD_SIN_NP[index].astype(float)
    return rnd(r_re * cos - r_im * sin, 9), rnd(r_re * sin + r_im * cos, 9)


def chain(trial, ideal, threshold_scale=1.0, streams=None, gains=None):
    """Spectra (F, C, 128) of both stations as the correlator multiplies them: local, and remote
    after the fractional-delay turn. gains carries the ideal quantizer's scale from the full signal
    to the sky-only signal, so that an all-ideal chain stays linear."""
    frames = trial["frames"]
    length = 128 * frames
    out, used_gains = {}, {}
    for station in ("local", "remote"):
        x = (streams or trial["streams"])[station]
        d = stats.LEVEL * x
        if "droop_input" not in ideal:
            d = np.rint(d.real) + 1j * np.rint(d.imag)
        if "comb_cancel" in ideal and streams is None:
            # a replica of the comb, rounded to the droop input's integers, taken off ahead of the quantizer
            replica = stats.LEVEL * trial["combs"][station]
            d = d - (np.rint(replica.real) + 1j * np.rint(replica.imag))
        y_re, y_im, _ = droop_stage(d, ideal, trial["zones"], length)
        if gains is not None:
            gain = gains[station]
            v_re, v_im = y_re * gain, y_im * gain
        else:
            v_re, v_im, gain = quantizer_stage(y_re, y_im, ideal, threshold_scale)
        used_gains[station] = gain
        if station == "remote":
            v_re = v_re.reshape(frames, 128, -1)
            v_im = v_im.reshape(frames, 128, -1)
            v_re, v_im = rotation_stage(v_re, v_im, trial["theta"], ideal)
            shift = pfb.REMOTE_SHIFT
        else:
            v_re, v_im = v_re[trial["read"]], v_im[trial["read"]]
            shift = pfb.LOCAL_SHIFT
        # (F, 128, C) to (C, F, 128)
        x_re = np.moveaxis(v_re, -1, 0)
        x_im = np.moveaxis(v_im, -1, 0)
        f_re, f_im = fir_stage(x_re, shift, ideal), fir_stage(x_im, shift, ideal)
        s_re, s_im = fft_stage(f_re, f_im, ideal)
        s_re = np.moveaxis(requantize_stage(s_re, ideal), 0, 1)
        s_im = np.moveaxis(requantize_stage(s_im, ideal), 0, 1)
        if station == "remote":
            s_re, s_im = fraction_stage(s_re, s_im, trial["tau_f"], ideal)
        out[station] = (s_re + 1j * s_im)[pfb.TAPS - 1:]
    return out, used_gains


# trial statistics

def fit_weights(kind="quasar", comb_excluded=True, every_bin=False):
    if every_bin:
        return np.ones(128)
    config = stats.fit_config(kind, comb_excluded)
    return np.where(config.used_bins(0), np.array(stats.trial_weights(), dtype=float), 0.0)


def lag_products(a, b):
    """sum over s and channels of a[s, k] conj(b[s + lag, k + d]), (2 LAGS + 1, 2 BIN_SPREAD + 1, 128)."""
    spectra = a.shape[0]
    out = np.zeros((2 * LAGS + 1, 2 * BIN_SPREAD + 1, 128), dtype=complex)
    for i, lag in enumerate(range(-LAGS, LAGS + 1)):
        first, last = max(0, -lag), spectra - max(0, lag)
        for j, d in enumerate(range(-BIN_SPREAD, BIN_SPREAD + 1)):
            shifted = np.roll(b[first + lag:last + lag], -d, axis=-1)
            out[i, j] = np.einsum("sck,sck->k", a[first:last], shifted.conj())
    return out



def trial_statistics(trial, configs, weights):
    """Sums over one trial for every chain setting, and the ideal sky terms."""
    every = frozenset(STAGES)
    reference, gains = chain(trial, every)
    zones = [chain(trial, every, streams=zone, gains=gains)[0] for zone in trial["sky_zones"]]
    coherent = {station: sum(zone[station] for zone in zones) for station in ("local", "remote")}
    spectra, channels = reference["local"].shape[:2]
    result = {
        "sky": np.einsum("sck,sck->ck", coherent["local"], coherent["remote"].conj()),
        "sky_zones": np.stack([np.einsum("sck,sck->ck", zone["local"], zone["remote"].conj()) for zone in zones]),
        "sky_lags": np.stack([lag_products(coherent["local"][:, c:c + 1], coherent["remote"][:, c:c + 1])
                              for c in range(channels)]),
        "spectra": spectra,
        "channels": channels,
        "configs": {},
    }
    for name, ideal, threshold_scale in configs:
        out = reference if (ideal == every and threshold_scale == 1.0) else chain(trial, ideal, threshold_scale)[0]
        entry = {}
        for station in ("local", "remote"):
            y, z = out[station], reference[station]
            entry[station] = {
                "gain_num": np.einsum("sck,sck->k", y, z.conj()),
                "gain_den": (np.abs(z) ** 2).sum(axis=(0, 1)),
                "lags": lag_products(y, y),
            }
        entry["sums"] = np.einsum("sck,sck,k->c", out["local"], out["remote"].conj(), weights)
        result["configs"][name] = entry
    return result


def _mirror(values):
    """values[lag, d][k] to values[-lag, -d][k + d]."""
    flipped = values[..., ::-1, ::-1, :]
    return np.stack([np.roll(flipped[..., j, :], -d, axis=-1)
                     for j, d in enumerate(range(-BIN_SPREAD, BIN_SPREAD + 1))], axis=-2)


def efficiency(statistics, name, weights, rho):
    """Channel-sum SNR over that of an ideal, unquantized 8 MHz channel, from the summed trials.

    Signal: sum over bins of w g_local conj(g_remote) S, with g the regression gain of the chain on
    the ideal chain and S the ideal chain's sky cross power. Noise: sum over lags and neighbouring
    bins of w w' A_local conj(A_remote), with A the chain's own lag covariances, less the sky
    self-noise that lies along the signal.
    """
    if not statistics:
        raise AuditError("no trials to measure")
    spectra, channels = statistics[0]["spectra"], statistics[0]["channels"]
    lag_span = np.arange(-LAGS, LAGS + 1)
    pairs_at_lag = (spectra - np.abs(lag_span)).astype(float)
    spread = range(-BIN_SPREAD, BIN_SPREAD + 1)
    pair = np.stack([weights * np.roll(weights, -d) for d in spread])
    g, lags = {}, {}
    for station in ("local", "remote"):
        entries = [s["configs"][name][station] for s in statistics]
        g[station] = sum(e["gain_num"] for e in entries) / sum(e["gain_den"] for e in entries)
        lags[station] = (sum(e["lags"] for e in entries)
                         / (pairs_at_lag * channels * len(statistics))[:, None, None])
    variance = (pairs_at_lag[:, None, None] * pair[None] * lags["local"] * lags["remote"].conj()).sum().real
    transfer = g["local"] * g["remote"].conj()
    transfer_lag = np.stack([g["local"] * np.roll(g["remote"], -d).conj() for d in spread])

    # sky lag structure averaged over every channel sum, each turned to its own phase, because the
    # products of one channel's noisy lag estimates would be biased by its self-noise
    turned = [s["sky_lags"] * (np.conj(phase) / np.abs(phase))[:, None, None, None]
              for s in statistics for phase in [(weights * s["sky"]).sum(axis=1)]]
    cross = np.concatenate(turned).mean(axis=0) / pairs_at_lag[:, None, None] * transfer_lag
    signal_mean = np.mean([np.abs((weights * transfer * s["sky"]).sum(axis=1)) for s in statistics])
    along = (pairs_at_lag[:, None, None] * pair * cross * _mirror(cross)).sum().real / signal_mean ** 2

    # the aliased sky of zones +1 and -1 turns by +psi and -psi against the channel's own sky, with psi
    # set by the model delay, so its share of the signal is averaged over psi rather than sampled
    psi = np.exp(2j * np.pi * np.arange(ALIAS_PHASES) / ALIAS_PHASES)[:, None]
    turns = [np.ones_like(psi)] + [psi if m == 1 else psi.conj() for m in stats.ALIAS_ZONES[1:]]
    inverse, residuals = [], []
    for s in statistics:
        parts = [(weights * transfer * zone).sum(axis=1) for zone in s["sky_zones"]]
        signal = sum(turn * part[None, :] for turn, part in zip(turns, parts))
        inverse.extend((variance / (2 * np.abs(signal) ** 2) - along / 2).mean(axis=0))
        realized = (weights * transfer * s["sky"]).sum(axis=1)
        phase = np.angle(s["configs"][name]["sums"] * realized.conj())
        residuals.extend(phase - np.angle(np.exp(1j * phase).mean()))
    if not np.all(np.isfinite(inverse)) or variance <= 0:
        raise AuditError(f"{name}: the noise or signal sum is not finite")
    ideal = rho * math.sqrt(2 * 128 * spectra)
    snr = 1 / math.sqrt(np.mean(inverse))
    # the common phase of a trial carries no delay, so it is taken out of the scatter
    spread = np.mean(np.square(residuals)) * channels / (channels - 1)
    scatter = 1 / math.sqrt(spread) if spread > 0 else math.inf
    return {"efficiency": snr / ideal, "snr": snr, "scatter_snr": scatter, "channel_sums": len(residuals),
            "gain_local": g["local"], "gain_remote": g["remote"], "variance": variance, "along": along}


def matched_weights(statistics, name):
    """Bin weights that maximize the channel-sum SNR of a chain, neglecting the covariance between
    bins: signal over noise of each bin, scaled to 255 and rounded."""
    spectra, channels = statistics[0]["spectra"], statistics[0]["channels"]
    pairs_at_lag = (spectra - np.abs(np.arange(-LAGS, LAGS + 1))).astype(float)
    g, lags = {}, {}
    for station in ("local", "remote"):
        entries = [s["configs"][name][station] for s in statistics]
        g[station] = sum(e["gain_num"] for e in entries) / sum(e["gain_den"] for e in entries)
        lags[station] = (sum(e["lags"][:, BIN_SPREAD] for e in entries) / (pairs_at_lag * channels * len(statistics))[:, None])
    signal = np.abs(g["local"] * g["remote"].conj() * np.mean([np.abs(s["sky_zones"][0]).mean(axis=0) for s in statistics], axis=0))
    noise = (pairs_at_lag[:, None] * lags["local"] * lags["remote"].conj()).sum(axis=0).real
    optimum = signal / noise
    optimum[(np.arange(128) & 15) == stats.COMB_BIN] = 0
    return np.floor(255 * optimum / optimum.max() + 0.5)


def profile_weights(order=stats.CIC_ORDER, loss=0.881):
    """Alias share over the expected power after the droop compensator and the 2-bit quantizer,
    with the quantizer noise taken as white, scaled to 255 and rounded."""
    kk = pfb.signed_bin(np.arange(128))
    f = kk / 128
    taps = stats.droop_taps(order).astype(float) / 4096
    droop_gain = np.abs(np.exp(-2j * np.pi * np.outer(f, np.arange(7))) @ taps) ** 2
    aliases = np.array([sum(fit._cic_power(k * stats.BIN_HZ + 8e6 * m, order) for m in range(10)) for k in kk])
    power = droop_gain * aliases / fit._cic_power(0.0, order)
    power = loss * power / power.mean() + (1 - loss)
    share = np.array([fit.alias_fraction(int(k), order) for k in kk])
    weights = share / power
    weights[(np.arange(128) & 15) == stats.COMB_BIN] = 0
    return np.floor(255 * weights / weights.max() + 0.5)


# fit against float estimators on the same channel sums

def tone_phase_float(bins):
    value = (bins[:, 0] + 1j * bins[:, 1]).sum()
    return np.angle(value)


def comb_phase_float(local, remote):
    """Calibration phase from every tone of the comb: the phase of the sum over the eight tones of
    local times conjugate remote, the phase at the tones' mean frequency when the instrumental
    phase runs linearly across the channel."""
    n = np.arange(8)
    turn = np.exp(-2j * np.pi * np.outer(n, n) / 8)
    tones = {name: turn @ (bins[:, 0] + 1j * bins[:, 1]) for name, bins in (("local", local), ("remote", remote))}
    return np.angle((tones["local"] * tones["remote"].conj()).sum())


def pcal_records(instrument, channels, rng):
    records = {"local": np.zeros((2, 8, 8, 2), dtype=np.int64), "remote": np.zeros((2, 8, 8, 2), dtype=np.int64)}
    n = np.arange(8)
    for c in range(channels):
        for station in records:
            bins = sum(stats.PCAL_TONE * np.exp(2j * np.pi * (m * n / 8 + instrument[station][c])) for m in range(8))
            bins = bins + stats.PCAL_NOISE * stats._normal(rng, 8)
            records[station][c // 8, c % 8, :, 0] = np.rint(bins.real)
            records[station][c // 8, c % 8, :, 1] = np.rint(bins.imag)
    return records


def fit_draws(trial, sky, snr, draws, seed, noise_level=27000.0):
    """Delay errors (s) of eight estimators on banks with the trial's sky cross spectrum and fresh
    bin and phase-calibration noise, the bin noise giving each channel sum the SNR snr.

    Columns: least squares with the true calibration; least squares, weighted least squares with
    weights |V|^2 as the fit takes them, and the fit, each with the calibration of tone 0 of the
    records; the same three with the calibration of all eight tones; the fit on banks turned by
    the tone-0 calibration beforehand, which must match the fit itself."""
    rng = np.random.default_rng(seed)
    weights = fit_weights()
    config = stats.fit_config("quasar")
    channels = trial["channels"]
    expected = (weights * sky).sum(axis=1)
    amplitude = noise_level * math.sqrt((weights ** 2).sum() / 2) * snr / np.abs(expected)
    signal = sky * amplitude[:, None]
    kk = pfb.signed_bin(np.arange(128))
    freq = np.array([config.freq[c] + fit.div(int((weights * kk).sum()) << fit.FREQ_FRACTION_BITS,
                                                int(weights.sum())) for c in range(channels)], dtype=float)
    freq_hz = freq / 256 * stats.BIN_HZ
    centred = freq_hz - freq_hz.mean()
    truth = trial["residual"]
    true_cal = 2 * np.pi * (trial["instrument"]["local"] - trial["instrument"]["remote"])
    errors = []
    for _ in range(draws):
        noise = noise_level * (rng.standard_normal(sky.shape) + 1j * rng.standard_normal(sky.shape)) / math.sqrt(2)
        cross = np.rint((signal + noise).real) + 1j * np.rint((signal + noise).imag)
        records = pcal_records(trial["instrument"], channels, rng)
        record_cal = np.array([tone_phase_float(records["local"][c // 8, c % 8])
                               - tone_phase_float(records["remote"][c // 8, c % 8]) for c in range(channels)])
        comb_cal = np.array([comb_phase_float(records["local"][c // 8, c % 8], records["remote"][c // 8, c % 8])
                             for c in range(channels)])
        banks = [np.zeros((8, 128, 4), dtype=np.int64) for _ in range(2)]
        for c in range(channels):
            banks[c // 8][c % 8, :, 0] = cross[c].real.astype(np.int64)
            banks[c // 8][c % 8, :, 1] = cross[c].imag.astype(np.int64)
        sums = (weights * cross).sum(axis=1)
        row = []
        for cal, weighted in ((true_cal, False), (record_cal, False), (record_cal, True), (comb_cal, False),
                              (comb_cal, True)):
            turned = sums * np.exp(-1j * cal) * np.exp(2j * np.pi * freq_hz * truth)
            w = np.abs(sums) ** 2 if weighted else np.ones(channels)
            phase = np.angle(turned * np.conj((w * turned / np.abs(turned)).sum()))
            f = freq_hz - (w * freq_hz).sum() / w.sum()
            slope = (w * f * phase).sum() / (w * f ** 2).sum()
            row.append(-slope / (2 * np.pi))
        calibration = fit.Calibration(0, records["local"], records["remote"])
        shifts = [(stats.REQUANTIZE_SHIFT,) * 2] * 2
        result = fit.fit(banks, shifts, config, calibration, 0, bin_table=stats.trial_weights())
        row.insert(3, result.delay_seconds(stats.SAMPLE_RATE) - truth)
        for cal in (comb_cal, record_cal):
            turned = [np.zeros((8, 128, 4), dtype=np.int64) for _ in range(2)]
            for c in range(channels):
                rotated = cross[c] * np.exp(-1j * cal[c])
                turned[c // 8][c % 8, :, 0] = np.rint(rotated.real).astype(np.int64)
                turned[c // 8][c % 8, :, 1] = np.rint(rotated.imag).astype(np.int64)
            result = fit.fit(turned, shifts, config, None, 0, bin_table=stats.trial_weights())
            row.append(result.delay_seconds(stats.SAMPLE_RATE) - truth)
        errors.append(row)
    return np.array(errors), stats.cramer_rao(centred + stats.REFERENCE_HZ, snr)


# front end ahead of the droop compensator, outside the delay statistics

def front_end_coherence(seed, samples=10 << 18, sigma=375.0, freq_hz=10.25e6):
    """Per-bin coherence of the model's mixer, CIC and droop-input rounding with the exact chain,
    on white ADC noise of standard deviation sigma (12 bits)."""
    from ddor_model import frontend

    rng = np.random.default_rng(seed)
    x = np.clip(np.rint(sigma * rng.standard_normal(samples)), -2048, 2047).astype(np.int64)
    word = frontend.freq_word(freq_hz)
    m_re, m_im = frontend.nco_mix(x, word, 0)
    fixed = frontend.cic_to_droop(frontend.cic(m_re)) + 1j * frontend.cic_to_droop(frontend.cic(m_im))
    phase = 2 * np.pi * (word * np.arange(samples, dtype=float) % 2 ** 32) / 2 ** 32
    mixed = x * np.exp(-1j * phase) * 32767 / 2 ** 13
    ideal = np.zeros(samples // 10, dtype=complex)
    padded = np.concatenate([np.zeros(frontend.CIC_LENGTH - 1), mixed])
    for j in range(frontend.CIC_LENGTH):
        start = frontend.CIC_LENGTH - 1 + 9 - j
        ideal += tables.CIC_NP[j] * padded[start:start + samples:10]
    ideal /= 2 ** 15
    count = len(ideal) // 128
    a = np.fft.fft(fixed[:128 * count].reshape(count, 128), axis=1)
    b = np.fft.fft(ideal[:128 * count].reshape(count, 128), axis=1)
    coherence = np.abs((a * b.conj()).sum(axis=0)) / np.sqrt((np.abs(a) ** 2).sum(axis=0) * (np.abs(b) ** 2).sum(axis=0))
    return coherence, float(np.std(fixed.real))


# checks of the audit against the model

def check_reproduction(case, seed):
    """The all-fixed chain must give the model's fit result exactly."""
    trial = generate(case, seed)
    out, _ = chain(trial, frozenset())
    cross = np.einsum("sck,sck->ck", out["local"], out["remote"].conj())
    banks = [np.zeros((8, 128, 4), dtype=np.int64) for _ in range(2)]
    for c in range(trial["channels"]):
        banks[c // 8][c % 8, :, 0] = np.rint(cross[c].real).astype(np.int64)
        banks[c // 8][c % 8, :, 1] = np.rint(cross[c].imag).astype(np.int64)
    calibration = fit.Calibration(0, trial["records"]["local"], trial["records"]["remote"])
    ours = fit.fit(banks, [(stats.REQUANTIZE_SHIFT,) * 2] * 2, stats.fit_config(case.kind), calibration, 0,
                   bin_table=stats.trial_weights())
    model, residual, _ = stats.simulate(case, seed)
    if residual != trial["residual"] or ours.delay != model.delay or ours.sums != model.sums:
        raise AuditError(f"{case.name}, seed {seed}: the audit chain does not reproduce the model's fit "
                         f"(delay {ours.delay} against {model.delay})")
    return model.delay


def check_stages(seed):
    """Filter bank and transform of the audit against pfb on integer frames."""
    rng = np.random.default_rng(seed)
    x = rng.integers(-381, 382, size=(2, 12, 128))
    fixed = [fir_stage(x[i].astype(float), pfb.REMOTE_SHIFT, frozenset()) for i in range(2)]
    model = pfb.pfb_fir(x[0], x[1], pfb.REMOTE_SHIFT)
    if not (np.array_equal(fixed[0], model[0]) and np.array_equal(fixed[1], model[1])):
        raise AuditError("filter-bank FIR of the audit differs from pfb.pfb_fir")
    v = rng.integers(-(1 << 17), 1 << 17, size=(2, 12, 128))
    ours = fft_fixed(v[0].astype(float), v[1].astype(float))
    theirs = pfb.fft(v[0], v[1])
    if not (np.array_equal(ours[0], theirs[0]) and np.array_equal(ours[1], theirs[1])):
        raise AuditError("transform of the audit differs from pfb.fft")


def overlap_expected(spectra, rho):
    """Filter-bank efficiency of a flat channel summed over every bin, for a finite run of spectra and
    with the sky self-noise along the signal removed."""
    h = pfb.PFB_NP.astype(float).reshape(pfb.TAPS, pfb.POINTS)
    signal = variance = 0.0
    for p in range(pfb.POINTS):
        lags = np.correlate(h[:, p], h[:, p], "full")
        signal += lags[pfb.TAPS - 1]
        variance += ((1 - np.abs(np.arange(-LAGS, LAGS + 1)) / spectra) * lags ** 2).sum()
    return signal / math.sqrt(pfb.POINTS * variance) / math.sqrt(1 - rho ** 2)


def jackknife(statistics, name, weights, rho):
    """Efficiency and its delete-one-trial standard error."""
    if len(statistics) < 2:
        raise AuditError(f"{name}: at least two trials are needed for the error of an efficiency")
    full = efficiency(statistics, name, weights, rho)
    values = np.array([efficiency(statistics[:i] + statistics[i + 1:], name, weights, rho)["efficiency"]
                       for i in range(len(statistics))])
    count = len(values)
    full["error"] = math.sqrt((count - 1) / count * ((values - values.mean()) ** 2).sum())
    return full


def paired_ratio(errors, index, reference):
    """RMS of estimator index over that of reference on the same draws, with a delete-block error."""
    a, b = errors[:, index], errors[:, reference]
    value = math.sqrt((a ** 2).mean() / (b ** 2).mean())
    blocks = np.array_split(np.arange(len(a)), 20)
    values = [math.sqrt(np.delete(a, part) @ np.delete(a, part) / (np.delete(b, part) @ np.delete(b, part)))
              for part in blocks]
    spread = math.sqrt(19 / 20 * ((np.array(values) - np.mean(values)) ** 2).sum())
    return value, spread


# runs

SETUPS = {
    "flat channel, every bin": dict(flat=True, comb=False, residual_zero=True, integer_delay=True, every_bin=True),
    "CIC and aliases, every bin": dict(comb=False, residual_zero=True, integer_delay=True, every_bin=True),
    "fit weights": dict(comb=False, residual_zero=True, integer_delay=True, comb_excluded=False),
    "comb bins left out": dict(comb=False, residual_zero=True, integer_delay=True),
    "comb tones present": dict(residual_zero=True, integer_delay=True),
    "fractional model delay": dict(residual_zero=True),
    "residual delay (the trial)": dict(),
}


def setup_weights(options):
    return fit_weights(comb_excluded=options.get("comb_excluded", True), every_bin=options.get("every_bin", False))


def run_trial(job):
    case, seed, options, configs = job
    generation = {k: v for k, v in options.items() if k not in ("every_bin", "comb_excluded")}
    trial = generate(case, seed, **generation)
    return trial_statistics(trial, configs, setup_weights(options))


def run_fit(job):
    case, seed, snr, draws = job
    trial = generate(case, seed)
    every = frozenset(STAGES)
    reference, gains = chain(trial, every)
    zone, _ = chain(trial, every, streams=trial["sky_zones"][0], gains=gains)
    sky = np.einsum("sck,sck->ck", zone["local"], zone["remote"].conj())
    return fit_draws(trial, sky, snr, draws, seed + 7)


def run_front_end(seed):
    return front_end_coherence(seed)


def seeds(case_index, count):
    # the seeds of the delay statistics, so the trials are those of its run
    return [1_000_000 * case_index + trial for trial in range(count)]


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(x) for x in row) + " |" for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=12, help="trials of each quasar case")
    parser.add_argument("--setup-trials", type=int, default=6, help="trials of each ideal-chain setup")
    parser.add_argument("--fit-trials", type=int, default=16)
    parser.add_argument("--fit-draws", type=int, default=400, help="noise draws per fit trial")
    parser.add_argument("--processes", type=int, default=2)
    parser.add_argument("--out", help="markdown file for the tables")
    args = parser.parse_args()
    began = time.time()
    rho = stats.quasar_correlation(20, stats.CASES[0].spectra)
    reference_snr = rho * math.sqrt(2 * 128 * stats.CASES[0].spectra)
    lines = [f"Command `python3 tools/loss_audit.py {' '.join(sys.argv[1:])}`".rstrip() + ".", ""]
    failures = []

    def limit(label, value, expected, tolerance):
        state = "met" if abs(value - expected) <= tolerance else "missed"
        if state == "missed":
            failures.append(f"{label}: {value:.4f} against {expected:.4f} +- {tolerance:.4f}")
        return state

    with multiprocessing.Pool(args.processes) as pool:
        # reproduction of the model and the stage emulation
        check_stages(1)
        delays = pool.map(check_reproduction_job, [(stats.CASES[0], 0), (stats.CASES[1], 1_000_000)])
        lines += [f"The all-fixed audit chain reproduced the model's fit exactly on the first trial of each quasar case "
                  f"(delay words {delays[0]} and {delays[1]}), and its filter bank and transform matched pfb on random "
                  "integer frames.", ""]

        # ideal-chain setups, the first one also with the quantizer alone
        every = frozenset(STAGES)
        rows = []
        setup_results = {}
        for index, (label, options) in enumerate(SETUPS.items()):
            configs = check_configurations() if index == 0 else [("ideal", every, 1.0)]
            jobs = [(stats.CASES[0], seed, options, configs) for seed in seeds(0, args.setup_trials)]
            statistics = pool.map(run_trial, jobs)
            weights = setup_weights(options)
            ideal = jackknife(statistics, "ideal", weights, rho)
            setup_results[label] = ideal
            rows.append([label, f"{ideal['efficiency']:.4f} ± {ideal['error']:.4f}",
                         f"{ideal['scatter_snr'] / reference_snr:.3f}"])
            if index == 0:
                expected = overlap_expected(stats.CASES[0].spectra, rho)
                quantized = jackknife(statistics, "quantizer only", weights, rho)
                q_ratio = quantized["efficiency"] / ideal["efficiency"]
                q_error = quantized["error"] / ideal["efficiency"]
                check_rows = [
                    ["filter bank, flat channel", f"{ideal['efficiency']:.4f} ± {ideal['error']:.4f}",
                     f"{expected:.4f}", limit("filter bank check", ideal["efficiency"], expected,
                                              max(0.003, 3 * ideal["error"]))],
                    ["2-bit quantizer, flat channel", f"{q_ratio:.4f} ± {q_error:.4f}", "0.8810",
                     limit("quantizer check", q_ratio, 0.881, max(0.005, 3 * q_error))],
                ]
        lines += ["Known cases:", ""] + table(["Case", "Measured", "Expected", "Within"], check_rows) + [""]
        lines += ["Ideal chain, one setup change a row (channel-sum SNR over that of an ideal 8 MHz channel):", ""]
        lines += table(["Setup", "Efficiency", "Phase scatter check"], rows) + [""]

        # both quasar cases, every stage in turn
        case_results, case_statistics = {}, {}
        for case_index, case in enumerate(stats.CASES[:2]):
            jobs = [(case, seed, {}, configurations()) for seed in seeds(case_index, args.trials)]
            statistics = pool.map(run_trial, jobs)
            weights = fit_weights()
            case_statistics[case.name] = statistics
            case_results[case.name] = {name: jackknife(statistics, name, weights, rho)
                                       for name, _, _ in configurations()}

        # comb tones at the quantizer: the same draws without the comb
        comb_configs = [("model", frozenset(), 1.0), ("quantizer ideal", frozenset(["quantizer"]), 1.0)]
        jobs = [(stats.CASES[0], seed, {"comb": False}, comb_configs) for seed in seeds(0, args.trials)]
        statistics = pool.map(run_trial, jobs)
        without_comb = {name: jackknife(statistics, name, fit_weights(), rho) for name, _, _ in comb_configs}

        # fit on synthetic banks at the model chain's SNR
        snr = 20 * case_results[stats.CASES[0].name]["model"]["efficiency"] / stats.QUANTIZATION_LOSS
        jobs = [(stats.CASES[0], seed, snr, args.fit_draws) for seed in seeds(0, args.fit_trials)]
        fits = pool.map(run_fit, jobs)
        front = pool.map(run_front_end, [11, 12])

    for name, results in case_results.items():
        model = results["model"]
        rows = []
        for config, _, _ in configurations():
            r = results[config]
            if not np.isfinite(r["efficiency"]) or r["error"] > 0.003:
                failures.append(f"{name}, {config}: efficiency {r['efficiency']:.4f} ± {r['error']:.4f} not measured "
                                "to 0.003")
            gain = r["efficiency"] / model["efficiency"]
            rows.append([config, f"{r['efficiency']:.4f} ± {r['error']:.4f}", f"{gain:.4f}",
                         f"{stats.QUANTIZATION_LOSS / r['efficiency']:.4f}", f"{r['scatter_snr'] / reference_snr:.3f}"])
        lines += [f"{name}, {args.trials} trials:", ""]
        lines += table(["Chain", "Efficiency", "Over the model", "0.88 / efficiency", "Phase scatter check"], rows)
        lines += [""]

    with_comb = case_results[stats.CASES[0].name]
    rows = []
    for name in ("model", "quantizer ideal"):
        rows.append([name, f"{with_comb[name]['efficiency']:.4f} ± {with_comb[name]['error']:.4f}",
                     f"{without_comb[name]['efficiency']:.4f} ± {without_comb[name]['error']:.4f}",
                     f"{with_comb[name]['efficiency'] / without_comb[name]['efficiency']:.4f}"])
    quantizer_with = with_comb["model"]["efficiency"] / with_comb["quantizer ideal"]["efficiency"]
    quantizer_without = without_comb["model"]["efficiency"] / without_comb["quantizer ideal"]["efficiency"]
    lines += [f"{stats.CASES[0].name}, comb tones at the quantizer:", ""]
    lines += table(["Chain", "Comb present", "No comb", "Ratio"], rows)
    lines += ["", f"2-bit quantizer over its ideal: {quantizer_with:.4f} with the comb, {quantizer_without:.4f} without.", ""]

    alias_only = np.where(stats.fit_config("quasar").used_bins(0), np.array(fit.WEIGHTS, dtype=float), 0.0)
    for name, statistics in case_statistics.items():
        model = case_results[name]["model"]["efficiency"]
        matched = matched_weights(statistics, "model")
        rows = []
        for label, config, weights in (("fit weights (alias share over the expected power)", "model", fit_weights()),
                                       ("matched to the measured bin SNR", "model", matched),
                                       ("alias share alone", "model", alias_only)):
            r = jackknife(statistics, config, weights, rho)
            rows.append([label, f"{r['efficiency']:.4f} ± {r['error']:.4f}", f"{r['efficiency'] / model:.4f}",
                         f"{stats.QUANTIZATION_LOSS / r['efficiency']:.4f}"])
        lines += [f"{name}, bin weights of the model chain:", ""]
        lines += table(["Weights", "Efficiency", "Over the model", "0.88 / efficiency"], rows) + [""]

    errors = np.concatenate([f[0] for f in fits])
    bound = fits[0][1]
    ls_true = math.sqrt((errors[:, 0] ** 2).mean()) / bound
    # the record noise is drawn apart from the bin noise, so its share adds in quadrature
    added = (errors[:, 1] - errors[:, 0]) ** 2 / (errors[:, 0] ** 2).mean()
    ls_cal = math.sqrt(1 + added.mean())
    ls_cal_error = added.std() / math.sqrt(len(added)) / (2 * ls_cal)
    wls, wls_error = paired_ratio(errors, 2, 1)
    fixed, fixed_error = paired_ratio(errors, 3, 2)
    total = ls_cal * wls * fixed
    total_error = math.sqrt(ls_cal_error ** 2 + wls_error ** 2 + fixed_error ** 2)
    spread = 1 / math.sqrt(2 * len(errors))
    limit("least squares against the bound", ls_true, 1.0, max(0.01, 3 * spread))
    added_all = (errors[:, 4] - errors[:, 0]) ** 2 / (errors[:, 0] ** 2).mean()
    ls_all = math.sqrt(1 + added_all.mean())
    ls_all_error = added_all.std() / math.sqrt(len(added_all)) / (2 * ls_all)
    fit_all, fit_all_error = paired_ratio(errors, 6, 3)
    equal_all, equal_all_error = paired_ratio(errors, 4, 5)
    turned, turned_error = paired_ratio(errors, 7, 3)
    limit("fit on banks turned beforehand against the fit", turned, 1.0, max(0.001, 3 * turned_error))
    lines += [f"Fit on {len(errors)} synthetic dumps at channel SNR {snr:.2f}:", ""]
    lines += table(["Estimator", "RMS ratio", "Against"], [
        ["least squares, true calibration", f"{ls_true:.4f} ± {spread:.4f}", "bound at that SNR"],
        ["least squares, calibration from the records", f"{ls_cal:.4f} ± {ls_cal_error:.4f}", "the row above"],
        ["weighted least squares, weights abs(V)^2", f"{wls:.4f} ± {wls_error:.4f}", "the row above"],
        ["model fit (grid, CORDIC, fixed point)", f"{fixed:.4f} ± {fixed_error:.4f}", "the row above"],
        ["model fit, product of the three rows above", f"{total:.4f} ± {total_error:.4f}",
         "least squares, true calibration"],
        ["least squares, calibration from all eight tones", f"{ls_all:.4f} ± {ls_all_error:.4f}",
         "least squares, true calibration"],
        ["model fit, calibration from all eight tones", f"{fit_all:.4f} ± {fit_all_error:.4f}",
         "model fit"],
        ["least squares over weighted least squares, eight tones", f"{equal_all:.4f} ± {equal_all_error:.4f}",
         "weighted least squares, eight tones"],
        ["model fit on banks turned by the tone-0 calibration", f"{turned:.4f} ± {turned_error:.4f}",
         "model fit"],
    ]) + [""]

    weights = fit_weights()
    coherence = np.mean([f[0] for f in front], axis=0)
    share = np.array([fit.alias_fraction(int(k)) for k in pfb.signed_bin(np.arange(128))])
    front_efficiency = float((weights * share * coherence ** 2).sum() / (weights * share).sum())
    lines += [f"Front end (mixer, CIC, droop-input rounding) on white 12-bit ADC noise, droop-input standard deviation "
              f"{front[0][1]:.0f}: weighted coherence squared 1 - {(1 - front_efficiency) * 1e6:.2f} ppm, least bin "
              f"coherence 1 - {(1 - coherence.min()) * 1e6:.2f} ppm.", ""]

    predicted = {name: stats.QUANTIZATION_LOSS / results["model"]["efficiency"] * total
                 for name, results in case_results.items()}
    lines += table(["Case", "Chain 0.88 / efficiency", "Fit", "Predicted RMS / bound"],
                   [[name, f"{stats.QUANTIZATION_LOSS / case_results[name]['model']['efficiency']:.4f}",
                     f"{total:.4f}", f"{value:.4f}"] for name, value in predicted.items()])
    lines += ["", f"Elapsed {(time.time() - began) / 60:.1f} minutes."]
    if failures:
        lines += ["", "Failed checks:", ""] + [f"* {f}" for f in failures]
    text = "\n".join(lines) + "\n"
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    if failures:
        print(f"loss audit: {len(failures)} checks failed", file=sys.stderr)
        return 1
    return 0


def check_reproduction_job(job):
    return check_reproduction(*job)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except AuditError as error:
        print(f"loss audit: {error}", file=sys.stderr)
        sys.exit(1)
