import struct

import numpy as np
import pytest

from ddor_model import dump, fit
from ddor_model.unit import TimingDependent

import fit_reference as lit
import reference as ref


FREQ_BINS = (0, 23, 61, 130, 190, 260, 333, 410, 480, 555, 640, 720, 800, 890, 990, 1100)


def flags_of(result):
    data = dump.encode(dump.Dump(station=1, sequence=0, start_second=0, period=1, fit=result))
    return struct.unpack_from('<I', data, 20)[0]


def scenario(seed=81, delay=0.3, noise=0.2, enable=range(16), cal=True, grid=(1 << 24, 512)):
    rng = np.random.default_rng(seed)
    freq_bins = FREQ_BINS
    instrument = rng.uniform(0, 2 * np.pi, (2, 16))
    offset = rng.uniform(0, 2 * np.pi)
    tones = [int(t) for t in rng.integers(0, 8, 16)]
    banks = [np.zeros((8, 128, 4), dtype=np.int64) for _ in range(2)]
    local = np.zeros((2, 8, 8, 2), dtype=np.int64)
    remote = np.zeros((2, 8, 8, 2), dtype=np.int64)
    n = np.arange(8)
    for i in range(16):
        band, channel = divmod(i, 8)
        kk = np.array([ref.signed_bin(k) for k in range(128)])
        phase = -2 * np.pi * (freq_bins[i] + kk) * delay / 128 + offset + instrument[0, i] - instrument[1, i]
        amplitude = 3e7 * (1 + 0.5 * rng.random())
        cross = amplitude * (np.exp(1j * phase) + noise * (rng.normal(size=128) + 1j * rng.normal(size=128)))
        banks[band][channel, :, 0] = np.round(cross.real)
        banks[band][channel, :, 1] = np.round(cross.imag)
        banks[band][channel, :, 2] = rng.integers(1 << 30, 1 << 31, 128)
        banks[band][channel, :, 3] = rng.integers(1 << 30, 1 << 31, 128)
        for record, alpha in ((local, instrument[0, i]), (remote, instrument[1, i])):
            comb = 4e6 * np.exp(1j * (2 * np.pi * tones[i] * n / 8 + alpha)) + rng.normal(0, 4e4, 8)
            record[band, channel, :, 0] = np.round(comb.real)
            record[band, channel, :, 1] = np.round(comb.imag)
    mask = [0] * 16
    mask[5] = (1 << 3) | (1 << 100)
    config = fit.FitConfig(
        enable=tuple(i in enable for i in range(16)),
        freq=tuple(256 * f for f in freq_bins),
        first=tuple(-60 if i % 3 else -64 for i in range(16)),
        last=tuple(60 if i % 3 else 63 for i in range(16)),
        comb_enable=tuple(i % 4 == 1 for i in range(16)),
        comb_offset=tuple(i % 16 for i in range(16)),
        mask=tuple(mask),
        tone=tuple(tones),
        grid_step=grid[0],
        grid_half=grid[1])
    calibration = fit.Calibration(second=41, local=local, remote=remote) if cal else None
    return banks, ((3, 3), (2, 3)), config, calibration


def compare(result, expected):
    assert flags_of(result) == expected['flags']
    assert result.used == expected['used']
    assert result.cal_second == expected['cal_second']
    if expected['flags'] & lit.FIT_INVALID and not expected['used']:
        return
    assert result.peak_index == expected['peak_index']
    assert result.peak_power == expected['peak_power']
    assert result.peak_phase == expected['peak_phase']
    assert [tuple(int(v) for v in s) for s in result.sums] == expected['sums']
    assert [int(v) for v in result.freqs] == expected['freqs']
    assert [int(v) for v in result.phases] == expected['phases']
    assert [int(v) for v in result.weights] == expected['weights']
    assert result.weight_sum == expected['weight_sum']
    assert result.delay == expected['delay']


