import math
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import loss_audit  # noqa: E402
from ddor_model import pfb, stats, tables  # noqa: E402


def test_float_rounding_matches_the_model():
    values = np.arange(-5000, 5000, dtype=np.int64)
    for shift in (1, 3, 9, 12, 16):
        assert np.array_equal(loss_audit.rnd(values.astype(float), shift), tables.rnd(values, shift))
    assert np.array_equal(loss_audit.sat(values.astype(float), 9), tables.sat(values, 9))


def test_stage_emulation_matches_pfb():
    loss_audit.check_stages(3)


def test_stage_check_fails_on_truncation(monkeypatch):
    monkeypatch.setattr(loss_audit, "rnd", lambda a, s: np.floor(np.asarray(a, dtype=float) / 2.0 ** s))
    with pytest.raises(loss_audit.AuditError):
        loss_audit.check_stages(3)


def test_mirror_maps_lag_and_bin():
    rng = np.random.default_rng(1)
    values = rng.standard_normal((2 * loss_audit.LAGS + 1, 2 * loss_audit.BIN_SPREAD + 1, 128))
    mirrored = loss_audit._mirror(values)
    lag, d, k = 3, 2, 10
    i, j = lag + loss_audit.LAGS, d + loss_audit.BIN_SPREAD
    assert mirrored[i, j, k] == values[-lag + loss_audit.LAGS, -d + loss_audit.BIN_SPREAD, k + d]
    assert np.array_equal(loss_audit._mirror(mirrored), values)


def white_statistics(rho, spectra=256, channels=4, trials=2, lag_one=0.0):
    """Summed statistics of a channel with unit power per bin, correlation rho and an optional
    spectrum-to-spectrum noise correlation, as trial_statistics would sum them."""
    lags = np.zeros((2 * loss_audit.LAGS + 1, 2 * loss_audit.BIN_SPREAD + 1, 128), dtype=complex)
    centre = loss_audit.LAGS
    pairs = spectra - np.abs(np.arange(-loss_audit.LAGS, loss_audit.LAGS + 1))
    lags[centre, loss_audit.BIN_SPREAD] = 1
    lags[centre - 1, loss_audit.BIN_SPREAD] = lags[centre + 1, loss_audit.BIN_SPREAD] = lag_one
    station = {"gain_num": np.full(128, 1.0 + 0j), "gain_den": np.ones(128),
               "lags": lags * (pairs * channels)[:, None, None]}
    result = []
    for _ in range(trials):
        sky = np.full((channels, 128), rho * spectra, dtype=complex)
        zones = np.stack([sky, np.zeros_like(sky), np.zeros_like(sky)])
        sky_lags = np.stack([rho * lags * pairs[:, None, None]] * channels)
        result.append({"sky": sky, "sky_zones": zones, "sky_lags": sky_lags, "spectra": spectra,
                       "channels": channels,
                       "configs": {"chain": {"local": station, "remote": station, "sums": sky.sum(axis=1)}}})
    return result


def test_efficiency_of_white_bins():
    rho = 0.09
    statistics = white_statistics(rho)
    result = loss_audit.efficiency(statistics, "chain", np.ones(128), rho)
    # self-noise along the signal is removed, so the phase SNR exceeds rho sqrt(2N) by 1 / sqrt(1 - rho^2)
    assert result["efficiency"] == pytest.approx(1 / math.sqrt(1 - rho ** 2), rel=1e-9)


def test_efficiency_of_correlated_spectra():
    rho, c = 1e-4, 0.3
    statistics = white_statistics(rho, lag_one=c)
    result = loss_audit.efficiency(statistics, "chain", np.ones(128), rho)
    expected = 1 / math.sqrt(1 + 2 * c ** 2 * (255 / 256))
    assert result["efficiency"] == pytest.approx(expected, rel=1e-6)


