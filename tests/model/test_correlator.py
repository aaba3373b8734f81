import numpy as np

from ddor_model import correlator

import reference as ref


def literal_requantize(value, shift):
    return max(-255, min(255, ref.rnd(int(value), shift)))


def literal_products(l_re, l_im, r_re, r_im, rr_re, rr_im):
    return (l_re * rr_re + l_im * rr_im, l_im * rr_re - l_re * rr_im,
            l_re * l_re + l_im * l_im, r_re * r_re + r_im * r_im)


def literal_correlate(L_re, L_im, R_re, R_im, tau, local_good, remote_good, local_shift, remote_shift, masks=None):
    frames = L_re.shape[0]
    words = np.zeros((8, 128, 4), dtype=object)
    for f in range(frames):
        for c in range(8):
            if not (local_good[f, c] and remote_good[f, c]):
                continue
            for k in range(128):
                if masks is not None and (masks[f][c] >> k) & 1:
                    continue
                l_re = literal_requantize(L_re[f, c, k], local_shift)
                l_im = literal_requantize(L_im[f, c, k], local_shift)
                r_re = literal_requantize(R_re[f, c, k], remote_shift)
                r_im = literal_requantize(R_im[f, c, k], remote_shift)
                rr_re, rr_im = ref.fd_rotate(r_re, r_im, int(tau[f]), ref.signed_bin(k))
                words[c, k] += literal_products(l_re, l_im, r_re, r_im, rr_re, rr_im)
    return words


def test_requantize_hand_values():
    values = np.array([511, -511, -513, 3, -3, -1, 1, 2])
    assert ref.as_int_list(correlator.requantize(values, 1)) == [255, -255, -255, 2, -1, 0, 1, 1]
    assert ref.as_int_list(correlator.requantize(np.array([300, -300, 7, -256]), 0)) == [255, -255, 7, -255]
    assert ref.as_int_list(correlator.requantize(np.array([131071, -131072, 49152, -49152]), 15)) == [4, -4, 2, -1]


def test_requantize_against_formula():
    rng = np.random.default_rng(71)
    values = rng.integers(-(1 << 17), 1 << 17, 3000)
    for shift in range(16):
        assert ref.as_int_list(correlator.requantize(values, shift)) == \
            [literal_requantize(v, shift) for v in values]


def test_fractional_index_hand_values():
    index = ref.as_int_list(correlator.frac_index(0x8000))
    assert [index[k] for k in (0, 1, 63, 64, 127)] == [0, 255, 193, 64, 1]
    assert ref.as_int_list(correlator.frac_index(0)) == [0] * 128
    assert ref.as_int_list(correlator.frac_index(1))[:2] == [0, 0]


def test_fractional_index_against_formula():
    for tau in (1, 255, 256, 0x4000, 0x7FFF, 0xC001, 0xFFFF):
        expected = [(((((-ref.signed_bin(k) * tau) >> 7) % 65536) + 128) >> 8) % 256 for k in range(128)]
        assert ref.as_int_list(correlator.frac_index(tau)) == expected, tau


def test_fractional_rotation_against_formula():
    rng = np.random.default_rng(72)
    R_re = rng.integers(-255, 256, (4, 128))
    R_im = rng.integers(-255, 256, (4, 128))
    R_re[0] = 255
    R_im[0] = -255
    for tau in (0, 0x8000, 0x1234, 0xFFFF):
        got_re, got_im = correlator.frac_rotate(R_re, R_im, tau)
        for row in range(4):
            expected = [ref.fd_rotate(int(R_re[row, k]), int(R_im[row, k]), tau, ref.signed_bin(k))
                        for k in range(128)]
            assert list(zip(ref.as_int_list(got_re[row]), ref.as_int_list(got_im[row]))) == expected


