import json
import struct
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from ddor_model import correlator, dump, fit, regmap, system

import fit_reference as lit
import reference as ref

ALL_BINS = (1 << 128) - 1
CLEAR = (0,) * 16
SPECTRA_PER_SECOND = 4
SAMPLES_PER_SECOND = 128 * SPECTRA_PER_SECOND
DUMP_BYTES = 68_276
GENERATION_OFFSET = 68_016
MASK_OFFSET = 68_020
FIT_INVALID = 1 << 9
CAL_NONE = 1 << 7
CAL_INVALID = 1 << 8
CASES = Path(__file__).resolve().parents[1] / "cases" / "model"


def new_store():
    from ddor_model import mask
    return mask.MaskStore()


def bins(*numbers):
    return sum(1 << k for k in set(numbers))


def random_mask(rng, density=0.25):
    return tuple(sum(1 << int(k) for k in np.flatnonzero(rng.random(128) < density)) for _ in range(16))


def load(store, bits):
    # word 4i + w of mask_load holds bins 32w to 32w + 31 of channel i
    for channel, value in enumerate(bits):
        for word in range(4):
            store.write(channel, word, (value >> (32 * word)) & 0xFFFF_FFFF)


def state(store):
    return (store.active_generation, tuple(store.active_bits), store.pending_generation,
            store.finished_generation, tuple(store.finished_bits))


# mask store

def test_mask_load_words_in_the_register_map():
    for channel in (0, 5, 8, 15):
        for word in range(4):
            register, index, part = regmap.lookup(0x280 + 4 * channel + word)
            assert (register.name, index, part) == ("mask_load", channel, word)
    beyond = regmap.lookup(0x280 + 64)
    assert beyond is None or beyond[0].name != "mask_load"
    for name, address, width in (("mask_active", 0x209, 16), ("mask_pending", 0x20A, 17), ("mask_commit", 0x21A, 16)):
        assert (regmap.BY_NAME[name].address, regmap.BY_NAME[name].width) == (address, width)


def test_power_up_state():
    store = new_store()
    assert state(store) == (0, CLEAR, None, 0, CLEAR)
    assert store.mask_active_register() == 0
    assert store.mask_pending_register() == 0
    assert tuple(store.band_bits(0)) == (0,) * 8
    assert tuple(store.band_bits(1, "finished")) == (0,) * 8


def test_every_slot_is_clear_at_power_up():
    store = new_store()
    seen = []
    for generation in range(1, 9):
        store.commit(generation)
        if generation % 3:
            store.open_period()
        seen += [tuple(store.active_bits), tuple(store.finished_bits)]
    store.open_period()
    assert store.active_generation == 8
    assert set(seen) == {CLEAR}


def test_commit_takes_effect_at_the_next_opening():
    rng = np.random.default_rng(301)
    first = random_mask(rng)
    store = new_store()
    load(store, first)
    store.commit(0x1234)
    assert state(store) == (0, CLEAR, 0x1234, 0, CLEAR)
    assert store.mask_active_register() == 0
    assert store.mask_pending_register() == 0x1_1234

    store.open_period()
    assert state(store) == (0x1234, first, None, 0, CLEAR)
    assert store.mask_active_register() == 0x1234
    assert store.mask_pending_register() == 0
    assert tuple(store.band_bits(0)) == first[:8]
    assert tuple(store.band_bits(1)) == first[8:]
    assert tuple(store.band_bits(1, "finished")) == (0,) * 8

    # no pending commit, so the mask in force carries on
    store.open_period()
    assert state(store) == (0x1234, first, None, 0x1234, first)
    assert tuple(store.band_bits(0, "finished")) == first[:8]


def test_finished_mask_follows_one_opening_behind():
    rng = np.random.default_rng(302)
    masks = [random_mask(rng) for _ in range(4)]
    store = new_store()
    history = [(0, CLEAR)]
    for generation, bits in enumerate(masks, start=11):
        load(store, bits)
        store.commit(generation)
        store.open_period()
        history.append((generation, bits))
        assert (store.active_generation, tuple(store.active_bits)) == history[-1]
        assert (store.finished_generation, tuple(store.finished_bits)) == history[-2]


def test_commit_after_the_opening_waits_for_the_next():
    rng = np.random.default_rng(303)
    first, second = random_mask(rng), random_mask(rng)
    store = new_store()
    load(store, first)
    store.commit(1)
    store.open_period()
    load(store, second)
    store.commit(2)
    assert (store.active_generation, tuple(store.active_bits)) == (1, first)
    assert store.mask_pending_register() == 0x1_0002
    store.open_period()
    assert state(store) == (2, second, None, 1, first)


def test_replaced_commit_is_never_applied():
    rng = np.random.default_rng(304)
    replaced, replacement = random_mask(rng), random_mask(rng)
    store = new_store()
    load(store, replaced)
    store.commit(0x00A1)
    load(store, replacement)
    store.commit(0x00B2)
    assert store.pending_generation == 0x00B2
    assert store.mask_pending_register() == 0x1_00B2
    assert store.mask_active_register() == 0

    seen = []
    for _ in range(3):
        store.open_period()
        seen.append(state(store))
    assert seen[0] == (0x00B2, replacement, None, 0, CLEAR)
    assert seen[1] == seen[2] == (0x00B2, replacement, None, 0x00B2, replacement)


