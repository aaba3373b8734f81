import numpy as np
import pytest

from ddor_model import correlator, feeder, frontend, pfb, stats

FRAMES = 263
HIGH = (1 << 17) - 1


def bits(values):
    return np.ascontiguousarray(values).view(np.int64)


# draws and products

def test_block_draws_are_those_of_normal():
    rng = np.random.default_rng(11)
    single = np.stack([stats._normal(rng, 5000) for _ in range(6)])
    rng = np.random.default_rng(11)
    first = stats._normals(rng, 3, 5000)
    second = stats._normals(rng, 3, 5000, np.empty((3, 2, 5000)), np.empty((3, 5000), dtype=complex))
    assert np.array_equal(bits(np.concatenate([first, second])), bits(single))


def test_real_product_is_the_complex_product():
    rng = np.random.default_rng(12)
    z = stats._normal(rng, (4, 20000)) * 1e3
    factor = rng.standard_normal(20000) * np.exp(rng.uniform(-30, 30, 20000))
    assert np.array_equal(bits(stats._real_product(z, factor)), bits(z * factor))
    assert np.array_equal(bits(stats._real_product(z, -0.3)), bits(z * -0.3))


# front end

@pytest.mark.parametrize("order", [5, 6])
def test_droop_rows(order):
    rng = np.random.default_rng(13)
    d = np.rint(rng.standard_normal((3, 4000)) * 3000)
    d[1, ::7] = 40000
    d[2, ::5] = -40000
    taps = stats.droop_taps(order)
    literal = np.stack([frontend.droop(row.astype(np.int64), taps=taps) for row in d])
    assert np.array_equal(stats._droop(d, taps), literal)
    assert literal.max() == 32767 and literal.min() == -32768


