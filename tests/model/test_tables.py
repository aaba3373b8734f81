import math

import numpy as np
import pytest

from ddor_model import params, tables

import reference as ref


def test_notation_rounding_and_clamps():
    assert [tables.rnd(a, 2) for a in (5, 6, -6, -7, -2)] == [1, 2, -1, -2, 0]
    assert tables.rnd(-5, 0) == -5
    assert tables.sat(8192, 14) == 8191 and tables.sat(-8193, 14) == -8192
    assert tables.sat(-8192, 14) == -8192
    assert tables.wrap(0x7FFF_FFFF + 1, 32) == -(1 << 31)
    assert tables.wrap(-1, 8) == -1 and tables.wrap(255, 8) == -1 and tables.wrap(127, 8) == 127


def test_sine_table():
    assert list(tables.SIN_TABLE) == ref.sin_table()
    assert list(tables.COS_TABLE) == ref.cos_table()
    assert tables.SIN_TABLE[0] == 0 and tables.SIN_TABLE[256] == 32767
    assert tables.SIN_TABLE[768] == -32767 and tables.COS_TABLE[512] == -32767
    assert tables.SIN_TABLE[128] == 23170


def test_rotation_tables():
    cos, sin = ref.rot_tables()
    assert list(tables.ROT_COS) == cos and list(tables.ROT_SIN) == sin
    assert tables.ROT_COS[0] == 127 and tables.ROT_SIN[8] == 127 and tables.ROT_COS[4] == 90
    assert tables.ROT_SIN[1] == 25


def test_fractional_delay_tables():
    cos, sin = ref.fd_tables()
    assert list(tables.FD_COS) == cos and list(tables.FD_SIN) == sin
    assert tables.FD_COS[0] == 511 and tables.FD_SIN[64] == 511 and tables.FD_COS[32] == 361


def test_droop_taps():
    assert tuple(tables.DROOP_TAPS) == ref.DROOP
    assert sum(ref.DROOP) == 4022
    assert sum(abs(h) for h in ref.DROOP) == 18_394


def test_droop_flattens_the_cic_passband():
    taps = np.array(ref.DROOP, dtype=float)
    f = np.linspace(1e-9, 0.375, 20_001)
    cic = (np.sin(np.pi * f) / np.sin(np.pi * f / 10) / 10) ** 5
    droop = np.abs(np.exp(-2j * np.pi * np.outer(f, np.arange(7))) @ taps) / 4096
    response = cic * droop
    assert round(response.min(), 3) == 0.972 and round(response.max(), 3) == 1.017
    edge = abs(np.sum(taps * (-1.0) ** np.arange(7))) / 4096
    assert round(edge, 2) == 4.49


def test_cic_impulse_response():
    taps = ref.cic_taps()
    assert len(taps) == 46 and sum(taps) == 100_000
    assert taps[:3] == [1, 5, 15] and taps[22] == taps[23] == max(taps)
    assert list(tables.CIC_TAPS) == taps


def check_prototype(coefficients):
    h = list(coefficients)
    assert len(h) == 1024
    assert h == ref.pfb_coefficients()
    assert h == h[::-1]
    assert min(h) == -12_264 and max(h) == 65_534
    assert h[511] == h[512] == max(h)


def check_prototype_figures(coefficients, taps):
    efficiency, at_one, beyond = ref.prototype_figures(coefficients, taps)
    assert round(efficiency, 3) == 0.981
    assert round(at_one, 1) == 53.6
    assert round(beyond, 1) == 54.8
    assert efficiency >= 0.980 and at_one >= 50 and beyond >= 50


def test_pfb_coefficients():
    check_prototype(tables.PFB_COEFFS)
    assert tables.PFB_TAPS == 8


def test_pfb_window_from_numpy():
    i = np.arange(1024)
    exact = 65536 * np.kaiser(1024, 3.0) * np.sinc((i - 511.5) / 124.8)
    rounded = np.where(exact >= 0, np.floor(exact + 0.5), -np.floor(0.5 - exact)).astype(int)
    assert rounded.tolist() == list(tables.PFB_COEFFS)


def test_pfb_prototype_figures():
    check_prototype_figures(tables.PFB_COEFFS, tables.PFB_TAPS)


def test_pfb_checks_fail_on_bad_prototypes():
    tampered = list(tables.PFB_COEFFS)
    tampered[300] += 1
    for bad in (tampered, ref.hann_four_tap_coefficients()):
        with pytest.raises(AssertionError):
            check_prototype(bad)
    for bad, taps in ((ref.hann_four_tap_coefficients(), 4), (ref.pfb_coefficients(128 / 0.975), 8)):
        with pytest.raises(AssertionError):
            check_prototype_figures(bad, taps)


def test_twiddles():
    for n in (128, 32, 8):
        for e in range(3 * (n // 4)):
            assert tuple(tables.twiddle(n, e)) == ref.twiddle(n, e), (n, e)
    assert tuple(tables.twiddle(128, 32)) == (0, -65536)
    assert tuple(tables.twiddle(8, 1)) == (46341, -46341)


def test_no_table_value_is_near_a_rounding_tie():
    exact = [32767 * math.sin(2 * math.pi * a / 1024) for a in range(1024)]
    exact += [127 * f(2 * math.pi * i / 32) for i in range(32) for f in (math.sin, math.cos)]
    exact += [511 * f(2 * math.pi * i / 256) for i in range(256) for f in (math.sin, math.cos)]
    exact += [ref.pfb_exact(i) for i in range(1024)]
    exact += [65536 * f(2 * math.pi * e / n) for n in (128, 32, 8) for e in range(3 * n // 4)
              for f in (math.sin, math.cos)]
    assert min(abs(abs(v - math.floor(v)) - 0.5) for v in exact) > 1e-6


def test_threshold_target():
    assert params.PRODUCTION.threshold_target == 41_943
    assert params.SIMULATION.threshold_target == 655


def test_parameter_sets():
    production = params.PRODUCTION
    assert production.LOCAL_RING_WORDS == 2_031_616
    assert production.REMOTE_RING_SAMPLES == 65_536
    assert production.FRAMES_PER_SECOND * 256 == production.SAMPLES_PER_SECOND
    simulation = params.SIMULATION
    assert (simulation.CYCLES_PER_SECOND, simulation.LOCAL_RING_WORDS, simulation.THRESHOLD_BLOCK) == \
        (256_000, 15_872, 1_024)
