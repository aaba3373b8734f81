import numpy as np
import pytest

from ddor_model import pfb, tables

import reference as ref

TAPS = 8
SHIFT = {'local': 5, 'remote': 12}


def literal_fir(x, shift, frames):
    h = ref.pfb_coefficients()
    out = []
    for f in range(frames):
        row = []
        for p in range(128):
            total = 0
            for q in range(TAPS):
                frame = f - (TAPS - 1) + q
                if frame >= 0:
                    total += h[128 * q + p] * int(x[frame][p])
            row.append(ref.sat(ref.rnd(total, shift), 18))
        out.append(row)
    return out


def bit_reverse(value, width):
    return int(format(value, f'0{width}b')[::-1], 2)


def test_output_order_and_signed_bins():
    order = ref.as_int_list(pfb.bit_reverse_order())
    assert order[:8] == [0, 64, 32, 96, 16, 80, 48, 112]
    assert order == [bit_reverse(p, 7) for p in range(128)]
    assert ref.as_int_list(pfb.signed_bin(np.array([0, 1, 63, 64, 65, 127]))) == [0, 1, 63, -64, -63, -1]


@pytest.mark.parametrize('shift,low,high', [(5, -3, 4), (12, -762, 763), (0, -1023, 1024)])
def test_fir_against_formula(shift, low, high):
    rng = np.random.default_rng(51 + shift)
    frames = 11
    x_re = rng.integers(low, high, (frames, 128))
    x_im = rng.integers(low, high, (frames, 128))
    if shift == 0:
        x_re[:, ::2] = high - 1
        x_im[:, ::3] = low
    v_re, v_im = pfb.pfb_fir(x_re, x_im, shift)
    assert np.asarray(v_re).tolist() == literal_fir(x_re, shift, frames)
    assert np.asarray(v_im).tolist() == literal_fir(x_im, shift, frames)
    if shift == 0:
        assert np.abs(np.asarray(v_re)).max() >= 131071


def test_fir_history():
    rng = np.random.default_rng(55)
    x = rng.integers(-3, 4, (12, 128))
    whole = literal_fir(x, 5, 12)
    zeros = np.zeros((5, 128), dtype=np.int64)
    v_re, _ = pfb.pfb_fir(x[7:], zeros, 5, history=(x[:7], np.zeros((7, 128), dtype=np.int64)))
    assert np.asarray(v_re).tolist() == whole[7:]


@pytest.mark.parametrize('length', [2, 8, 32, 128])
def test_fft_against_recursive_definition(length):
    rng = np.random.default_rng(60 + length)
    blocks = 6
    x_re = rng.integers(-(1 << 17), 1 << 17, (blocks, length))
    x_im = rng.integers(-(1 << 17), 1 << 17, (blocks, length))
    x_re[0] = -(1 << 17)
    x_im[0] = (1 << 17) - 1
    x_re[1] = (1 << 17) - 1
    x_im[1] = -(1 << 17)
    X_re, X_im = pfb.fft(x_re, x_im)
    for b in range(blocks):
        expected = ref.fft([(int(x_re[b, i]), int(x_im[b, i])) for i in range(length)])
        assert list(zip(ref.as_int_list(X_re[b]), ref.as_int_list(X_im[b]))) == expected, b


def test_fft_hand_values():
    impulse = np.zeros((1, 8), dtype=np.int64)
    impulse[0, 0] = 800
    X_re, X_im = pfb.fft(impulse, np.zeros_like(impulse))
    assert ref.as_int_list(X_re) == [100] * 8 and ref.as_int_list(X_im) == [0] * 8
    tone = np.array([[1000] * 128])
    X_re, X_im = pfb.fft(tone, np.zeros_like(tone))
    assert int(X_re[0, 0]) == 1000 and not np.asarray(X_re)[0, 1:].any() and not np.asarray(X_im).any()


