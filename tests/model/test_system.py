import math
import struct
from dataclasses import replace
from pathlib import Path

import pytest

from ddor_model import fit, params, system

CASE = Path(__file__).resolve().parents[1] / 'cases' / 'model' / 'link_loss.json'
LINK_LOST = 1 << 2


def fields(payload):
    assert len(payload) == 68_276 and payload[:4] == b'DDOR'
    sequence, first_second, period, flags = struct.unpack_from('<IIII', payload, 8)
    total_0, valid_0, total_1, valid_1 = struct.unpack_from('<4I', payload, 28)
    lost_0, lost_1 = struct.unpack_from('<I12xI', payload, 44)
    return dict(sequence=sequence, second=first_second, period=period, flags=flags, total=(total_0, total_1),
                valid=(valid_0, valid_1), lost=(lost_0, lost_1))


@pytest.fixture(scope='module')
def link_loss():
    run = system.System(system.load_scenario(CASE))
    run.run()
    assert not run.problems
    return run, [[fields(record['payload']) for record in unit] for unit in run.dumps]


def test_every_period_has_a_dump(link_loss):
    run, dumps = link_loss
    first = run.start_second - 1
    for unit in dumps:
        assert [d['sequence'] for d in unit] == list(range(len(unit)))
        assert [d['second'] for d in unit] == list(range(first, first + len(unit)))
        assert len(unit) >= run.seconds