def test_load_slot_after_a_replaced_commit_holds_the_replaced_mask():
    rng = np.random.default_rng(305)
    replaced, replacement = random_mask(rng), random_mask(rng)
    store = new_store()
    load(store, replaced)
    store.commit(1)
    load(store, replacement)
    store.commit(2)

    # the host skips the rewrite, so the freed slot of commit 1 goes out again
    store.commit(3)
    store.open_period()
    assert (store.active_generation, tuple(store.active_bits)) == (3, replaced)


def test_new_load_slot_holds_an_older_mask():
    rng = np.random.default_rng(306)
    masks = [random_mask(rng) for _ in range(3)]
    store = new_store()
    for generation, bits in enumerate(masks, start=1):
        load(store, bits)
        store.commit(generation)
        store.open_period()
    assert tuple(store.active_bits) == masks[2] and tuple(store.finished_bits) == masks[1]

    # commits without a rewrite send out what the freed slots still hold
    store.commit(4)
    store.open_period()
    stale = tuple(store.active_bits)
    assert store.active_generation == 4
    assert stale not in (masks[1], masks[2])
    assert stale == CLEAR
    store.commit(5)
    store.open_period()
    assert (store.active_generation, tuple(store.active_bits)) == (5, masks[0])

    # a full rewrite always gives the mask written
    fresh = random_mask(rng)
    load(store, fresh)
    store.commit(6)
    store.open_period()
    assert (store.active_generation, tuple(store.active_bits)) == (6, fresh)


def test_load_slot_follows_the_slot_roles():
    # an opening without a pending commit leaves two slots without a role, and a commit takes the lower
    rng = np.random.default_rng(310)
    first, second, third = (random_mask(rng) for _ in range(3))
    store = new_store()
    load(store, first)
    store.commit(1)
    store.open_period()
    load(store, second)
    store.commit(2)
    store.open_period()
    store.open_period()
    assert state(store) == (2, second, None, 2, second)
    load(store, third)
    store.commit(3)
    store.open_period()

    applied = []
    for generation in (4, 5, 6):
        store.commit(generation)
        store.open_period()
        applied.append((store.active_generation, tuple(store.active_bits)))
    assert applied == [(4, first), (5, CLEAR), (6, second)]


def test_load_writes_after_a_commit_reach_only_the_load_slot():
    rng = np.random.default_rng(307)
    committed, later, latest = (random_mask(rng) for _ in range(3))
    store = new_store()
    load(store, committed)
    store.commit(7)
    load(store, later)
    assert store.pending_generation == 7
    store.open_period()
    assert (store.active_generation, tuple(store.active_bits)) == (7, committed)

    load(store, latest)
    assert state(store) == (7, committed, None, 0, CLEAR)
    store.open_period()
    assert state(store) == (7, committed, None, 7, committed)
    load(store, later)
    store.commit(8)
    store.open_period()
    assert state(store) == (8, later, None, 7, committed)


def test_single_words_land_on_their_bins():
    store = new_store()
    store.write(3, 2, 1 << 5)
    store.write(9, 3, 1 << 31)
    store.write(0, 0, 1)
    store.write(15, 1, 0x8000_0001)
    store.commit(1)
    store.open_period()
    expected = [0] * 16
    expected[3] = 1 << 69
    expected[9] = 1 << 127
    expected[0] = 1
    expected[15] = (1 << 63) | (1 << 32)
    assert tuple(store.active_bits) == tuple(expected)
    assert tuple(store.band_bits(0))[3] == 1 << 69
    assert tuple(store.band_bits(1))[1] == 1 << 127


def test_generation_takes_all_sixteen_bits():
    store = new_store()
    store.commit(0)
    assert store.mask_pending_register() == 0x1_0000
    store.commit(0xFFFF)
    assert store.mask_pending_register() == 0x1_FFFF
    store.open_period()
    assert store.mask_active_register() == 0xFFFF
    assert store.mask_pending_register() == 0


def test_proc_reset_drops_the_pending_commit():
    rng = np.random.default_rng(308)
    in_force, dropped, reloaded = (random_mask(rng) for _ in range(3))
    store = new_store()
    load(store, in_force)
    store.commit(1)
    store.open_period()
    load(store, dropped)
    store.commit(2)
    load(store, reloaded)

    store.proc_reset()
    assert store.pending_generation is None
    assert store.mask_pending_register() == 0
    assert (store.active_generation, tuple(store.active_bits)) == (1, in_force)
    assert store.mask_active_register() == 1

    # the opening after the reset keeps the mask in force
    store.open_period()
    assert (store.active_generation, tuple(store.active_bits)) == (1, in_force)

    # the load slot kept what was written before the reset
    store.commit(3)
    assert store.mask_pending_register() == 0x1_0003
    store.open_period()
    assert (store.active_generation, tuple(store.active_bits)) == (3, reloaded)
    store.open_period()
    assert (store.finished_generation, tuple(store.finished_bits)) == (3, reloaded)


def test_proc_reset_without_a_pending_commit():
    rng = np.random.default_rng(309)
    in_force, loading = random_mask(rng), random_mask(rng)
    store = new_store()
    load(store, in_force)
    store.commit(0x7777)
    store.open_period()
    load(store, loading)
    store.proc_reset()
    store.proc_reset()
    assert (store.active_generation, tuple(store.active_bits), store.pending_generation) == (0x7777, in_force, None)
    store.commit(0x7778)
    store.open_period()
    assert (store.active_generation, tuple(store.active_bits)) == (0x7778, loading)