def test_fft_matches_numpy_for_small_input():
    rng = np.random.default_rng(66)
    x = rng.integers(-2000, 2001, (40, 128)) + 1j * rng.integers(-2000, 2001, (40, 128))
    X_re, X_im = pfb.fft(x.real.astype(np.int64), x.imag.astype(np.int64))
    error = np.asarray(X_re) + 1j * np.asarray(X_im) - np.fft.fft(x, axis=1) / 128
    assert np.abs(error.real).max() <= 4 and np.abs(error.imag).max() <= 4
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 1.5


def test_engine_against_fir_and_fft():
    rng = np.random.default_rng(67)
    frames, channels = 17, 8
    x_re = rng.integers(-762, 763, (frames, 128, channels))
    x_im = rng.integers(-762, 763, (frames, 128, channels))
    good = np.ones((frames, 128), dtype=bool)
    good[8, 17] = False
    X_re, X_im, spectrum_good = pfb.Engine.remote().run(x_re, x_im, good)
    for c in (0, 5):
        v_re = literal_fir(x_re[:, :, c], 12, frames)
        v_im = literal_fir(x_im[:, :, c], 12, frames)
        for f in range(frames):
            expected = ref.fft(list(zip(v_re[f], v_im[f])))
            got = list(zip(ref.as_int_list(X_re[f, c]), ref.as_int_list(X_im[f, c])))
            assert got == expected, (f, c)
    assert np.asarray(spectrum_good).tolist() == [[False] * 8] * 7 + [[True] * 8] + [[False] * 8] * 8 + [[True] * 8]


def test_engine_continues_across_calls():
    rng = np.random.default_rng(68)
    x_re = rng.integers(-3, 4, (24, 128, 8))
    x_im = rng.integers(-3, 4, (24, 128, 8))
    good = np.ones((24, 128), dtype=bool)
    good[11:13] = False
    whole = pfb.Engine.local().run(x_re, x_im, good)
    engine = pfb.Engine.local()
    first = engine.run(x_re[:12], x_im[:12], good[:12])
    second = engine.run(x_re[12:], x_im[12:], good[12:])
    for part in range(3):
        assert np.array_equal(np.concatenate([first[part], second[part]]), whole[part])
    assert np.flatnonzero(~np.asarray(whole[2])[:, 0]).tolist() == list(range(7)) + list(range(11, 20))


# engine rules

def engine(kind):
    return pfb.Engine.local() if kind == 'local' else pfb.Engine.remote()


def spectra_of(v_re, v_im):
    return ref.fft(list(zip(v_re, v_im)))


def assert_spectra(X_re, X_im, expected, frame, channel):
    got = list(zip(ref.as_int_list(X_re[frame, channel]), ref.as_int_list(X_im[frame, channel])))
    assert got == expected, (frame, channel)


BRANCHES = (0, 1, 37, 63, 64, 90, 126, 127)
AMPLITUDE = {'local': (3, -1, 1, -3, 3, 1, -1, 3), 'remote': (762, -635, 381, -127, 508, -762, 254, 700)}


def check_impulse(kind):
    h = ref.pfb_coefficients()
    shift = SHIFT[kind]
    frames, start = 12, 2
    x_re = np.zeros((frames, 128, 8), dtype=np.int64)
    x_im = np.zeros_like(x_re)
    for c, (p, a) in enumerate(zip(BRANCHES, AMPLITUDE[kind])):
        (x_im if c == 7 else x_re)[start, p, c] = a
    X_re, X_im, _ = engine(kind).run(x_re, x_im, np.ones((frames, 128), dtype=bool))
    v_re, v_im = pfb.pfb_fir(np.moveaxis(x_re, -1, 0), np.moveaxis(x_im, -1, 0), shift)

    for c, (p, a) in enumerate(zip(BRANCHES, AMPLITUDE[kind])):
        for f in range(frames):
            v = [0] * 128
            q = TAPS - 1 - (f - start)
            if 0 <= q < TAPS:
                v[p] = ref.sat(ref.rnd(h[128 * q + p] * a, shift), 18)
            zero = [0] * 128
            v_c = (zero, v) if c == 7 else (v, zero)
            assert ref.as_int_list(v_re[c, f]) == v_c[0] and ref.as_int_list(v_im[c, f]) == v_c[1], (c, f)
            assert_spectra(X_re, X_im, spectra_of(*v_c), f, c)