def test_first_period_is_short(link_loss):
    run, dumps = link_loss
    setup = params.SIMULATION
    first_frame = math.ceil((run.start_second * setup.SAMPLES_PER_SECOND - run.latency) / 256)
    spectra = 2 * (run.start_second * setup.FRAMES_PER_SECOND - first_frame)
    assert spectra == 16
    for unit in dumps:
        assert unit[0]['total'] == (spectra, spectra)
        assert unit[0]['valid'] == (0, 0)
        assert unit[0]['lost'] == (spectra // 2, spectra // 2)


def test_silent_link_gives_empty_dumps(link_loss):
    run, dumps = link_loss
    by_second = {d['second']: d for d in dumps[0]}
    silent = by_second[run.start_second + 2]
    assert silent['total'] == (200, 200) and silent['valid'] == (0, 0)
    assert silent['lost'] == (100, 100)
    assert silent['flags'] & LINK_LOST
    assert by_second[run.start_second + 1]['flags'] & LINK_LOST


def test_recovery_within_one_period(link_loss):
    run, dumps = link_loss
    by_second = {d['second']: d for d in dumps[0]}
    recovered = by_second[run.start_second + 4]
    assert recovered['valid'] == recovered['total'] == (200, 200)
    assert recovered['lost'] == (0, 0) and not recovered['flags'] & LINK_LOST


def test_link_lost_needs_32_frames_of_both_bands(link_loss):
    run, dumps = link_loss
    by_second = {d['second']: d for d in dumps[1]}
    # a run of n lost frames spoils 2n spectra and the seven that reach back into it
    expected = {1: ((31, 31), (131, 131), 0), 2: ((32, 32), (129, 129), LINK_LOST), 3: ((40, 0), (113, 200), 0),
                4: ((0, 0), (200, 200), 0)}
    for offset, (lost, valid, flag) in expected.items():
        d = by_second[run.start_second + offset]
        assert d['total'] == (200, 200)
        assert (d['lost'], d['valid'], d['flags'] & LINK_LOST) == (lost, valid, flag), offset
    assert max(by_second[run.start_second]['valid']) <= 197


def sent_frames(packets):
    out = []
    for packet in packets:
        words = struct.unpack_from('<4I', packet.frame, 42)
        thread = (words[3] >> 16) & 0x3FF
        out.append(dict(identification=int.from_bytes(packet.frame[18:20], 'big'), thread=thread,
                        second=words[0] & 0x3FFF_FFFF, frame=words[1] & 0xFF_FFFF, sent=packet.sent))
    return out


def test_port_zero_send_order(link_loss):
    run, _ = link_loss
    for packets in run.packets:
        frames = sent_frames(packets)
        assert [f['identification'] for f in frames] == [i % 65_536 for i in range(len(frames))]
        assert [f['sent'] for f in frames] == sorted(f['sent'] for f in frames)
        for thread in (0, 1):
            keys = [(f['second'], f['frame']) for f in frames if f['thread'] == thread]
            assert keys == sorted(keys) and len(set(keys)) == len(keys)
            assert all(frame < 100 for _, frame in keys)


def test_phase_cal_record_position(link_loss):
    run, _ = link_loss
    for packets in run.packets:
        frames = sent_frames(packets)
        records = [index for index, f in enumerate(frames) if f['thread'] == 2]
        assert len(records) >= run.seconds - 1
        for index in records:
            second = frames[index]['second']
            before = [f for f in frames[:index] if f['thread'] in (0, 1)]
            after = [f for f in frames[index + 1:] if f['thread'] in (0, 1)]
            assert sum(f['second'] == second and f['frame'] == 99 for f in before) == 2
            assert all(f['second'] <= second for f in before)
            assert all(f['second'] > second for f in after)


MASK_CASE = Path(__file__).resolve().parents[1] / 'cases' / 'model' / 'mask.json'
ALL_BINS = (1 << 128) - 1


@pytest.fixture(scope='module')
def mask_run():
    run = system.System(system.load_scenario(MASK_CASE))
    run.run()
    assert not run.problems
    return run


def by_second(run, unit):
    """Dumps of a unit by scenario second; a later epoch's dump of the same second wins."""
    return {item['start_second'] - run.start_second: item for item in run.dumps[unit]}


def test_mask_generation_of_each_period(mask_run):
    unit0 = by_second(mask_run, 0)
    assert {s: item['dump'].mask_generation for s, item in unit0.items()} == \
        {-1: 0, 0: 0, 1: 1, 2: 2, 3: 2, 4: 3, 5: 5}
    assert struct.unpack_from('<I', unit0[4]['payload'], 68_016) == (3,)

    # unit 1: the commit of 1.3 s is dropped by the proc reset and the restart keeps the mask in force
    epochs = [(item['start_second'] - mask_run.start_second, item['dump'].mask_generation)
              for item in mask_run.dumps[1]]
    assert epochs == [(-1, 0), (0, 0), (1, 0), (2, 0), (3, 8), (4, 8), (5, 8)]
    assert not any(any(item['dump'].mask_bits) for item in mask_run.dumps[1][:4])


def test_registers_after_the_run(mask_run):
    store = mask_run.masks[0].store
    assert (store.mask_active_register(), store.mask_pending_register()) == (5, 0)
    assert store.load_slot_bits[5] == ALL_BINS
    assert mask_run.masks[1].store.mask_active_register() == 8


def test_masked_bins_read_zero_in_the_dump(mask_run):
    item = by_second(mask_run, 0)[1]
    words = item['dump'].accumulators
    assert not words[0, 0, [3, 4, 5, 64, 127]].any()
    assert not words[1, 1].any()
    assert words[0, 0, [2, 6, 63, 65, 126]].all()
    payload = item['payload']
    assert payload[68_020:68_036] == bytes([0x38] + [0] * 7 + [1] + [0] * 6 + [0x80])
    assert payload[68_020 + 16 * 9:68_036 + 16 * 9] == bytes([0xFF] * 16)
    assert payload[68_036:68_020 + 16 * 9] == bytes(16 * 8)

    # the next period runs under another mask, so its bins of channel 0 are back
    assert by_second(mask_run, 0)[2]['dump'].accumulators[0, 0, [3, 127]].all()


def test_fit_leaves_masked_bins_and_channels_out(mask_run):
    unit0 = by_second(mask_run, 0)
    assert not unit0[1]['dump'].fit.used >> 9 & 1
    assert not unit0[4]['dump'].fit.used >> 2 & 1
    assert unit0[3]['dump'].fit.used == 0xFFFF

    # bins 10 and 11 of channel 1 left out by the interference mask or by fit_mask give the same fit
    item = unit0[3]
    config = mask_run.configs[0].fit
    fit_mask = list(config.mask)
    fit_mask[1] |= 3 << 10
    banks = [item['dump'].accumulators[0], item['dump'].accumulators[1]]
    shifts = mask_run.configs[0].requant_shifts
    last_second = item['start_second']
    calibration = fit.Calibration(item['dump'].fit.cal_second, item['dump'].local_record,
                                  item['dump'].remote_record)
    masked = fit.fit(banks, shifts, config, calibration, last_second, interference=item['dump'].mask_bits)
    by_fit_mask = fit.fit(banks, shifts, replace(config, mask=tuple(fit_mask)), calibration, last_second)
    assert masked == by_fit_mask == item['dump'].fit
    assert fit.fit(banks, shifts, config, calibration, last_second) != masked


def test_dump_cut_off_while_port_one_is_down(mask_run):
    deliveries = [(item['start_second'] - mask_run.start_second, item['delivery']) for item in mask_run.dumps[1]]
    # the dump of second 0 was still in transmission at the proc reset
    assert deliveries == [(-1, 'whole'), (0, 'late'), (1, 'whole'), (2, 'cut'), (3, 'whole'), (4, 'whole'),
                          (5, 'whole')]
    assert all(item['delivery'] != 'cut' for item in mask_run.dumps[0])


def test_commit_near_a_deciding_cycle_is_timing_dependent():
    scenario = system.load_scenario(MASK_CASE)
    deciding = system.System(scenario).deciding_cycle(0, 1)
    assert deciding == 256_000 + 10 * 4_000 + system.D_OPEN
    scenario['masks'] = [{'unit': 0, 'at': deciding / 256_000, 'generation': 9, 'bins': {}}]
    near = system.System(scenario)
    near.masks = [near.mask_host(u) for u in range(2)]
    near.masks[0].deciding = [near.deciding_cycle(0, s) for s in range(6)]
    near.masks[1].deciding = []
    near.problems = []
    near._check_masks()
    assert len(near.problems) == 1 and f'deciding cycle {deciding}' in near.problems[0]

    scenario['masks'][0]['at'] = (deciding - system.MASK_GUARD - system.COMMAND_LATENCY) / 256_000
    far = system.System(scenario)
    far.masks = near.masks
    far.problems = []
    far._check_masks()
    assert far.problems == []


def test_dump_cut_off_bounds():
    run = system.System(system.load_scenario(MASK_CASE))
    run.masks = [run.mask_host(u) for u in range(2)]
    deciding = [run.deciding_cycle(0, s) for s in range(6)]
    run.masks[0].deciding = deciding
    fit_longest = system.fit_cycles(run.configs[0].fit.grid_half)
    send = system.DUMP_SEGMENTS * system.SEGMENT_CYCLES
    run.dumps = [[], []]
    outcomes = {}
    # transmitter released early enough, too late by any bound, and in between
    for name, back in (('whole', deciding[2] - system.MASK_GUARD - send - fit_longest),
                       ('cut', deciding[2] + system.MASK_GUARD),
                       ('problem', deciding[2] - send)):
        run.port1_off[0] = [(deciding[1], back)]
        run.dumps[0] = [dict(sequence=1, deciding_cycle=deciding[1], epoch_end=run.total_cycles)]
        run.problems = []
        run._dump_delivery(0)
        outcomes[name] = (run.dumps[0][0]['delivery'], len(run.problems))
    assert outcomes == {'whole': ('whole', 0), 'cut': ('cut', 0), 'problem': ('whole', 1)}
