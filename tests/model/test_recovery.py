import numpy as np
import pytest

from ddor_model import feeder, fit, frontend, tables

import fit_reference as lit
import reference as ref

# power weights by |kk| from 0 to 64
POWER_WEIGHTS_BY_MAGNITUDE = (
    189, 189, 188, 188, 187, 186, 185, 184, 182, 181, 180, 179, 178, 178, 177, 177,
    177, 178, 178, 179, 180, 181, 182, 183, 184, 185, 186, 187, 188, 188, 188, 188,
    187, 186, 185, 184, 183, 182, 180, 179, 179, 178, 178, 178, 179, 181, 183, 186,
    190, 195, 200, 206, 214, 221, 229, 238, 245, 251, 255, 255, 250, 240, 224, 202,
    176)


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
    assert feeder.FRINGE_STEPS == 32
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