def check_every_coefficient(kind):
    h = ref.pfb_coefficients()
    shift = SHIFT[kind]
    frames = 9
    amplitude = AMPLITUDE[kind]
    x_re = np.zeros((frames, 128, 8), dtype=np.int64)
    x_re[0] = np.array(amplitude)
    x_im = np.zeros_like(x_re)
    X_re, X_im, _ = engine(kind).run(x_re, x_im, np.ones((frames, 128), dtype=bool))
    for f in range(frames):
        q = TAPS - 1 - f
        for c in (0, 3, 6):
            v = [ref.sat(ref.rnd(h[128 * q + p] * amplitude[c], shift), 18) if q >= 0 else 0 for p in range(128)]
            assert_spectra(X_re, X_im, spectra_of(v, [0] * 128), f, c)

    # without the shift a unit impulse gives the coefficients themselves
    unit = np.zeros((frames, 128), dtype=np.int64)
    unit[0] = 1
    v_re, _ = pfb.pfb_fir(unit, np.zeros_like(unit), 0)
    assert np.asarray(v_re)[TAPS - 1::-1].ravel().tolist() == h


def check_saturation(kind):
    # neither engine reaches the clamp with inputs in its own range (a branch sums to at most
    # 115,509 of |h|), so the inputs here are driven far beyond the code and rotator range
    h = np.array(ref.pfb_coefficients()).reshape(TAPS, 128)
    shift = SHIFT[kind]
    magnitude = 512 if kind == 'local' else 1 << 15
    frames = 10
    x_re = np.zeros((frames, 128, 8), dtype=np.int64)
    x_re[:TAPS, :, 0] = magnitude * np.sign(h)
    x_re[:TAPS, :, 1] = -magnitude * np.sign(h)
    x_im = np.zeros_like(x_re)
    x_im[:TAPS, :, 0] = -magnitude * np.sign(h)
    X_re, X_im, _ = engine(kind).run(x_re, x_im, np.ones((frames, 128), dtype=bool))
    v_re, v_im = pfb.pfb_fir(np.moveaxis(x_re, -1, 0), np.moveaxis(x_im, -1, 0), shift)
    assert ref.as_int_list(v_re[0, TAPS - 1]) == [131071] * 128
    assert ref.as_int_list(v_im[0, TAPS - 1]) == [-131072] * 128
    assert ref.as_int_list(v_re[1, TAPS - 1]) == [-131072] * 128
    for c in (0, 1):
        expected_re = literal_fir(x_re[:, :, c], shift, frames)
        expected_im = literal_fir(x_im[:, :, c], shift, frames)
        for f in range(frames):
            assert_spectra(X_re, X_im, spectra_of(expected_re[f], expected_im[f]), f, c)


def invalid_spectra(spectrum_good, channel=0):
    return np.flatnonzero(~np.asarray(spectrum_good)[:, channel]).tolist()


def random_input(kind, frames, seed):
    rng = np.random.default_rng(seed)
    high = 3 if kind == 'local' else 762
    return rng.integers(-high, high + 1, (2, frames, 128, 8))


def check_start_rule(kind):
    x_re, x_im = random_input(kind, 20, 70)
    _, _, spectrum_good = engine(kind).run(x_re, x_im, np.ones((20, 128), dtype=bool))
    for c in range(8):
        assert invalid_spectra(spectrum_good, c) == list(range(7))


