import math
import struct
from pathlib import Path

import pytest

from ddor_model import params, system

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