# correlator

def literal_bin(spectrum, channel, k, tau_f, shifts):
    l_re, l_im, r_re, r_im = (int(part[channel, k]) for part in spectrum)
    l_re, l_im = (max(-255, min(255, ref.rnd(v, shifts[0]))) for v in (l_re, l_im))
    r_re, r_im = (max(-255, min(255, ref.rnd(v, shifts[1]))) for v in (r_re, r_im))
    rr_re, rr_im = ref.fd_rotate(r_re, r_im, tau_f, ref.signed_bin(k))
    return (l_re * rr_re + l_im * rr_im, l_im * rr_re - l_re * rr_im,
            l_re * l_re + l_im * l_im, r_re * r_re + r_im * r_im)


def literal_period(spectra, taus, goods, masks, shifts):
    """Words of one period from its spectra, each with its good flags (8,) and mask (8 ints)."""
    words = np.zeros((8, 128, 4), dtype=np.int64)
    for spectrum, tau_f, good, channel_masks in zip(spectra, taus, goods, masks):
        for channel in range(8):
            if not good[channel]:
                continue
            for k in range(128):
                if channel_masks[channel] >> k & 1:
                    continue
                words[channel, k] += literal_bin(spectrum, channel, k, int(tau_f), shifts)
    return words


def random_spectra(rng, count):
    return [tuple(rng.integers(-3000, 3000, (8, 128)) for _ in range(4)) for _ in range(count)]


def run_correlator(spectra, taus, goods, masks, shifts=(3, 3)):
    corr = correlator.Correlator(1, SAMPLES_PER_SECOND, *shifts)
    banks = []
    for frame, (spectrum, tau_f, good, channel_masks) in enumerate(zip(spectra, taus, goods, masks)):
        finished = corr.spectrum(frame, *spectrum, int(tau_f), good, good, mask=channel_masks)
        if finished is not None:
            banks.append(finished)
    banks.append(corr.flush())
    return banks


def test_masked_bins_add_zero_to_all_four_words():
    rng = np.random.default_rng(311)
    spectra = random_spectra(rng, SPECTRA_PER_SECOND)
    taus = rng.integers(0, 1 << 16, SPECTRA_PER_SECOND)
    goods = [np.ones(8, dtype=bool) for _ in spectra]
    goods[2] = np.array([True, False] * 4)
    period_mask = (bins(0, 1, 5, 64, 127), 0, ALL_BINS, bins(*range(32, 64)), bins(3), bins(126), 0, bins(2, 65, 96))
    masks = [period_mask] * SPECTRA_PER_SECOND

    bank, = run_correlator(spectra, taus, goods, masks)
    expected = literal_period(spectra, taus, goods, masks, (3, 3))
    assert np.array_equal(np.asarray(bank.words), expected)
    for channel, bits in enumerate(period_mask):
        for k in range(128):
            if bits >> k & 1:
                assert list(np.asarray(bank.words)[channel, k]) == [0, 0, 0, 0], (channel, k)
    assert (bank.total, bank.valid) == (SPECTRA_PER_SECOND, SPECTRA_PER_SECOND)

    clear, = run_correlator(spectra, taus, goods, [(0,) * 8] * SPECTRA_PER_SECOND)
    unmasked, = run_correlator(spectra, taus, goods, [None] * SPECTRA_PER_SECOND)
    assert np.array_equal(np.asarray(clear.words), np.asarray(unmasked.words))
    keep = np.array([[not bits >> k & 1 for k in range(128)] for bits in period_mask])
    assert np.array_equal(np.asarray(bank.words)[keep], np.asarray(clear.words)[keep])


def test_masked_bin_of_an_opening_spectrum_writes_zero():
    rng = np.random.default_rng(312)
    count = 3 * SPECTRA_PER_SECOND
    spectra = random_spectra(rng, count)
    taus = rng.integers(0, 1 << 16, count)
    goods = [np.ones(8, dtype=bool) for _ in spectra]
    opening_only = bins(7, 100)
    whole_period = bins(9, 70)
    masks = [(0,) * 8] * count
    masks[0] = (opening_only,) * 8
    masks[8] = (opening_only | whole_period,) * 8
    for f in range(9, 12):
        masks[f] = (whole_period,) * 8

    banks = run_correlator(spectra, taus, goods, masks)
    assert len(banks) == 3
    for period, bank in enumerate(banks):
        frames = slice(SPECTRA_PER_SECOND * period, SPECTRA_PER_SECOND * (period + 1))
        expected = literal_period(spectra[frames], taus[frames], goods[frames], masks[frames], (3, 3))
        assert np.array_equal(np.asarray(bank.words), expected), period

    # period 2 reuses the bank of period 0, whose sums in these bins were not zero
    first, last = np.asarray(banks[0].words), np.asarray(banks[2].words)
    for k in (9, 70):
        assert np.all(last[:, k] == 0) and np.any(first[:, k] != 0)
    later = literal_period(spectra[9:12], taus[9:12], goods[9:12], masks[9:12], (3, 3))
    for k in (7, 100):
        assert np.array_equal(last[:, k], later[:, k])


