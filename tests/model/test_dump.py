import random
import struct

import numpy as np
import pytest

from ddor_model import dump, fit


def sample_dump():
    rng = np.random.default_rng(91)
    accumulators = rng.integers(-(1 << 39), 1 << 39, (2, 8, 128, 4))
    accumulators[..., 2:] = np.abs(accumulators[..., 2:])
    accumulators[0, 0, 0, 0] = -(1 << 39)
    accumulators[0, 0, 1, 0] = (1 << 39) - 1
    result = fit.FitResult(
        delay=-(5 << 40) - 3, peak_index=-17, peak_power=(1 << 47) + 9, peak_phase=0xDEAD_BEEF, weight_sum=0xF_FFFF,
        used=0b1010_0000_0000_0110, flags=0, cal_second=0x3FFF_FFF0,
        sums=[(-(1 << 28) + i, (1 << 28) - 3 * i) for i in range(16)],
        freqs=[-(1 << 23) + 1000 * i for i in range(16)],
        phases=[-(1 << 31) + 12345 * i for i in range(16)],
        weights=[(1 << 16) - 1 - i for i in range(16)])
    return dump.Dump(
        station=0xA1B2, sequence=77, start_second=0x3FFF_FFF0, period=16, flags=0b10_0001,
        bands=[dump.BandCounters(total=1_000_000, valid=999_999, lost=1, late=2, early=3, duplicate=4),
               dump.BandCounters(total=62_500, valid=0, lost=31_250, late=0xFFFF_FFFF, early=7, duplicate=8)],
        bad_fcs=123_456,
        accumulators=accumulators,
        local_record=rng.integers(-(1 << 31), 1 << 31, (2, 8, 8, 2)),
        remote_record=rng.integers(-(1 << 31), 1 << 31, (2, 8, 8, 2)),
        fit=result,
        mask_generation=0xC0DE,
        mask_bits=tuple((1 << (127 - i)) | (1 << i) | (0x5A << 64) for i in range(16)))


def test_dump_layout():
    source = sample_dump()
    data = dump.encode(source)
    assert len(data) == 68_276
    assert data[:4] == b'DDOR'
    assert struct.unpack_from('<IHHIIIII', data, 0) == (0x524F_4444, 2, 0xA1B2, 77, 0x3FFF_FFF0, 16, 0b10_0001,
                                                         0x3FFF_FFF0)
    assert struct.unpack_from('<8I', data, 28)[:4] == (1_000_000, 999_999, 62_500, 0)
    assert struct.unpack_from('<8I', data, 44) == (1, 2, 3, 4, 31_250, 0xFFFF_FFFF, 7, 8)
    assert struct.unpack_from('<I', data, 76) == (123_456,)

    words = struct.unpack_from('<8192q', data, 80)
    assert list(words) == [int(v) for v in source.accumulators.reshape(-1)]
    assert words[0] == -(1 << 39) and words[4] == (1 << 39) - 1
    assert list(struct.unpack_from('<256i', data, 65_616)) == [int(v) for v in source.local_record.reshape(-1)]
    assert list(struct.unpack_from('<256i', data, 66_640)) == [int(v) for v in source.remote_record.reshape(-1)]

    block = 67_664
    result = source.fit
    assert struct.unpack_from('<qQiIII', data, block) == (result.delay, result.peak_power, -17, 0xDEAD_BEEF,
                                                          0xF_FFFF, 0b1010_0000_0000_0110)
    for i in range(16):
        assert struct.unpack_from('<iiiiI', data, block + 32 + 20 * i) == \
            (*result.sums[i], result.freqs[i], result.phases[i], result.weights[i])

    assert struct.unpack_from('<I', data, 68_016) == (0xC0DE,)
    assert data[68_020:68_036] == bytes([1] + [0] * 7 + [0x5A] + [0] * 6 + [0x80])
    assert data[68_260:68_276] == bytes([0, 0x80] + [0] * 6 + [0x5A] + [0] * 5 + [1, 0])
    for i in range(16):
        field = data[68_020 + 16 * i:68_036 + 16 * i]
        for k in range(128):
            assert (field[k // 8] >> (k % 8)) & 1 == (source.mask_bits[i] >> k) & 1


def test_dump_round_trip():
    source = sample_dump()
    data = dump.encode(source)
    assert dump.encode(dump.decode(data)) == data
    back = dump.decode(data)
    assert (back.mask_generation, back.mask_bits) == (source.mask_generation, source.mask_bits)


def test_phy_setup_flags_beside_the_fit_flags():
    source = sample_dump()
    source.flags = dump.FLAG_PHY_SETUP_0 | dump.FLAG_PHY_SETUP_1 | dump.FLAG_LINK_LOST
    source.fit.flags = fit.FLAG_GRID_EDGE | fit.FLAG_CAL_NONE
    data = dump.encode(source)
    assert struct.unpack_from('<I', data, 20) == (1 << 12 | 1 << 11 | 1 << 10 | 1 << 7 | 1 << 2,)
    back = dump.decode(data)
    assert (back.flags, back.fit.flags) == (source.flags, source.fit.flags)


def test_segments():
    data = dump.encode(sample_dump())
    payloads = dump.segments(data, 77)
    assert len(payloads) == 48
    assert all(len(p) <= 1440 for p in payloads)
    assert [len(p) for p in payloads] == [1440] * 47 + [980]
    for index, payload in enumerate(payloads):
        assert struct.unpack_from('<IHH', payload, 0) == (77, index, 48)
        assert payload[8:] == data[1432 * index:1432 * (index + 1)]


def test_reassembly_in_any_order():
    data = dump.encode(sample_dump())
    payloads = dump.segments(data, 3)
    shuffled = payloads[:]
    random.Random(92).shuffle(shuffled)
    assert dump.reassemble(shuffled) == data
    with pytest.raises(Exception):
        dump.reassemble(payloads[:20] + payloads[21:])
    other = dump.segments(data, 4)
    with pytest.raises(Exception):
        dump.reassemble(payloads[:10] + other[10:])