def test_cordic_angle_table():
    assert lit.CORDIC_ANGLES[:3] == [536_870_912, 316_933_406, 167_458_907]


def test_cordic_against_definition():
    rng = np.random.default_rng(82)
    points = [(int(x), int(y)) for x, y in rng.integers(-(1 << 29) + 1, 1 << 29, (300, 2))]
    points += [(0, 0), (-5, 0), (0, -7), ((1 << 29) - 1, -(1 << 29) + 1), (-(1 << 29) + 1, 0)]
    for x, y in points:
        assert tuple(int(v) for v in fit.cordic_vector(x, y)) == lit.vector(x, y), (x, y)
    for (x, y), p in zip(points, rng.integers(-(1 << 33), 1 << 33, len(points))):
        p = int(p)
        assert tuple(int(v) for v in fit.cordic_rotate(x, y, p)) == lit.rotate(x, y, p), (x, y, p)
    for p in (0, 1 << 30, (1 << 30) - 1, 3 << 30, (3 << 30) - 1, 1 << 31, -1):
        assert tuple(int(v) for v in fit.cordic_rotate(1 << 28, 3, p)) == lit.rotate(1 << 28, 3, p)


def test_cordic_accuracy():
    phase, magnitude = lit.vector(-(1 << 28), 1 << 28)
    assert abs(phase - (3 << 29)) < 300
    assert abs(magnitude - 1.64676 * np.sqrt(2) * 2 ** 28) < 1e-5 * magnitude


def test_div_rounds_halves_up():
    cases = {(5, 2): 3, (-5, 2): -2, (7, 3): 2, (-7, 3): -2, (0, 9): 0, (1, 2): 1, (-1, 2): 0}
    for (a, b), expected in cases.items():
        assert lit.div(a, b) == expected
        assert fit.div(a, b) == expected


def test_bin_weights_against_definition():
    assert list(fit.WEIGHTS) == lit.bin_weights()
    assert fit.WEIGHTS[0] == 189 and max(fit.WEIGHTS) == fit.WEIGHTS[58] == fit.WEIGHTS[128 - 59] == 255
    for kk in (-64, -50, -1, 0, 17, 63):
        assert fit.alias_fraction(kk) == pytest.approx(lit.alias_fraction(kk), rel=1e-9)


def test_tone_of_the_fold_bins():
    rng = np.random.default_rng(83)
    bins = rng.integers(-(1 << 31), 1 << 31, (8, 2))
    for m in range(8):
        assert tuple(int(v) for v in fit.tone(bins, m)) == lit.tone(bins, m)
        assert int(fit.tone_phase(bins, m)) == lit.tone_phase(bins, m)
    n = np.arange(8)
    comb = np.stack([np.round(1e6 * np.cos(2 * np.pi * 3 * n / 8 + 1.0)),
                     np.round(1e6 * np.sin(2 * np.pi * 3 * n / 8 + 1.0))], axis=1).astype(np.int64)
    assert abs(lit.tone_phase(comb, 3) / 2 ** 32 - 1.0 / (2 * np.pi)) < 1e-6


def test_fit_against_definition():
    banks, shifts, config, calibration = scenario()
    result = fit.fit(banks, shifts, config, calibration, 41)
    compare(result, lit.fit(banks, shifts, config, calibration, 41))


def test_fit_recovers_a_known_delay():
    banks, shifts, config, calibration = scenario(seed=84, delay=-0.71)
    result = fit.fit(banks, shifts, config, calibration, 41)
    assert flags_of(result) == 0
    assert abs(result.delay / 2 ** 32 + 0.71) < 2e-3


def test_fit_subset_of_channels():
    banks, shifts, config, calibration = scenario(seed=85, delay=1.2, enable=(1, 2, 9, 14))
    result = fit.fit(banks, shifts, config, calibration, 41)
    compare(result, lit.fit(banks, shifts, config, calibration, 41))
    assert result.used == (1 << 1) | (1 << 2) | (1 << 9) | (1 << 14)