def test_invalid_opening_spectrum_with_a_masked_bin():
    rng = np.random.default_rng(313)
    count = 2 * SPECTRA_PER_SECOND
    spectra = random_spectra(rng, count)
    taus = rng.integers(0, 1 << 16, count)
    goods = [np.ones(8, dtype=bool) for _ in spectra]
    goods[4] = np.zeros(8, dtype=bool)
    masks = [(0,) * 8] * count
    masks[4] = (bins(1, 2, 3),) * 8
    banks = run_correlator(spectra, taus, goods, masks)
    expected = literal_period(spectra[4:], taus[4:], goods[4:], masks[4:], (3, 3))
    assert np.array_equal(np.asarray(banks[1].words), expected)
    assert (banks[1].total, banks[1].valid) == (4, 3)


def test_mask_leaves_the_spectrum_counts():
    rng = np.random.default_rng(314)
    spectra = random_spectra(rng, SPECTRA_PER_SECOND)
    taus = np.zeros(SPECTRA_PER_SECOND, dtype=np.int64)
    goods = [np.ones(8, dtype=bool) for _ in spectra]
    goods[1] = np.array([False] + [True] * 7)
    every = [(ALL_BINS,) * 8] * SPECTRA_PER_SECOND
    bank, = run_correlator(spectra, taus, goods, every)
    assert (bank.total, bank.valid) == (4, 3)
    assert not np.any(np.asarray(bank.words))


def test_mask_follows_natural_bin_order():
    # bins whose bit-reversed partners are left in
    rng = np.random.default_rng(315)
    spectra = random_spectra(rng, 2)
    taus = np.array([0x1234, 0x8000])
    goods = [np.ones(8, dtype=bool)] * 2
    masks = [(bins(1), bins(3), bins(6), bins(12), bins(66), bins(96), bins(126), bins(21))] * 2
    bank, = run_correlator(spectra, taus, goods, masks)
    words = np.asarray(bank.words)
    for channel, bits in enumerate(masks[0]):
        k = bits.bit_length() - 1
        partner = ref.bit_reverse(k, 7)
        assert partner != k
        assert np.all(words[channel, k] == 0)
        assert words[channel, partner, 2] > 0 and words[channel, partner, 3] > 0


# fit

def fit_scenario(seed, delay=0.4, enable=range(16)):
    rng = np.random.default_rng(seed)
    kk = np.array([ref.signed_bin(k) for k in range(128)])
    freq_bins = (0, 23, 61, 130, 190, 260, 333, 410, 480, 555, 640, 720, 800, 890, 990, 1100)
    tones = [int(t) for t in rng.integers(0, 8, 16)]
    instrument = rng.uniform(0, 2 * np.pi, (2, 16))
    banks = [np.zeros((8, 128, 4), dtype=np.int64) for _ in range(2)]
    local = np.zeros((2, 8, 8, 2), dtype=np.int64)
    remote = np.zeros((2, 8, 8, 2), dtype=np.int64)
    n = np.arange(8)
    for i in range(16):
        band, channel = divmod(i, 8)
        phase = -2 * np.pi * (freq_bins[i] + kk) * delay / 128 + instrument[0, i] - instrument[1, i]
        cross = 2e7 * (np.exp(1j * phase) + 0.3 * (rng.normal(size=128) + 1j * rng.normal(size=128)))
        banks[band][channel, :, 0] = np.round(cross.real)
        banks[band][channel, :, 1] = np.round(cross.imag)
        banks[band][channel, :, 2:] = rng.integers(1 << 30, 1 << 31, (128, 2))
        for record, alpha in ((local, instrument[0, i]), (remote, instrument[1, i])):
            comb = 3e6 * np.exp(1j * (2 * np.pi * tones[i] * n / 8 + alpha))
            record[band, channel, :, 0] = np.round(comb.real)
            record[band, channel, :, 1] = np.round(comb.imag)
    fit_mask = [0] * 16
    fit_mask[2] = bins(4, 90)
    fit_mask[11] = bins(*range(40, 50))
    config = fit.FitConfig(
        enable=tuple(i in enable for i in range(16)),
        freq=tuple(256 * f for f in freq_bins),
        first=tuple(-58 if i % 3 else -64 for i in range(16)),
        last=tuple(57 if i % 3 else 63 for i in range(16)),
        comb_enable=tuple(i % 4 == 1 for i in range(16)),
        comb_offset=tuple((3 * i) % 16 for i in range(16)),
        mask=tuple(fit_mask),
        tone=tuple(tones),
        grid_step=1 << 26,
        grid_half=48)
    calibration = fit.Calibration(second=77, local=local, remote=remote)
    return banks, ((3, 3), (2, 3)), config, calibration


def with_fit_mask(config, interference):
    return fit.FitConfig(**{**config.__dict__, "mask": tuple(m | x for m, x in zip(config.mask, interference))})


def without_channels(config, channels):
    return fit.FitConfig(**{**config.__dict__, "enable": tuple(e and i not in channels
                                                               for i, e in enumerate(config.enable))})


def literal_sums(banks, config, interference):
    weights = lit.bin_weights()
    sums = []
    for i in range(16):
        band, channel = divmod(i, 8)
        v_re = v_im = m = w = n = 0
        for k in range(128):
            kk = ref.signed_bin(k)
            if not config.first[i] <= kk <= config.last[i]:
                continue
            if config.mask[i] >> k & 1 or interference[i] >> k & 1:
                continue
            if config.comb_enable[i] and k % 16 == config.comb_offset[i]:
                continue
            v_re += weights[k] * int(banks[band][channel, k, 0])
            v_im += weights[k] * int(banks[band][channel, k, 1])
            m += weights[k] * kk
            w += weights[k]
            n += weights[k] ** 2
        sums.append((v_re, v_im, m, w, n))
    return sums


