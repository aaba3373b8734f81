import os
import pickle
import sys

import numpy as np
import pytest

from ddor_model import fit, stats, tables

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import delay_stats  # noqa: E402


def passband(taps, order):
    f = np.linspace(1e-9, 0.375, 20_001)
    cic = (np.sin(np.pi * f) / np.sin(np.pi * f / 10) / 10) ** order
    droop = np.abs(np.exp(-2j * np.pi * np.outer(f, np.arange(7))) @ np.asarray(taps, dtype=float)) / 4096
    response = cic * droop
    return response.min(), response.max()


def test_droop_fit_gives_the_fifth_order_taps():
    assert tables.droop_fit(5) == tables.DROOP_TAPS


def test_droop_fit_depends_on_its_grid():
    # the committed taps come from a grid of 393 to 485 points, the dense limit is up to 4 away
    assert tables.droop_fit(5, 393) == tables.DROOP_TAPS
    assert tables.droop_fit(5, 485) == tables.DROOP_TAPS
    assert tables.droop_fit(5, 392) != tables.DROOP_TAPS
    assert tables.droop_fit(5, 486) != tables.DROOP_TAPS
    assert tables.droop_fit(5, 100_001) == (-286, 1099, -3302, 9000, -3302, 1099, -286)


def test_sixth_order_droop_taps():
    taps = tables.droop_fit(6)
    assert taps == (-450, 1663, -4637, 10825, -4637, 1663, -450)
    assert taps == taps[::-1]
    assert list(stats.droop_taps(6)) == list(taps)
    low, high = passband(taps, 6)
    assert round(low, 3) == 0.964 and round(high, 3) == 1.027


@pytest.mark.xfail(strict=True, reason="seven taps leave a ripple of 0.964 to 1.027 on the sixth-order CIC, "
                                       "against 0.972 to 1.017 on the fifth")
def test_sixth_order_droop_ripple_matches_the_fifth():
    low5, high5 = passband(tables.DROOP_TAPS, 5)
    low6, high6 = passband(tables.droop_fit(6), 6)
    assert low6 >= low5 and high6 <= high5


def test_droop_input_level():
    assert stats.droop_shift(5) == 15 and stats.droop_shift(6) == 18
    assert stats.droop_level(5) == stats.LEVEL
    assert stats.droop_level(6) == 1875.0
    assert (8192 * 10 ** 6 + (1 << 17)) >> 18 == 31_250


def test_alias_efficiency():
    # the bin weights rated on the alias share alone, without the droop compensator's power profile
    assert round(stats.weighting_efficiency(False), 5) == 0.95335
    assert round(stats.weighting_efficiency(False, 6), 5) == 0.93800


def test_default_order_is_unchanged():
    assert fit.bin_weights(5) == fit.WEIGHTS
    assert list(stats.droop_taps(5)) == list(tables.DROOP_TAPS)
    f = np.array([0.0, 1e6, 3.9e6, 12e6])
    x = np.pi * f / 80e6
    with np.errstate(invalid="ignore", divide="ignore"):
        literal = np.where(f == 0, 1.0, (np.sin(10 * x) / np.sin(x) / 10) ** 5)
    assert np.allclose(stats.cic_response(f), literal, rtol=1e-12)


def test_sixth_order_weights():
    weights = fit.bin_weights(6)
    assert len(weights) == 128 and weights[0] == 150
    assert weights.count(255) == 2 and weights[60] == weights[68] == 255
    assert weights[48:65] == (151, 157, 163, 171, 180, 190, 201, 213, 226, 238, 248, 254, 255, 248, 233, 209, 178)
    assert weights[64:] == weights[64:0:-1]


def test_order_six_keeps_its_own_files(tmp_path):
    assert delay_stats.record_files(5) == ("README.md", "delay_error.png")
    assert delay_stats.record_files(6) == ("cic6.md", "cic6.png")
    assert os.path.basename(delay_stats.chunk_folder(5)) == "design"
    assert os.path.basename(delay_stats.chunk_folder(6)) == "design_cic6"


def save_chunk(folder, saved):
    with open(delay_stats.chunk_path(folder, 0, 0), "wb") as handle:
        pickle.dump({"outcome": [(0.0, 0, {})], "began": 0.0, "ended": 1.0, "fringe_steps": 64, **saved}, handle)


def test_chunk_of_another_order_is_refused(tmp_path):
    save_chunk(tmp_path, {"cic_order": 6, "weights": fit.power_weights(6)})
    with pytest.raises(SystemExit, match="CIC order 6, not 5"):
        delay_stats.load_chunks([stats.CASES[0]], [1], tmp_path, 5)
    outcomes, _ = delay_stats.load_chunks([stats.CASES[0]], [1], tmp_path, 6)
    assert len(outcomes[0]) == 1


def test_chunk_without_an_order_is_fifth_order(tmp_path):
    save_chunk(tmp_path, {"weights": fit.power_weights(5)})
    delay_stats.load_chunks([stats.CASES[0]], [1], tmp_path, 5)
    with pytest.raises(SystemExit, match="CIC order 5, not 6"):
        delay_stats.load_chunks([stats.CASES[0]], [1], tmp_path, 6)


def test_dor_trial_of_each_order(monkeypatch):
    case = stats.CASES[2]
    seed = 2_000_000
    tables_used = []
    group_delay_fit = fit.fit

    def recorded_fit(*args, **keywords):
        tables_used.append(keywords["bin_table"])
        return group_delay_fit(*args, **keywords)

    monkeypatch.setattr(fit, "fit", recorded_fit)

    # value of the same trial with the design's weights and fringe table
    error, flags, diagnostics = stats.delay_error(case, seed)
    assert error == pytest.approx(1.8281520550927363e-10, rel=1e-9)
    assert flags == 0 and diagnostics["threshold"] == [1038, 1040] and diagnostics["peak"] == 1763

    # same draws through the sixth-order channel, droop and weights
    error, flags, diagnostics = stats.delay_error(case, seed, 6)
    assert flags == 0 and diagnostics["valid"] == 256
    assert diagnostics["threshold"] == [1284, 1284]
    assert abs(error) < 3 * stats.cramer_rao(stats.effective_frequencies("dor"), case.snr)
    assert tables_used == [fit.power_weights(5), fit.power_weights(6)]


def test_alias_share_weights_of_the_loss_budget():
    # the record's loss budget rates the release 1.0 weights, round(255 x alias share)
    weights = stats.alias_share_weights(5)
    assert max(weights) == 255 and len(weights) == 128
    assert round(stats.weighting_efficiency(False, 5, weights), 5) == 0.96963