def test_efficiency_of_weights():
    rho = 1e-4
    weights = np.where(np.arange(128) < 64, 1.0, 0.5)
    result = loss_audit.efficiency(white_statistics(rho), "chain", weights, rho)
    assert result["efficiency"] == pytest.approx(weights.sum() / math.sqrt(128 * (weights ** 2).sum()), rel=1e-6)


def test_one_trial_cannot_give_an_error():
    with pytest.raises(loss_audit.AuditError):
        loss_audit.jackknife(white_statistics(0.09, trials=1), "chain", np.ones(128), 0.09)


def test_overlap_expectation_meets_the_table_figure():
    assert loss_audit.overlap_expected(10 ** 9, 0.0) == pytest.approx(stats.pfb_efficiency(), rel=1e-6)
    assert loss_audit.overlap_expected(256, 0.0) > stats.pfb_efficiency()


def test_paired_ratio_of_equal_estimators():
    errors = np.random.default_rng(2).standard_normal((400, 2))
    errors[:, 1] = errors[:, 0]
    value, spread = loss_audit.paired_ratio(errors, 1, 0)
    assert value == pytest.approx(1.0) and spread == pytest.approx(0.0, abs=1e-12)


def test_profile_weights_leave_the_comb_out():
    weights = loss_audit.profile_weights()
    assert weights.max() == 255
    assert np.all(weights[(np.arange(128) & 15) == stats.COMB_BIN] == 0)
    assert np.all(weights[pfb.signed_bin(np.arange(128)) == 0] > 0)


def records_of(instrument, seed, noise=stats.PCAL_NOISE):
    rng = np.random.default_rng(seed)
    saved = stats.PCAL_NOISE
    try:
        stats.PCAL_NOISE = noise
        return loss_audit.pcal_records(instrument, 16, rng)
    finally:
        stats.PCAL_NOISE = saved


def test_comb_calibration_takes_every_tone():
    rng = np.random.default_rng(4)
    instrument = {"local": rng.uniform(0, 1, 16), "remote": rng.uniform(0, 1, 16)}
    truth = np.angle(np.exp(2j * np.pi * (instrument["local"] - instrument["remote"])))
    clean = records_of(instrument, 5, noise=0.0)
    for c in range(16):
        phase = loss_audit.comb_phase_float(clean["local"][c // 8, c % 8], clean["remote"][c // 8, c % 8])
        assert np.angle(np.exp(1j * (phase - truth[c]))) == pytest.approx(0.0, abs=1e-6)

    # eight tones of equal power leave an eighth of the phase variance of tone 0
    one, every = [], []
    for seed in range(200):
        noisy = records_of(instrument, 100 + seed, noise=20 * stats.PCAL_NOISE)
        for c in range(16):
            local, remote = noisy["local"][c // 8, c % 8], noisy["remote"][c // 8, c % 8]
            one.append(np.angle(np.exp(1j * (loss_audit.tone_phase_float(local) - loss_audit.tone_phase_float(remote)
                                              - truth[c]))))
            every.append(np.angle(np.exp(1j * (loss_audit.comb_phase_float(local, remote) - truth[c]))))
    assert np.var(every) / np.var(one) == pytest.approx(1 / 8, rel=0.15)


def test_fit_on_turned_banks_matches_the_fit():
    case = stats.CASES[0]
    trial = loss_audit.generate(case, 0)
    every = frozenset(loss_audit.STAGES)
    reference, gains = loss_audit.chain(trial, every)
    zone, _ = loss_audit.chain(trial, every, streams=trial["sky_zones"][0], gains=gains)
    sky = np.einsum("sck,sck->ck", zone["local"], zone["remote"].conj())
    errors, bound = loss_audit.fit_draws(trial, sky, 18.0, 6, 9)
    assert errors.shape == (6, 8)
    assert np.allclose(errors[:, 7], errors[:, 3], rtol=0, atol=0.02 * bound)
    assert np.sqrt((errors[:, 6] ** 2).mean()) < 4 * bound