def as_dict(result):
    return {"flags": result.flags, "used": result.used, "delay": result.delay, "peak_index": result.peak_index,
            "peak_power": result.peak_power, "peak_phase": result.peak_phase, "weight_sum": result.weight_sum,
            "sums": [tuple(int(v) for v in s) for s in result.sums], "freqs": [int(v) for v in result.freqs],
            "phases": [int(v) for v in result.phases], "weights": [int(v) for v in result.weights]}


def literal_fit(banks, shifts, config, calibration, last_second):
    expected = lit.fit(banks, shifts, config, calibration, last_second)
    # the literal fit gives the flags in dump positions
    flags = expected.pop("flags") >> 6
    expected.pop("cal_second")
    return {**expected, "flags": flags}


def compare_fit(result, expected):
    got = as_dict(result)
    if expected["flags"] & fit.FLAG_FIT_INVALID and not expected["used"]:
        assert (got["flags"], got["used"]) == (expected["flags"], expected["used"])
        return
    assert got == expected


def test_excluded_bins_leave_every_channel_sum():
    rng = np.random.default_rng(321)
    banks, _, config, _ = fit_scenario(321)
    interference = list(random_mask(rng, 0.3))
    interference[4] = 0
    interference[6] = bins(*range(0, 128, 2))
    interference = tuple(interference)

    got = [tuple(int(v) for v in s) for s in fit.channel_sums(banks, config, interference=interference)]
    assert got == literal_sums(banks, config, interference)
    same = [tuple(int(v) for v in s) for s in fit.channel_sums(banks, with_fit_mask(config, interference))]
    assert got == same
    plain = [tuple(int(v) for v in s) for s in fit.channel_sums(banks, config)]
    assert plain == literal_sums(banks, config, CLEAR)
    assert [tuple(int(v) for v in s) for s in fit.channel_sums(banks, config, interference=CLEAR)] == plain
    assert got[4] == plain[4] and got[6] != plain[6]


def test_fit_with_interference_matches_fit_mask():
    rng = np.random.default_rng(322)
    banks, shifts, config, calibration = fit_scenario(322, delay=-0.63)
    interference = random_mask(rng, 0.2)
    result = fit.fit(banks, shifts, config, calibration, 77, interference=interference)
    assert result.used == 0xFFFF
    compare_fit(result, literal_fit(banks, shifts, with_fit_mask(config, interference), calibration, 77))
    compare_fit(result, as_dict(fit.fit(banks, shifts, with_fit_mask(config, interference), calibration, 77)))
    assert as_dict(result) != as_dict(fit.fit(banks, shifts, config, calibration, 77))
    assert abs(result.delay / 2 ** 32 + 0.63) < 5e-3


def test_channel_masked_whole_drops_out():
    banks, shifts, config, calibration = fit_scenario(323, delay=0.21)
    interference = [0] * 16
    interference[5] = ALL_BINS
    interference[12] = ALL_BINS
    interference[1] = bins(*range(0, 64))
    result = fit.fit(banks, shifts, config, calibration, 77, interference=tuple(interference))
    assert result.used == 0xFFFF & ~((1 << 5) | (1 << 12))
    assert tuple(int(v) for v in result.sums[5]) == (0, 0) and result.weights[12] == 0
    dropped = tuple(0 if i in (5, 12) else interference[i] for i in range(16))
    expected = literal_fit(banks, shifts, with_fit_mask(without_channels(config, (5, 12)), dropped), calibration, 77)
    compare_fit(result, expected)


def test_band_masked_whole_drops_out():
    banks, shifts, config, calibration = fit_scenario(324, delay=0.37)
    interference = (0,) * 8 + (ALL_BINS,) * 8
    result = fit.fit(banks, shifts, config, calibration, 77, interference=interference)
    assert result.used == 0x00FF
    compare_fit(result, literal_fit(banks, shifts, without_channels(config, range(8, 16)), calibration, 77))


def test_every_bin_masked_gives_fit_invalid():
    banks, shifts, config, calibration = fit_scenario(325)
    result = fit.fit(banks, shifts, config, calibration, 77, interference=(ALL_BINS,) * 16)
    assert result.flags & fit.FLAG_FIT_INVALID and result.used == 0

    banks, shifts, config, calibration = fit_scenario(326, enable=(3, 9, 10))
    interference = tuple(ALL_BINS if i in (3, 9, 10) else 0 for i in range(16))
    result = fit.fit(banks, shifts, config, calibration, 77, interference=interference)
    assert result.flags & fit.FLAG_FIT_INVALID and result.used == 0
    record = dump.encode(dump.Dump(station=1, sequence=0, start_second=0, period=1, fit=result))
    assert struct.unpack_from("<I", record, 20)[0] & FIT_INVALID