def test_fit_grid_edge():
    banks, shifts, config, calibration = scenario(seed=86, delay=0.5, grid=(1 << 26, 4))
    result = fit.fit(banks, shifts, config, calibration, 41)
    expected = lit.fit(banks, shifts, config, calibration, 41)
    assert expected['flags'] & lit.GRID_EDGE
    compare(result, expected)


def test_fit_without_channels_is_invalid():
    banks, shifts, config, calibration = scenario(seed=87, enable=())
    result = fit.fit(banks, shifts, config, calibration, 41)
    assert flags_of(result) & lit.FIT_INVALID and result.used == 0


def test_fit_with_empty_bin_ranges_is_invalid():
    banks, shifts, config, calibration = scenario(seed=88)
    config = fit.FitConfig(**{**config.__dict__, 'first': (10,) * 16, 'last': (9,) * 16})
    result = fit.fit(banks, shifts, config, calibration, 41)
    assert flags_of(result) & lit.FIT_INVALID and result.used == 0


def test_calibration_flags():
    banks, shifts, config, calibration = scenario(seed=89)
    stale = fit.fit(banks, shifts, config, calibration, 42)
    expected = lit.fit(banks, shifts, config, calibration, 42)
    assert expected['flags'] == lit.CAL_STALE
    compare(stale, expected)

    none = fit.fit(banks, shifts, config, None, 42)
    expected = lit.fit(banks, shifts, config, None, 42)
    assert expected['flags'] & lit.CAL_NONE
    compare(none, expected)
    data = dump.encode(dump.Dump(station=1, sequence=0, start_second=0, period=1, fit=none))
    assert struct.unpack_from('<I', data, 24) == (0,)

    invalid = fit.Calibration(second=42, local=calibration.local, remote=calibration.remote, remote_invalid=True)
    result = fit.fit(banks, shifts, config, invalid, 42)
    assert flags_of(result) == lit.CAL_INVALID


def record(value):
    return np.full((2, 8, 8, 2), value, dtype=np.int64), False


SPACING = 100_000


def arrivals(records, first_cycle=0):
    """Records of {second: (bins, invalid)} arriving SPACING cycles apart in order of second."""
    return [(first_cycle + SPACING * n, s, *records[s]) for n, s in enumerate(sorted(records))]


def test_calibration_choice_when_the_latest_record_is_missing():
    local = arrivals({s: record(s) for s in (9, 10, 11, 12)})
    remote = arrivals({s: record(100 + s) for s in (9, 10, 11)}, 10 * SPACING)
    chosen = fit.select_calibration(local, remote, 12)
    assert chosen.second == 11
    assert int(chosen.local[0, 0, 0, 0]) == 11 and int(chosen.remote[0, 0, 0, 0]) == 111

    banks, shifts, config, _ = scenario(seed=90)
    result = fit.fit(banks, shifts, config, chosen, 12)
    assert result.cal_second == 11 and flags_of(result) == lit.CAL_STALE


def test_calibration_choice_reports_none():
    assert fit.select_calibration(arrivals({12: record(1)}), arrivals({11: record(2)}, 5), 12) is None
    chosen = fit.select_calibration(arrivals({12: (record(1)[0], True)}), arrivals({12: record(2)}, 5), 12)
    assert chosen.second == 12 and chosen.local_invalid and not chosen.remote_invalid


def test_calibration_pair_of_a_later_second_replaces_the_older_one():
    # the pair of second 13 replaces that of second 10, and 13 is past the period
    local = arrivals({s: record(s) for s in (10, 11, 12, 13)})
    remote = arrivals({s: record(s) for s in (10, 13)}, 10 * SPACING)
    assert fit.select_calibration(local, remote, 12) is None