def test_half_sample_delay_needs_the_signed_bin():
    rng = np.random.default_rng(73)
    tau = 0x8000
    amplitude = rng.uniform(120, 180, 128)
    phase = rng.uniform(0, 2 * np.pi, 128)
    local = amplitude * np.exp(1j * phase)
    kk = np.array([ref.signed_bin(k) for k in range(128)])
    remote = local * np.exp(2j * np.pi * kk * 0.5 / 128)
    L_re, L_im = np.round(local.real).astype(np.int64), np.round(local.imag).astype(np.int64)
    R_re, R_im = np.round(remote.real).astype(np.int64), np.round(remote.imag).astype(np.int64)

    Rr_re, Rr_im = correlator.frac_rotate(R_re, R_im, tau)
    signed = correlator.products(L_re, L_im, R_re, R_im, Rr_re, Rr_im)
    signed_sum = abs(complex(int(np.sum(signed[..., 0])), int(np.sum(signed[..., 1]))))

    unsigned_sum = 0
    for k in range(128):
        rr_re, rr_im = ref.fd_rotate(int(R_re[k]), int(R_im[k]), tau, k)
        cross = literal_products(int(L_re[k]), int(L_im[k]), 0, 0, rr_re, rr_im)
        unsigned_sum += complex(cross[0], cross[1])

    power = float(np.sum(amplitude ** 2))
    assert signed_sum > 0.95 * power
    assert abs(unsigned_sum) < 0.1 * power


def test_products_against_formula():
    rng = np.random.default_rng(74)
    arrays = [rng.integers(-361, 362, (8, 128)) for _ in range(6)]
    got = np.asarray(correlator.products(*arrays))
    for c in (0, 7):
        for k in (0, 64, 127):
            values = [int(a[c, k]) for a in arrays]
            assert ref.as_int_list(got[c, k]) == list(literal_products(*values))


def test_product_bound_and_forty_bit_headroom():
    cos, sin = ref.fd_tables()
    largest = 0
    for i in range(256):
        for r_re in (-255, 255):
            for r_im in (-255, 255):
                rr_re = ref.rnd(r_re * cos[i] - r_im * sin[i], 9)
                rr_im = ref.rnd(r_re * sin[i] + r_im * cos[i], 9)
                largest = max(largest, 255 * (abs(rr_re) + abs(rr_im)))
    assert largest <= 2 * 255 * 361 == 184_110
    assert 184_110 * 16 * 62_500 < 1.9e11 < 2 ** 39


def test_correlate_accumulates_valid_spectra_only():
    rng = np.random.default_rng(75)
    frames = 12
    L_re, L_im, R_re, R_im = (rng.integers(-4000, 4000, (frames, 8, 128)) for _ in range(4))
    tau = rng.integers(0, 1 << 16, frames)
    local_good = np.ones((frames, 8), dtype=bool)
    remote_good = np.ones((frames, 8), dtype=bool)
    local_good[3] = False
    remote_good[7] = False
    words, count = correlator.correlate(L_re, L_im, R_re, R_im, tau, local_good, remote_good, 4, 5)
    expected = literal_correlate(L_re, L_im, R_re, R_im, tau, local_good, remote_good, 4, 5)
    assert np.asarray(words).tolist() == expected.tolist()
    assert int(np.max(count)) == 10


def test_period_of():
    assert [correlator.period_of(s, p) for s, p in ((7, 3), (0, 1), (5, 1), (17, 16), (15, 16))] == \
        [6, 0, 5, 16, 0]


def test_integration_period_boundaries():
    spectra_per_second = 200
    rng = np.random.default_rng(76)
    corr = correlator.Correlator(3, 128 * spectra_per_second, 0, 0)
    assert (corr.second_of(199), corr.second_of(200)) == (0, 1)
    spectrum = [rng.integers(-50, 50, (8, 128)) for _ in range(4)]
    good = np.ones(8, dtype=bool)
    finished = {}
    for f in range(150, 1251):
        local_good = good if f % 10 else np.zeros(8, dtype=bool)
        bank = corr.spectrum(f, *spectrum, 0, local_good, good)
        if bank is not None:
            finished[f] = bank
    last = corr.flush()
    assert sorted(finished) == [600, 1200]
    first, second = finished[600], finished[1200]
    assert (first.start_second, first.total, first.valid) == (0, 450, 405)
    assert (second.start_second, second.total, second.valid) == (3, 600, 540)
    assert (last.start_second, last.total, last.valid) == (6, 51, 45)

    l_re, l_im, r_re, r_im = (np.clip(s, -255, 255) for s in spectrum)
    per_spectrum = np.stack(literal_products(l_re, l_im, r_re, r_im, r_re, r_im), axis=-1)
    assert np.array_equal(second.words, 540 * per_spectrum)
    assert np.array_equal(first.words, 405 * per_spectrum)