def test_interference_on_bins_already_left_out_changes_nothing():
    banks, shifts, config, calibration = fit_scenario(327)
    # bins that the range, fit_mask or comb already leave out
    interference = [0] * 16
    interference[2] = bins(4, 90)
    interference[11] = bins(*range(40, 50))
    interference[1] = bins(3, 19, 58, 59, 64)
    interference[4] = bins(*range(58, 70))
    result = fit.fit(banks, shifts, config, calibration, 77, interference=tuple(interference))
    compare_fit(result, as_dict(fit.fit(banks, shifts, config, calibration, 77)))


# dump

def mask_dump(seed=331, generation=0xBEEF):
    rng = np.random.default_rng(seed)
    accumulators = rng.integers(-(1 << 39), 1 << 39, (2, 8, 128, 4))
    accumulators[..., 2:] = np.abs(accumulators[..., 2:])
    mask_bits = list(random_mask(rng, 0.3))
    mask_bits[0] = 1
    mask_bits[1] = 1 << 127
    mask_bits[7] = ALL_BINS
    mask_bits[8] = 0
    result = fit.FitResult(delay=-(3 << 33) + 5, peak_index=-9, peak_power=(1 << 40) + 3, peak_phase=0x1234_5678,
                           weight_sum=0xABCDE, used=0x7FFF, flags=0, cal_second=0x3FFF_FFFE,
                           sums=[(i - 8, 3 * i) for i in range(16)], freqs=[1000 * i - 5 for i in range(16)],
                           phases=[-(1 << 31) + 777 * i for i in range(16)], weights=[60_000 - i for i in range(16)])
    return dump.Dump(station=0x5A5A, sequence=12, start_second=0x3FFF_FFFE, period=4, flags=0b01_0010,
                     bands=[dump.BandCounters(total=800, valid=790, lost=1, late=2, early=3, duplicate=4),
                            dump.BandCounters(total=800, valid=0, lost=100, late=5, early=6, duplicate=7)],
                     bad_fcs=99, accumulators=accumulators,
                     local_record=rng.integers(-(1 << 31), 1 << 31, (2, 8, 8, 2)),
                     remote_record=rng.integers(-(1 << 31), 1 << 31, (2, 8, 8, 2)),
                     fit=result, mask_generation=generation, mask_bits=tuple(mask_bits))