def check_lost_vdif_frame(kind):
    # a VDIF frame of a band holds FFT frames 2n and 2n + 1 of all eight channels
    frames = 48
    x_re, x_im = random_input(kind, frames, 71)
    for vdif_frame in (10, 15):
        first = 2 * vdif_frame
        good = np.ones((frames, 128), dtype=bool)
        good[first:first + 2] = False
        _, _, spectrum_good = engine(kind).run(x_re, x_im, good)
        for c in range(8):
            after_start = [f for f in invalid_spectra(spectrum_good, c) if f >= 7]
            assert after_start == list(range(first, first + 9)), (vdif_frame, c)


def check_lost_sample(kind):
    frames = 30
    x_re, x_im = random_input(kind, frames, 72)
    for frame, branch in ((12, 0), (15, 77), (20, 127)):
        good = np.ones((frames, 128, 8), dtype=bool)
        good[frame, branch, 3] = False
        _, _, spectrum_good = engine(kind).run(x_re, x_im, good)
        assert invalid_spectra(spectrum_good, 3) == list(range(7)) + list(range(frame, frame + 8))
        for c in (0, 1, 2, 4, 5, 6, 7):
            assert invalid_spectra(spectrum_good, c) == list(range(7))


def reverse_taps(pattern):
    return int(f'{pattern:04b}'[::-1], 2)


def partial_sums(h, row, first_tap):
    return [sum(h[128 * (first_tap + q) + row] for q in range(4) if pattern >> q & 1) for pattern in range(16)]


def check_distributed_arithmetic_identity(h):
    for p in range(128):
        mirrored = partial_sums(h, 127 - p, 0)
        assert partial_sums(h, p, 4) == [mirrored[reverse_taps(b)] for b in range(16)], p


def distributed_fir(codes, table):
    # three bit planes of the code in two's complement, the sign plane with weight -4
    frames = codes.shape[0]
    out = np.zeros((frames, 128), dtype=np.int64)
    padded = np.concatenate([np.zeros((TAPS - 1, 128), dtype=np.int64), codes])
    for f in range(frames):
        window = padded[f:f + TAPS]
        for p in range(128):
            total = 0
            for plane, weight in ((0, 1), (1, 2), (2, -4)):
                bits = (window[:, p] >> plane) & 1
                low = sum(int(bits[q]) << q for q in range(4))
                high = sum(int(bits[4 + q]) << q for q in range(4))
                total += weight * (table[p][low] + table[127 - p][reverse_taps(high)])
            out[f, p] = ref.sat(ref.rnd(total, 5), 18)
    return out


def check_distributed_arithmetic_engine(kind='local'):
    h = ref.pfb_coefficients()
    table = [partial_sums(h, p, 0) for p in range(128)]
    rng = np.random.default_rng(73)
    frames = 10
    codes = rng.choice(np.array([-3, -1, 1, 3]), (2, frames, 128))
    codes[0][rng.random((frames, 128)) < 0.1] = 0
    v_re, v_im = pfb.pfb_fir(codes[0], codes[1], SHIFT[kind])
    assert np.array_equal(np.asarray(v_re), distributed_fir(codes[0], table))
    assert np.array_equal(np.asarray(v_im), distributed_fir(codes[1], table))


def optimal_codes(rng, shape):
    magnitude = np.where(rng.random(shape) < 0.32, 3, 1)
    return np.where(rng.random(shape) < 0.5, -magnitude, magnitude)


def check_expected_output_level(coefficients):
    # white codes of variance 3.56, the engine shift of 2^5 and the transform scaling of 1/128
    h = np.array(coefficients, dtype=float)
    level = np.sqrt((0.32 * 9 + 0.68) * np.sum(h ** 2)) / 32 / 128
    assert abs(level - 325) < 3, level


