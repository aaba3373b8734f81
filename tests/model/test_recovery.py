import os
import pickle
import sys

import numpy as np
import pytest

from ddor_model import feeder, fit, frontend, stats, tables

import fit_reference as lit
import reference as ref

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import delay_stats  # noqa: E402

# power weights by |kk| from 0 to 64
POWER_WEIGHTS_BY_MAGNITUDE = (
    189, 189, 188, 188, 187, 186, 185, 184, 182, 181, 180, 179, 178, 178, 177, 177,
    177, 178, 178, 179, 180, 181, 182, 183, 184, 185, 186, 187, 188, 188, 188, 188,
    187, 186, 185, 184, 183, 182, 180, 179, 179, 178, 178, 178, 179, 181, 183, 186,
    190, 195, 200, 206, 214, 221, 229, 238, 245, 251, 255, 255, 250, 240, 224, 202,
    176)

COUNTS = [16, 16, 16, 16, 8]
RECOVERY = {"weights": fit.power_weights(), "fringe_steps": 64}


def test_power_weight_table():
    assert len(POWER_WEIGHTS_BY_MAGNITUDE) == 65 and POWER_WEIGHTS_BY_MAGNITUDE[25] == 185
    weights = fit.power_weights()
    assert len(weights) == 128
    for k in range(128):
        assert weights[k] == POWER_WEIGHTS_BY_MAGNITUDE[abs(ref.signed_bin(k))], k


def test_power_weights_follow_the_definition():
    assert list(fit.power_weights()) == lit.power_weights()
    assert round(lit.quantizer_efficiency(), 4) == 0.8812
    assert frontend.quantizer_efficiency() == pytest.approx(lit.quantizer_efficiency(), rel=1e-12)


def test_default_weights_and_table_are_unchanged():
    assert fit.WEIGHTS == fit.bin_weights(5) == tuple(lit.bin_weights())
    assert stats.trial_weights() == fit.WEIGHTS
    assert stats.trial_weights(recovery=True) == fit.power_weights()
    assert feeder.FRINGE_STEPS == 32 and stats.fringe_steps() == 32 and stats.fringe_steps(True) == 64
    cos, sin = tables.fringe_table(32)
    assert list(cos) == list(tables.ROT_COS) and list(sin) == list(tables.ROT_SIN)


def test_fringe_table_of_64_steps():
    cos, sin = ref.fringe64_tables()
    assert list(tables.FRINGE64_COS) == cos and list(tables.FRINGE64_SIN) == sin
    assert tables.FRINGE64_COS[0] == 127 and tables.FRINGE64_SIN[16] == 127 and tables.FRINGE64_COS[8] == 90
    assert tables.FRINGE64_SIN[1] == 12 and tables.FRINGE64_COS[::2] == tables.ROT_COS
    table_cos, table_sin = tables.fringe_table(64)
    assert list(table_cos) == cos and list(table_sin) == sin
    with pytest.raises(ValueError, match="16 steps"):
        tables.fringe_table(16)


def test_rotation_index_of_each_table():
    theta = np.random.default_rng(5).integers(0, 1 << 32, size=(128, 4))
    position = np.arange(128)[:, None]
    index32 = feeder.rotation_index(theta, position)
    index64 = feeder.rotation_index(theta, position, 64)
    for j in range(128):
        for c in range(4):
            assert int(index32[j, c]) == ref.fringe_index(int(theta[j, c]), j)
            assert int(index64[j, c]) == ref.fringe64_index(int(theta[j, c]), j)


def test_64_step_dither_hand_values():
    # halfway between steps 5 and 6 of the 64-step table
    theta = np.full((128, 1), (1 << 28) + (1 << 26) + (1 << 25), dtype=np.int64)
    ones = (np.full((128, 1), 3), np.full((128, 1), 2))
    r_re, r_im = feeder.fringe_rotate(ones[0], ones[1], theta, True, np.arange(128)[:, None], 64)
    steps = [ref.bit_reverse(j, 7) >= 64 for j in range(128)]
    assert steps[:4] == [False, True, False, True]
    expected = [ref.fringe64_rotate(3, 1, 6 if up else 5) for up in steps]
    assert list(zip(ref.as_int_list(r_re), ref.as_int_list(r_im))) == expected


def test_recovery_keeps_its_own_files():
    assert delay_stats.record_files(5, True) == ("recovery_stats.md", "recovery_stats.png")
    assert delay_stats.record_files(5) == ("README.md", "delay_error.png")
    assert os.path.basename(delay_stats.chunk_folder(COUNTS, 5, True)) == "recovery_16x16x16x16x8"
    assert os.path.basename(delay_stats.chunk_folder(COUNTS, 5)) == "16x16x16x16x8"


def save_chunk(folder, saved, index=0, first=0):
    with open(delay_stats.chunk_path(folder, index, first), "wb") as handle:
        pickle.dump({"outcome": [(0.0, 0, {})], "began": 0.0, "ended": 1.0, **saved}, handle)