def test_remote_record_older_than_the_four_latest_local_records():
    # local 14 has taken the slot of 10 before remote 10 arrives, so only 11 pairs
    local = arrivals({s: record(s) for s in range(10, 15)})
    assert fit.select_calibration(local, arrivals({10: record(110)}, 10 * SPACING), 14) is None
    chosen = fit.select_calibration(local, arrivals({10: record(110), 11: record(111)}, 10 * SPACING), 14)
    assert chosen.second == 11 and int(chosen.remote[0, 0, 0, 0]) == 111

    # remote 10 arriving before local 14 pairs, and the stored pair outlives its local record
    early = [(3, 10, *record(110))]
    assert fit.select_calibration(local, early, 14).second == 10


def test_remote_record_replaced_before_its_local_record_arrives():
    # remote 12 takes the entry of 10 before local 10 exists
    local = [(5 * SPACING, 10, *record(10))]
    assert fit.select_calibration(local, [(1, 10, *record(110))], 12).second == 10
    assert fit.select_calibration(local, [(1, 10, *record(110)), (2, 12, *record(112))], 12) is None


def test_pair_must_be_stored_before_the_take():
    local = arrivals({s: record(s) for s in (10, 11)})
    remote = [(20 * SPACING, 10, *record(110)), (30 * SPACING, 11, *record(111))]
    stored = 30 * SPACING + fit.PAIR_COPY_CYCLES
    assert fit.select_calibration(local, remote, 11, take=stored - fit.TAKE_SPAN - fit.PAIR_MARGIN).second == 10
    assert fit.select_calibration(local, remote, 11, take=stored + fit.PAIR_MARGIN).second == 11
    assert fit.select_calibration(local, remote, 11, take=10 * SPACING) is None
    # the RTL takes its pair at fit_start, up to TAKE_SPAN cycles after the model's take
    for take in (stored - fit.TAKE_SPAN, stored, stored + fit.PAIR_MARGIN - 1):
        with pytest.raises(TimingDependent, match="as the fit takes its pair"):
            fit.select_calibration(local, remote, 11, take=take)


# Remote 20 arrives at cycle HELD with local 20 kept, and remote 22 begins to rewrite the same
# entry `replaced` cycles later. The copy of 20 takes cycles HELD to HELD + 513.
HELD = 50 * SPACING


def replaced_within(replaced, margin=0):
    local = arrivals({s: record(s) for s in (19, 20)})
    remote = [(20 * SPACING, 19, *record(119)), (HELD, 20, *record(120)),
              (HELD + replaced + 258, 22, *record(122), HELD + replaced)]
    return fit.select_calibration(local, remote, 22, margin=margin)


def test_record_replaced_within_the_copy_keeps_the_stored_pair():
    for replaced in (1, 100, 513):
        chosen = replaced_within(replaced)
        assert chosen.second == 19 and int(chosen.remote[0, 0, 0, 0]) == 119
    for replaced in (514, 515, 600, 10_000):
        chosen = replaced_within(replaced)
        assert chosen.second == 20 and int(chosen.remote[0, 0, 0, 0]) == 120


def test_record_replaced_near_the_end_of_the_copy_is_timing_dependent():
    assert replaced_within(100, margin=16).second == 19
    assert replaced_within(600, margin=16).second == 20
    for replaced in (499, 514, 529):
        with pytest.raises(TimingDependent, match="replaced as its copy ends"):
            replaced_within(replaced, margin=16)
    with pytest.raises(TimingDependent):
        replaced_within(600, margin=fit.PAIR_MARGIN)


def test_pairs_found_together_are_timing_dependent():
    local = arrivals({s: record(s) for s in (19, 20)})
    remote = [(HELD, 19, *record(119)), (HELD + 10, 20, *record(120))]
    with pytest.raises(TimingDependent, match="found together"):
        fit.select_calibration(local, remote, 20)
    # the later pair is copied once the earlier one is stored
    remote = [(HELD, 19, *record(119)), (HELD + 300, 20, *record(120))]
    assert fit.select_calibration(local, remote, 20, margin=16).second == 20