@pytest.mark.parametrize("length", [33_681, 33_689, 33_664, 501, 502])
def test_outer_threshold_is_the_quantile(length):
    rng = np.random.default_rng(length)
    for spread in (1.0, 30.0, 1000.0):
        y_re = np.rint(rng.standard_normal((6, length)) * spread).astype(np.int64)
        y_im = np.rint(rng.standard_normal((6, length)) * spread).astype(np.int64)
        y_re[0, :length // 2] = 0
        y_im[1] *= 9
        quantile = np.quantile(np.abs(np.concatenate([y_re, y_im], axis=-1)), 1 - stats.OUTER_FRACTION, axis=-1)
        assert np.array_equal(stats._outer_threshold(y_re, y_im), quantile.astype(np.int64))


@pytest.mark.parametrize("length, expected", [(50, 1069), (51, 1070)])
def test_outer_threshold_takes_both_neighbours(length, expected):
    # the quantile lies 0.32 (50) or 0.68 (51) of the way from 1068 to 1072
    y_re = np.arange(0, 4 * length, 4)[None, :]
    y_im = -np.arange(1000, 1000 + 4 * length, 4)[None, :]
    quantile = np.quantile(np.abs(np.concatenate([y_re, y_im], axis=-1)), 1 - stats.OUTER_FRACTION, axis=-1)
    assert stats._outer_threshold(y_re, y_im)[0] == int(quantile[0]) == expected


# feeder

@pytest.mark.parametrize("seed", [0, 1])
def test_frame_models_follow_the_delay_model(seed):
    rng = np.random.default_rng(seed)
    channels = 16 if seed == 0 else 4
    phases = list(rng.uniform(0, 1, 16))
    rates = list(rng.uniform(-0.3, 0.3, channels)) + [0.0] * (16 - channels)
    segment = feeder.segment_for(0, 16 + rng.uniform(0, 8), 0.0, phases, rates)
    model = feeder.DelayModel()
    model.arm(0, segment)
    frames = [model.frame(f) for f in range(FRAMES)]
    integer, fractional, theta = stats._frame_models(segment, FRAMES, channels)
    assert list(integer) == [m.integer_delay for m in frames]
    assert list(fractional) == [m.fractional_delay for m in frames]
    assert np.array_equal(theta, np.stack([m.fringe_phase()[:channels] for m in frames], axis=1))


def test_frame_models_refuse_a_delay_rate():
    with pytest.raises(ValueError, match="no delay rate"):
        stats._frame_models(feeder.segment_for(0, 20.0, 1e-6, [0.0] * 16, [0.0] * 16), FRAMES, 16)


# filter banks and correlator

def transform_inputs(rng, kind, shape):
    if kind == "random":
        return rng.integers(-HIGH - 1, HIGH + 1, shape)
    return rng.choice([-HIGH - 1, -HIGH, HIGH, 0, 1, -1], shape)


@pytest.mark.parametrize("kind", ["random", "extreme"])
def test_fft_is_the_model_transform(kind):
    rng = np.random.default_rng(14)
    x_re, x_im = (transform_inputs(rng, kind, (3, 40, 128)) for _ in range(2))
    literal = pfb.fft(x_re, x_im)
    ours = stats._fft(np.ascontiguousarray(np.swapaxes(x_re, 1, 2), dtype=np.int32),
                      np.ascontiguousarray(np.swapaxes(x_im, 1, 2), dtype=np.int32))
    for a, b in zip(literal, ours):
        assert np.array_equal(a, np.swapaxes(b, 1, 2))


def bank_inputs(rng, kind, channels):
    """Local code values and rotated remote samples, (frames, 128, channels)."""
    if kind == "trial":
        local = [rng.choice([-3, -1, 1, 3], (FRAMES, 128, channels)) for _ in range(2)]
        remote = [rng.integers(-3 * 127, 3 * 127 + 1, (FRAMES, 128, channels)) for _ in range(2)]
    else:
        # full-scale inputs, so that the filter bank, the transform and the requantizer saturate
        local = [rng.choice([-3, 3], (FRAMES, 128, channels)) for _ in range(2)]
        remote = [np.where(local[i] > 0, 6 * 127, -6 * 127) for i in range(2)]
    return local, remote


@pytest.mark.parametrize("kind, channels", [("trial", 8), ("trial", 4), ("full scale", 8)])
def test_filter_banks_are_the_engines_and_correlator(kind, channels):
    rng = np.random.default_rng(15)
    (local_re, local_im), (remote_re, remote_im) = bank_inputs(rng, kind, channels)
    tau_f = rng.integers(0, 1 << 16, FRAMES)
    good = np.ones((FRAMES, 128), dtype=bool)
    L = pfb.Engine.local(channels).run(local_re, local_im, good)
    R = pfb.Engine.remote(channels).run(remote_re, remote_im, good)
    total, valid = correlator.correlate(L[0], L[1], R[0], R[1], tau_f, L[2], R[2],
                                        stats.REQUANTIZE_SHIFT, stats.REQUANTIZE_SHIFT)

    turn = correlator.frac_index(tau_f[:, None]).T
    cos, sin = (table[turn].astype(np.int32)[:, pfb.TAPS - 1:] for table in (stats.tables.FD_COS_NP,
                                                                               stats.tables.FD_SIN_NP))
    inputs = [np.ascontiguousarray(np.moveaxis(x, -1, 0).swapaxes(1, 2), dtype=np.int32)
              for x in (local_re, local_im, remote_re, remote_im)]
    words, first = stats._filter_banks(*inputs, cos, sin)
    assert np.array_equal(words, total) and valid == FRAMES - (pfb.TAPS - 1)
    for ours, literal in zip(first, (L[0], L[1], R[0], R[1])):
        assert np.array_equal(np.moveaxis(ours, -1, 0), literal)
    if kind == "full scale":
        assert np.mean(np.abs(R[0]) > correlator.LIMIT << stats.REQUANTIZE_SHIFT) > 0.01


@pytest.mark.parametrize("shift, scale", [(pfb.LOCAL_SHIFT, 3), (pfb.REMOTE_SHIFT, 6 * 127),
                                          (pfb.REMOTE_SHIFT, 18_000)])
def test_fir_is_the_model_fir(shift, scale):
    # 18,000 is near the int32 limit and saturates the 18-bit output
    rng = np.random.default_rng(16)
    x = rng.choice([-scale, scale], (2, FRAMES, 128))
    literal = pfb.pfb_fir(x, x[::-1], shift)[0]
    ours = np.empty((2, 128, FRAMES), dtype=np.int32)
    stats._fir(np.ascontiguousarray(np.swapaxes(x, 1, 2), dtype=np.int32), shift, ours)
    assert np.array_equal(np.swapaxes(ours, 1, 2), literal)
    assert (np.abs(literal).max() > HIGH) == (scale == 18_000)