@pytest.mark.parametrize("saved, message", [
    ({}, "other bin weights"),
    ({"weights": fit.WEIGHTS, "fringe_steps": 64}, "other bin weights"),
    ({"weights": fit.power_weights(), "fringe_steps": 32}, "fringe table of 32 steps, not 64"),
    ({"weights": fit.power_weights()}, "fringe table of 32 steps, not 64"),
    ({**RECOVERY, "cic_order": 6}, "CIC order 6, not 5"),
])
def test_recovery_run_refuses_chunks_of_another_setting(tmp_path, saved, message):
    save_chunk(tmp_path, saved)
    with pytest.raises(SystemExit, match=message):
        delay_stats.load_chunks([stats.CASES[0]], [1], tmp_path, 250, 5, True)


def test_default_run_refuses_a_recovery_chunk(tmp_path):
    save_chunk(tmp_path, RECOVERY)
    outcomes, _ = delay_stats.load_chunks([stats.CASES[0]], [1], tmp_path, 250, 5, True)
    assert len(outcomes[0]) == 1
    with pytest.raises(SystemExit, match="other bin weights"):
        delay_stats.load_chunks([stats.CASES[0]], [1], tmp_path, 250, 5)
    save_chunk(tmp_path, {"weights": fit.WEIGHTS, "fringe_steps": 64})
    with pytest.raises(SystemExit, match="fringe table of 64 steps, not 32"):
        delay_stats.load_chunks([stats.CASES[0]], [1], tmp_path, 250, 5)


@pytest.mark.parametrize("saved", [{}, {"cic_order": 5, "weights": fit.WEIGHTS, "fringe_steps": 32}])
def test_default_run_takes_chunks_with_and_without_a_setting(tmp_path, saved):
    save_chunk(tmp_path, saved)
    outcomes, _ = delay_stats.load_chunks([stats.CASES[0]], [1], tmp_path, 250, 5)
    assert len(outcomes[0]) == 1


class RecordingPool:
    def __init__(self):
        self.jobs = []

    def map(self, function, jobs, chunksize=1):
        self.jobs += jobs
        return [(0.0, 0, {}) for _ in jobs]


def test_resumed_run_refuses_a_chunk_of_another_setting_before_adding_to_it(tmp_path):
    save_chunk(tmp_path, {})
    pool = RecordingPool()
    with pytest.raises(SystemExit, match="other bin weights"):
        delay_stats.run_chunks(pool, [stats.CASES[0]], [2], tmp_path, {0}, 1, 5, recovery=True)
    assert pool.jobs == []


def test_new_chunks_carry_their_setting(tmp_path):
    for recovery in (False, True):
        folder = tmp_path / str(recovery)
        folder.mkdir()
        pool = RecordingPool()
        delay_stats.run_chunks(pool, [stats.CASES[0], stats.CASES[1]], [2, 1], folder, {1}, 1, 5,
                               recovery=recovery)
        assert [job[1:] for job in pool.jobs] == [(1_000_000, 5, recovery)]
        with open(delay_stats.chunk_path(folder, 1, 0), "rb") as handle:
            saved = pickle.load(handle)
        assert saved["cic_order"] == 5
        assert saved["weights"] == stats.trial_weights(5, recovery)
        assert saved["fringe_steps"] == (64 if recovery else 32)


@pytest.fixture
def recorded(monkeypatch):
    used = {"weights": [], "steps": []}
    group_delay_fit = fit.fit
    rotate = feeder.fringe_rotate

    def recorded_fit(*args, **keywords):
        used["weights"].append(keywords["bin_table"])
        return group_delay_fit(*args, **keywords)

    def recorded_rotate(*args):
        used["steps"].append(args[5])
        return rotate(*args)

    monkeypatch.setattr(fit, "fit", recorded_fit)
    monkeypatch.setattr(feeder, "fringe_rotate", recorded_rotate)
    return used


def test_dor_trial_with_the_recovery(recorded):
    case = stats.CASES[2]
    error, flags, diagnostics = stats.delay_error(case, 2_000_000)
    assert error == pytest.approx(2.0110795248156635e-10, rel=1e-9)
    assert flags == 0 and diagnostics["peak"] == 1755

    # a tone channel sums bin 12 alone, so this trial sees the fringe table only
    error, flags, diagnostics = stats.delay_error(case, 2_000_000, recovery=True)
    assert error == pytest.approx(1.8281520550927363e-10, rel=1e-9)
    assert flags == 0 and diagnostics["peak"] == 1763 and diagnostics["threshold"] == [1038, 1040]
    assert recorded["weights"] == [fit.WEIGHTS, fit.power_weights()]
    assert recorded["steps"] == [32, 64]


def test_quasar_trial_with_the_recovery(recorded):
    case = stats.CASES[0]
    error, flags, _ = stats.delay_error(case, 0)
    assert error == pytest.approx(-2.3312733626514857e-11, rel=1e-9) and flags == 0
    error, flags, diagnostics = stats.delay_error(case, 0, recovery=True)
    assert error == pytest.approx(-3.305884974688308e-11, rel=1e-9) and flags == 0
    assert diagnostics["threshold"] == [1029, 1029]
    assert recorded["weights"] == [fit.WEIGHTS, fit.power_weights()]
    assert recorded["steps"] == [32, 64]
