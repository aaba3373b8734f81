import numpy as np
import pytest

from ddor_model import feeder, fit, frontend, stats, tables

import fit_reference as lit
import reference as ref

# fit weights by |kk| from 0 to 64, as the specification lists them
WEIGHTS_BY_MAGNITUDE = (
    189, 189, 188, 188, 187, 186, 185, 184, 182, 181, 180, 179, 178, 178, 177, 177,
    177, 178, 178, 179, 180, 181, 182, 183, 184, 185, 186, 187, 188, 188, 188, 188,
    187, 186, 185, 184, 183, 182, 180, 179, 179, 178, 178, 178, 179, 181, 183, 186,
    190, 195, 200, 206, 214, 221, 229, 238, 245, 251, 255, 255, 250, 240, 224, 202,
    176)


def test_weight_table():
    assert len(WEIGHTS_BY_MAGNITUDE) == 65
    assert len(fit.WEIGHTS) == 128 and fit.WEIGHTS == fit.bin_weights(5)
    for k in range(128):
        assert fit.WEIGHTS[k] == WEIGHTS_BY_MAGNITUDE[abs(ref.signed_bin(k))], k


def test_weights_follow_the_definition():
    assert list(fit.WEIGHTS) == lit.bin_weights()
    # the specification's eta is the small-signal efficiency at 32% outer samples, to five places
    assert round(lit.quantizer_efficiency(), 5) == lit.ETA == fit.QUANTIZER_EFFICIENCY
    assert frontend.quantizer_efficiency() == pytest.approx(lit.quantizer_efficiency(), rel=1e-12)


def test_weights_keep_the_channel_sum_bound():
    # 40-bit words of either sign at every bin stay inside 2^54
    total = sum(fit.WEIGHTS)
    assert max(fit.WEIGHTS) == 255 and total << 39 < 1 << 54
    assert total < 1 << 15 and sum(w * w for w in fit.WEIGHTS) < 1 << 23


def test_fringe_table():
    cos, sin = ref.fringe_tables()
    assert list(tables.FR_COS) == cos and list(tables.FR_SIN) == sin
    assert tables.FR_COS[0] == 127 and tables.FR_SIN[16] == 127 and tables.FR_COS[8] == 90
    assert tables.FR_SIN[1] == 12 and tables.FR_COS[::2] == tables.ROT_COS
    table_cos, table_sin = tables.fringe_table(64)
    assert list(table_cos) == cos and list(table_sin) == sin
    with pytest.raises(ValueError, match="not 32"):
        tables.fringe_table(32)


def test_phase_calibration_keeps_its_32_steps():
    cos, sin = ref.rot_tables()
    assert list(tables.ROT_COS) == cos and list(tables.ROT_SIN) == sin and len(cos) == 32


def test_rotation_index():
    theta = np.random.default_rng(5).integers(0, 1 << 32, size=(128, 4))
    index = feeder.rotation_index(theta, np.arange(128)[:, None])
    for j in range(128):
        for c in range(4):
            assert int(index[j, c]) == ref.fringe_index(int(theta[j, c]), j)
    with pytest.raises(ValueError, match="not 32"):
        feeder.fringe_rotate(np.zeros(4), np.zeros(4), np.zeros(4), True, np.arange(4), 32)


@pytest.fixture
def recorded(monkeypatch):
    used = {"weights": [], "steps": []}
    group_delay_fit = fit.fit
    rotate = feeder.fringe_rotate

    def recorded_fit(*args, **keywords):
        used["weights"].append(keywords["bin_table"] if "bin_table" in keywords else args[5])
        return group_delay_fit(*args, **keywords)

    def recorded_rotate(*args):
        used["steps"].append(args[5] if len(args) > 5 else tables.FRINGE_STEPS)
        return rotate(*args)

    monkeypatch.setattr(fit, "fit", recorded_fit)
    monkeypatch.setattr(feeder, "fringe_rotate", recorded_rotate)
    return used


# Both trials give the figures that the former model option gave on the same draws, so the
# statistics of that option stand for the design.
def test_dor_trial_with_the_design_tables(recorded):
    error, flags, diagnostics = stats.delay_error(stats.CASES[2], 2_000_000)
    assert error == pytest.approx(1.8281520550927363e-10, rel=1e-9)
    assert flags == 0 and diagnostics["peak"] == 1763 and diagnostics["threshold"] == [1038, 1040]
    assert recorded["weights"] == [fit.WEIGHTS] and recorded["steps"] == [64]


def test_quasar_trial_with_the_design_tables(recorded):
    error, flags, diagnostics = stats.delay_error(stats.CASES[0], 0)
    assert error == pytest.approx(-3.305884974688308e-11, rel=1e-9) and flags == 0
    assert diagnostics["threshold"] == [1029, 1029]
    assert recorded["weights"] == [fit.WEIGHTS] and recorded["steps"] == [64]