def check_output_level(kind):
    rng = np.random.default_rng(69)
    frames = TAPS - 1 + 33
    x_re, x_im = optimal_codes(rng, (frames, 128, 8)), optimal_codes(rng, (frames, 128, 8))
    if kind == 'remote':
        cos, sin = (np.array(t) for t in ref.rot_tables())
        index = rng.integers(0, 32, (frames, 128, 8))
        x_re, x_im = x_re * cos[index] + x_im * sin[index], x_im * cos[index] - x_re * sin[index]
    X_re, X_im, spectrum_good = engine(kind).run(x_re, x_im, np.ones((frames, 128), dtype=bool))
    assert np.asarray(spectrum_good)[TAPS - 1:].all()
    level = np.std(np.concatenate([np.asarray(X_re)[TAPS - 1:].ravel(), np.asarray(X_im)[TAPS - 1:].ravel()]))
    assert abs(level - 325) < 10, level
    assert round(level / 8) in (40, 41)


def test_expected_output_level():
    check_expected_output_level(ref.pfb_coefficients())
    with pytest.raises(AssertionError):
        check_expected_output_level(ref.hann_four_tap_coefficients())


ENGINE_CHECKS = {
    'impulse': check_impulse,
    'every_coefficient': check_every_coefficient,
    'saturation': check_saturation,
    'start_rule': check_start_rule,
    'lost_vdif_frame': check_lost_vdif_frame,
    'lost_sample': check_lost_sample,
    'output_level': check_output_level,
}


@pytest.mark.parametrize('kind', ['local', 'remote'])
@pytest.mark.parametrize('name', ENGINE_CHECKS)
def test_engine_rule(name, kind):
    ENGINE_CHECKS[name](kind)


def test_distributed_arithmetic_identity():
    check_distributed_arithmetic_identity(list(tables.PFB_COEFFS))
    check_distributed_arithmetic_identity(pfb.PFB_NP.tolist())


def test_distributed_arithmetic_reproduces_local_fir():
    check_distributed_arithmetic_engine()


# each check must fail on a broken model

def four_taps(monkeypatch):
    monkeypatch.setattr(pfb, 'TAPS', 4)


def tampered_coefficient(index):
    def apply(monkeypatch):
        h = pfb.PFB_NP.copy()
        h[index] += 64
        monkeypatch.setattr(pfb, 'PFB_NP', h)
    return apply


def no_clamp(monkeypatch):
    monkeypatch.setattr(pfb, 'WIDTH', 19)


MUTATIONS = {
    'four_taps': four_taps,
    'coefficient_37': tampered_coefficient(128 * 3 + 37),
    'coefficient_300': tampered_coefficient(300),
    'no_clamp': no_clamp,
}

CAUGHT = [
    ('impulse', 'four_taps'), ('impulse', 'coefficient_37'),
    ('every_coefficient', 'four_taps'), ('every_coefficient', 'coefficient_300'),
    ('saturation', 'no_clamp'), ('saturation', 'four_taps'),
    ('start_rule', 'four_taps'), ('lost_vdif_frame', 'four_taps'), ('lost_sample', 'four_taps'),
    ('output_level', 'four_taps'),
]


@pytest.mark.parametrize('kind', ['local', 'remote'])
@pytest.mark.parametrize('name,mutation', CAUGHT)
def test_engine_rule_fails_on_broken_model(monkeypatch, name, mutation, kind):
    MUTATIONS[mutation](monkeypatch)
    with pytest.raises(AssertionError):
        ENGINE_CHECKS[name](kind)


@pytest.mark.parametrize('mutation', ['four_taps', 'coefficient_300'])
def test_distributed_arithmetic_fails_on_broken_model(monkeypatch, mutation):
    MUTATIONS[mutation](monkeypatch)
    with pytest.raises(AssertionError):
        check_distributed_arithmetic_engine()


def test_distributed_arithmetic_identity_fails_on_asymmetric_table():
    h = list(tables.PFB_COEFFS)
    h[300] += 1
    with pytest.raises(AssertionError):
        check_distributed_arithmetic_identity(h)