def test_valid_count_follows_channel_zero():
    rng = np.random.default_rng(77)
    corr = correlator.Correlator(1, 128 * 200, 0, 0)
    spectrum = [rng.integers(-50, 50, (8, 128)) for _ in range(4)]
    good = np.ones(8, dtype=bool)
    channel_three_lost = good.copy()
    channel_three_lost[3] = False
    channel_zero_lost = good.copy()
    channel_zero_lost[0] = False
    corr.spectrum(0, *spectrum, 0, good, channel_three_lost)
    corr.spectrum(1, *spectrum, 0, channel_zero_lost, good)
    corr.spectrum(2, *spectrum, 0, good, good)
    bank = corr.flush()
    assert (bank.total, bank.valid) == (3, 2)
    l_re, l_im, r_re, r_im = spectrum
    per_spectrum = np.stack(literal_products(l_re, l_im, r_re, r_im, r_re, r_im), axis=-1)
    counts = np.array([3, 3, 3, 2, 3, 3, 3, 3])
    counts[0] = 2
    assert np.array_equal(bank.words, counts[:, None, None] * per_spectrum)


def test_correlate_leaves_out_masked_bins():
    rng = np.random.default_rng(78)
    frames = 4
    L_re, L_im, R_re, R_im = (rng.integers(-4000, 4000, (frames, 8, 128)) for _ in range(4))
    tau = rng.integers(0, 1 << 16, frames)
    good = np.ones((frames, 8), dtype=bool)
    mask = (1 << 0 | 1 << 63 | 1 << 64 | 1 << 127, 0, (1 << 128) - 1, 0, 0, 1 << 17, 0, 1 << 100)
    words, count = correlator.correlate(L_re, L_im, R_re, R_im, tau, good, good, 3, 3, mask=mask)
    expected = literal_correlate(L_re, L_im, R_re, R_im, tau, good, good, 3, 3, [mask] * frames)
    assert np.asarray(words).tolist() == expected.tolist()
    assert count == frames
    assert not np.asarray(words)[2].any() and not np.asarray(words)[0, [0, 63, 64, 127]].any()
    assert np.asarray(words)[0, 1].any()


def test_mask_of_each_spectrum_and_an_opening_spectrum():
    # five spectra a second; the opening spectrum 5 carries its own mask, the rest of its period none
    rng = np.random.default_rng(79)
    spectra_per_second = 5
    corr = correlator.Correlator(1, 128 * spectra_per_second, 2, 3)
    frames = 2 * spectra_per_second
    L_re, L_im, R_re, R_im = (rng.integers(-2000, 2000, (frames, 8, 128)) for _ in range(4))
    tau = rng.integers(0, 1 << 16, frames)
    good = np.ones((frames, 8), dtype=bool)
    masks = [(0,) * 8] * frames
    masks[2] = (1 << 7,) + (0,) * 7
    masks[5] = (0, 0, 1 << 7, 0, 0, 0, (1 << 128) - 1, 0)
    finished = []
    for f in range(frames):
        bank = corr.spectrum(f, L_re[f], L_im[f], R_re[f], R_im[f], int(tau[f]), good[f], good[f],
                             mask=masks[f] if any(masks[f]) else None)
        if bank is not None:
            finished.append(bank)
    last = corr.flush()
    assert len(finished) == 1
    first_period = slice(0, spectra_per_second)
    second_period = slice(spectra_per_second, frames)
    for bank, part in ((finished[0], first_period), (last, second_period)):
        expected = literal_correlate(L_re[part], L_im[part], R_re[part], R_im[part], tau[part], good[part],
                                     good[part], 2, 3, masks[part])
        assert bank.words.tolist() == expected.tolist()
        assert (bank.total, bank.valid) == (spectra_per_second, spectra_per_second)

    # bin 7 of channel 2 holds the four later spectra alone, channel 0 keeps its bin 7 in the new period
    alone = literal_correlate(L_re[6:], L_im[6:], R_re[6:], R_im[6:], tau[6:], good[6:], good[6:], 2, 3)
    assert last.words[2, 7].tolist() == alone[2, 7].tolist()
    assert last.words[0, 7].tolist() != alone[0, 7].tolist()