def test_dump_version_two_layout():
    source = mask_dump()
    data = dump.encode(source)
    assert len(data) == DUMP_BYTES
    assert struct.unpack_from("<IHHIIIII", data, 0) == (0x524F_4444, 2, 0x5A5A, 12, 0x3FFF_FFFE, 4, 0b01_0010,
                                                        0x3FFF_FFFE)
    assert struct.unpack_from("<8I", data, 28)[:4] == (800, 790, 800, 0)
    assert struct.unpack_from("<8I", data, 44) == (1, 2, 3, 4, 100, 5, 6, 7)
    assert struct.unpack_from("<I", data, 76) == (99,)
    assert list(struct.unpack_from("<8192q", data, 80)) == [int(v) for v in source.accumulators.reshape(-1)]
    assert list(struct.unpack_from("<256i", data, 65_616)) == [int(v) for v in source.local_record.reshape(-1)]
    assert list(struct.unpack_from("<256i", data, 66_640)) == [int(v) for v in source.remote_record.reshape(-1)]
    assert struct.unpack_from("<qQiIII", data, 67_664) == (-(3 << 33) + 5, (1 << 40) + 3, -9, 0x1234_5678, 0xABCDE,
                                                           0x7FFF)
    assert struct.unpack_from("<iiiiI", data, 67_664 + 32 + 20 * 15) == (7, 45, 14_995, -(1 << 31) + 777 * 15,
                                                                         59_985)

    assert struct.unpack_from("<I", data, GENERATION_OFFSET) == (0xBEEF,)
    for i in range(16):
        for k in range(128):
            bit = data[MASK_OFFSET + 16 * i + k // 8] >> (k % 8) & 1
            assert bit == source.mask_bits[i] >> k & 1, (i, k)
    assert data[MASK_OFFSET:MASK_OFFSET + 16] == b"\x01" + bytes(15)
    assert data[MASK_OFFSET + 16:MASK_OFFSET + 32] == bytes(15) + b"\x80"
    assert data[MASK_OFFSET + 7 * 16:MASK_OFFSET + 8 * 16] == b"\xff" * 16


def test_dump_mask_fields_default_to_clear():
    data = dump.encode(dump.Dump(station=1, sequence=0, start_second=0, period=1))
    assert len(data) == DUMP_BYTES
    assert data[GENERATION_OFFSET:] == bytes(DUMP_BYTES - GENERATION_OFFSET)


def test_dump_generation_takes_bits_15_to_0():
    data = dump.encode(mask_dump(generation=0xFFFF))
    assert data[GENERATION_OFFSET:GENERATION_OFFSET + 4] == b"\xff\xff\x00\x00"
    data = dump.encode(mask_dump(generation=0x0001))
    assert data[GENERATION_OFFSET:GENERATION_OFFSET + 4] == b"\x01\x00\x00\x00"


def test_dump_phy_setup_flags():
    source = mask_dump()
    source.flags = (1 << 11) | (1 << 12) | (1 << 0)
    source.fit.flags = fit.FLAG_FIT_INVALID | fit.FLAG_GRID_EDGE
    data = dump.encode(source)
    assert struct.unpack_from("<I", data, 20)[0] == (1 << 12) | (1 << 11) | (1 << 10) | (1 << 9) | 1
    decoded = dump.decode(data)
    assert decoded.all_flags == (1 << 12) | (1 << 11) | (1 << 10) | (1 << 9) | 1
    assert dump.encode(decoded) == data
    for bit in (11, 12):
        source.flags = 1 << bit
        source.fit.flags = 0
        assert struct.unpack_from("<I", dump.encode(source), 20)[0] == 1 << bit


def test_dump_round_trip_keeps_the_mask():
    source = mask_dump(seed=332, generation=0x0102)
    data = dump.encode(source)
    decoded = dump.decode(data)
    assert decoded.mask_generation == 0x0102
    assert tuple(int(v) for v in decoded.mask_bits) == tuple(source.mask_bits)
    assert np.array_equal(decoded.accumulators, source.accumulators)
    assert dump.encode(decoded) == data


def test_dump_segments():
    data = dump.encode(mask_dump())
    payloads = dump.segments(data, 12)
    assert len(payloads) == 48
    assert [len(p) for p in payloads] == [1440] * 47 + [8 + 972]
    for index, payload in enumerate(payloads):
        assert struct.unpack_from("<IHH", payload, 0) == (12, index, 48)
        assert payload[8:] == data[1432 * index:1432 * (index + 1)]
    assert payloads[-1][8:] == data[-972:]
    assert payloads[-1][-256:] == data[MASK_OFFSET:]
    assert dump.reassemble(payloads[::-1]) == data


# periods under the store

def test_every_period_runs_under_one_mask():
    rng = np.random.default_rng(341)
    masks = {name: random_mask(rng, 0.15) for name in "abcd"}
    # commits before the deciding cycle of an opening, and in it or after it
    before = {1: [("a", 0x10)], 2: [("b", 0x20), ("c", 0x21)], 4: [("d", 0x40)]}
    after = {2: [("a", 0x22)]}
    expected = {0: (0, CLEAR), 1: (0x10, masks["a"]), 2: (0x21, masks["c"]), 3: (0x22, masks["a"]),
                4: (0x40, masks["d"]), 5: (0x40, masks["d"])}

    store = new_store()
    shifts = ((3, 3), (3, 2))
    correlators = [correlator.Correlator(1, SAMPLES_PER_SECOND, *shifts[b]) for b in (0, 1)]
    banks, flips = {}, {}
    periods = 6
    for frame in range(periods * SPECTRA_PER_SECOND):
        period = frame // SPECTRA_PER_SECOND
        opening = frame % SPECTRA_PER_SECOND == 0
        if opening:
            for name, generation in before.get(period, []):
                load(store, masks[name])
                store.commit(generation)
            store.open_period()
            if period:
                flips[period - 1] = (store.finished_generation, tuple(store.finished_bits))
            for name, generation in after.get(period, []):
                load(store, masks[name])
                store.commit(generation)
        for band in (0, 1):
            spectrum = tuple(rng.integers(-2000, 2000, (8, 128)) for _ in range(4))
            good = np.ones(8, dtype=bool)
            finished = correlators[band].spectrum(frame, *spectrum, int(rng.integers(0, 1 << 16)), good, good,
                                                  mask=tuple(store.band_bits(band)))
            if finished is not None:
                banks.setdefault(period - 1, [None, None])[band] = np.asarray(finished.words)
    store.open_period()
    flips[periods - 1] = (store.finished_generation, tuple(store.finished_bits))
    for band in (0, 1):
        banks.setdefault(periods - 1, [None, None])[band] = np.asarray(correlators[band].flush().words)

    _, _, config, calibration = fit_scenario(341)
    for period in range(periods):
        generation, bits = flips[period]
        assert (generation, bits) == expected[period], period
        words = np.stack(banks[period])
        for i in range(16):
            for k in range(128):
                if bits[i] >> k & 1:
                    assert not np.any(words[i // 8, i % 8, k]), (period, i, k)
        assert np.count_nonzero(words[..., 2]) == 2048 - sum(bin(b).count("1") for b in bits)

        result = fit.fit(banks[period], shifts, config, calibration, 77, interference=bits)
        compare_fit(result, literal_fit(banks[period], shifts, with_fit_mask(config, bits), calibration, 77))
        data = dump.encode(dump.Dump(station=2, sequence=period, start_second=period, period=1,
                                     accumulators=words, fit=result, mask_generation=generation, mask_bits=bits))
        assert struct.unpack_from("<I", data, GENERATION_OFFSET)[0] == generation
        assert [int.from_bytes(data[MASK_OFFSET + 16 * i:MASK_OFFSET + 16 * (i + 1)], "little")
                for i in range(16)] == list(bits)


# masks committed over port 1 in a two-unit run

def scenario_bits(entry):
    bits = [0] * 16
    for channel, chosen in entry.get("bins", {}).items():
        bits[int(channel)] = ALL_BINS if chosen == "all" else bins(*chosen)
    return tuple(bits)


def expected_masks(case, unit, start_second, samples_per_second):
    """Generation and bits of the period of each second, from the commits and proc resets before its opening."""
    lag = case["latency"] / samples_per_second
    events = []
    for entry in case["masks"]:
        if entry["unit"] != unit or not entry.get("commit", True):
            continue
        if "decision" in entry:
            # a commit in the deciding cycle itself waits for the next opening
            second, cycles = entry["decision"]
            events.append(((second + lag, cycles), "commit", (entry["generation"], scenario_bits(entry))))
        else:
            events.append(((entry["at"], -1), "commit", (entry["generation"], scenario_bits(entry))))
    for event in case.get("events", []):
        if event.get("unit", 0) == unit and event["domain"] == "proc":
            events.append(((event["at"], -1), "reset", None))
    for offset in range(-1, case["seconds"]):
        events.append(((offset + lag, -0.5), "opening", start_second + offset))
        assert all(abs(e["at"] - offset - lag) > 0.05 for e in case["masks"] if "at" in e), "commit near an opening"

    active, pending, expected = (0, CLEAR), None, {}
    for _, kind, value in sorted(events, key=lambda e: e[0]):
        if kind == "commit":
            pending = value
        elif kind == "reset":
            pending = None
        else:
            active = pending or active
            pending = None
            expected[value] = active
    return expected


def dump_fields(payload):
    assert len(payload) == DUMP_BYTES
    flags, s_cal = struct.unpack_from("<II", payload, 20)
    block = 67_664
    delay, peak_power, peak_index, peak_phase, weight_sum, used = struct.unpack_from("<qQiIII", payload, block)
    channels = [struct.unpack_from("<iiiiI", payload, block + 32 + 20 * i) for i in range(16)]
    return dict(
        second=struct.unpack_from("<I", payload, 12)[0], flags=flags, s_cal=s_cal,
        valid=struct.unpack_from("<4I", payload, 28)[1::2],
        words=np.frombuffer(payload, "<i8", 8192, 80).reshape(2, 8, 128, 4).astype(np.int64),
        local=np.frombuffer(payload, "<i4", 256, 65_616).reshape(2, 8, 8, 2).astype(np.int64),
        remote=np.frombuffer(payload, "<i4", 256, 66_640).reshape(2, 8, 8, 2).astype(np.int64),
        fit=dict(flags=flags & (0x1F << 6), used=used, delay=delay, peak_index=peak_index, peak_power=peak_power,
                 peak_phase=peak_phase, weight_sum=weight_sum, sums=[c[:2] for c in channels],
                 freqs=[c[2] for c in channels], phases=[c[3] for c in channels], weights=[c[4] for c in channels]),
        generation=struct.unpack_from("<I", payload, GENERATION_OFFSET)[0],
        mask=tuple(int.from_bytes(payload[MASK_OFFSET + 16 * i:MASK_OFFSET + 16 * (i + 1)], "little")
                   for i in range(16)))


@pytest.fixture(scope="module", params=("mask_commits", "mask_reset"))
def mask_run(request):
    case = json.loads((CASES / f"{request.param}.json").read_text())
    run = system.System(case)
    run.run()
    assert not run.problems
    return case, run


@pytest.mark.parametrize("unit", (0, 1))
def test_dumps_carry_the_mask_of_their_period(mask_run, unit):
    case, run = mask_run
    expected = expected_masks(case, unit, run.start_second, run.params.SAMPLES_PER_SECOND)
    dumps = [dump_fields(record["payload"]) for record in run.dumps[unit]]
    seconds = [d["second"] for d in dumps]
    assert seconds == sorted(set(seconds)) and len(seconds) >= case["seconds"] - 1
    generations = {d["second"]: d["generation"] for d in dumps}
    assert generations == {second: expected[second][0] for second in generations}
    for d in dumps:
        assert d["mask"] == expected[d["second"]][1], d["second"]


@pytest.mark.parametrize("unit", (0, 1))
def test_masked_bins_read_zero_in_the_dump(mask_run, unit):
    case, run = mask_run
    expected = expected_masks(case, unit, run.start_second, run.params.SAMPLES_PER_SECOND)
    checked = 0
    for record in run.dumps[unit]:
        d = dump_fields(record["payload"])
        bits = expected[d["second"]][1]
        masked = np.array([[bits[i] >> k & 1 for k in range(128)] for i in range(16)], dtype=bool).reshape(2, 8, 128)
        assert not np.any(d["words"][masked]), d["second"]
        for band in (0, 1):
            if d["valid"][band]:
                assert np.all(d["words"][band][~masked[band]][:, 2:] > 0), (d["second"], band)
                checked += int(masked[band].any())
    assert checked >= 2


@pytest.mark.parametrize("unit", (0, 1))
def test_dump_fit_leaves_out_the_masked_bins(mask_run, unit):
    case, run = mask_run
    expected = expected_masks(case, unit, run.start_second, run.params.SAMPLES_PER_SECOND)
    config = run.configs[unit]
    for record in run.dumps[unit]:
        d = dump_fields(record["payload"])
        calibration = None
        if not d["flags"] & CAL_NONE:
            calibration = SimpleNamespace(second=d["s_cal"], local=d["local"], remote=d["remote"],
                                          local_invalid=bool(d["flags"] & CAL_INVALID), remote_invalid=False)
        literal = lit.fit([d["words"][0], d["words"][1]], config.requant_shifts,
                          with_fit_mask(config.fit, expected[d["second"]][1]), calibration,
                          d["second"] + config.period - 1)
        literal["flags"] &= 0x1F << 6
        literal.pop("cal_second")
        assert d["fit"] == literal, d["second"]
        if expected[d["second"]][1] == (ALL_BINS,) * 16:
            assert d["flags"] & FIT_INVALID and d["fit"]["used"] == 0
