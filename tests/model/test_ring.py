import numpy as np

from ddor_model import host, params, ring, unit

import reference as ref

PRODUCTION = params.PRODUCTION
SIMULATION = params.SIMULATION


def local_data(u):
    u = np.asarray(u, dtype=np.int64)
    low = (u * 2654435761) % (1 << 32)
    return np.stack([low, low ^ 0xFFFF_FFFF], axis=1)


def test_local_word_layout_and_tag():
    local = ring.LocalRing(PRODUCTION)
    length = PRODUCTION.LOCAL_RING_WORDS
    u = 3 * length + 5
    local.write(u, np.array([[0x1111_1111, 0x2222_2222]]), np.array([[True, False]]))
    assert local.word(5) == 0x2222_2222_1111_1111 | (1 << 64) | (3 << 66)
    assert ref.as_int_list(local.tag_of(np.array([0, length - 1, length, 64 * length, 65 * length + 1]))) == \
        [0, 0, 1, 0, 1]
    words, good = local.read(np.array([u]))
    assert good.tolist() == [[True, False]]
    assert int(words[0, 0]) == 0x1111_1111


def test_local_read_across_second_boundary_at_240_ms():
    local = ring.LocalRing(PRODUCTION)
    length = PRODUCTION.LOCAL_RING_WORDS
    first_read, last_read = 7_990_000, 8_010_000
    assert (8_000_000 % length, 8_000_000 // length) == (1_905_152, 3)
    distances = (1_920_000, length - 800)
    # no chunk may be longer than the 800-word margin, or the deepest reads are overwritten first
    chunk = 800
    checked = 0
    for start in range(first_read, last_read + max(distances), chunk):
        u = np.arange(start, start + chunk)
        local.write(start, local_data(u), np.ones((chunk, 2), dtype=bool))
        for behind in distances:
            read_u = u - behind
            read_u = read_u[(read_u >= first_read) & (read_u < last_read)]
            if read_u.size:
                words, good = local.read(read_u)
                assert good.all()
                assert np.array_equal(words, local_data(read_u))
                checked += read_u.size
    assert checked == 2 * (last_read - first_read)

    newest = last_read + max(distances) - 1
    overwritten = np.array([newest - length - 10, newest - length])
    _, good = local.read(overwritten)
    assert not good.any()


def test_local_good_rules():
    local = ring.LocalRing(SIMULATION)
    length = SIMULATION.LOCAL_RING_WORDS
    count = 2 * length + 300
    u = np.arange(count)
    band_valid = np.ones((count, 2), dtype=bool)
    band_valid[2 * length + 200, 1] = False
    for start in range(0, count, 1000):
        stop = min(start + 1000, count)
        local.write(start, local_data(u[start:stop]), band_valid[start:stop])
    probe = np.array([-1, -length, 1000, length + 1000, 2 * length + 299, 2 * length + 200, 2 * length + 300])
    _, good = local.read(probe)
    assert good.tolist() == [[False, False], [False, False], [False, False], [True, True], [True, True],
                             [True, False], [False, False]]


def test_local_lost_needs_a_matching_tag_and_a_clear_valid_bit():
    local = ring.LocalRing(SIMULATION)
    length = SIMULATION.LOCAL_RING_WORDS
    local.load([(1 << 64) | address for address in range(length)])
    count = length + 100
    band_valid = np.ones((count, 2), dtype=bool)
    band_valid[60:70, 1] = False
    band_valid[length + 40:length + 60, 0] = False
    written = np.ones(count, dtype=bool)
    written[length + 50:length + 100] = False
    written[30:40] = False
    local.write(0, local_data(np.arange(count)), band_valid, written=written)
    local.mark_outage(39)
    probe = np.array([-5, 65, 35, 45, length + 45, length + 55, length + 70])
    served = np.array([True, True, True, True, True, True, True])
    lost = local.lost(probe, served)
    # a negative index, a word up to the hole and a stale tag never count, whatever their valid bits
    assert lost.tolist() == [[False, False], [False, True], [False, False], [False, False], [True, False],
                             [False, False], [False, False]]
    served[1] = False
    assert not local.lost(probe, served)[1].any()


def test_local_hole_in_first_pass():
    local = ring.LocalRing(SIMULATION)
    length = SIMULATION.LOCAL_RING_WORDS
    local.load([(3 << 64) | address for address in range(length)])
    written = np.ones(200, dtype=bool)
    written[100:150] = False
    local.write(0, local_data(np.arange(200)), np.ones((200, 2), dtype=bool), written=written)
    local.mark_outage(149)
    _, good = local.read(np.arange(200))
    assert not good[:150].any() and good[150:].all()


def test_local_hole_is_capped_at_one_ring():
    local = ring.LocalRing(SIMULATION)
    length = SIMULATION.LOCAL_RING_WORDS
    count = length + 100
    written = np.ones(count, dtype=bool)
    written[length - 30:length + 20] = False
    local.write(0, local_data(np.arange(count)), np.ones((count, 2), dtype=bool), written=written)
    local.mark_outage(length - 1)
    _, good = local.read(np.arange(length - 100, count))
    assert not good[:120].any() and good[120:].all()


def test_local_outage_in_later_pass_is_caught_by_tag():
    local = ring.LocalRing(SIMULATION)
    length = SIMULATION.LOCAL_RING_WORDS
    count = length + 200
    written = np.ones(count, dtype=bool)
    written[length + 50:length + 100] = False
    local.write(0, local_data(np.arange(count)), np.ones((count, 2), dtype=bool), written=written)
    _, good = local.read(np.arange(length - 100, count))
    assert good[:150].all() and not good[150:200].any() and good[200:].all()


def remote_words(frame):
    return (np.arange(256, dtype=np.int64) * 7919 + frame * 104_729) % (1 << 32)


def test_remote_address_and_slot_hand_values():
    remote = ring.RemoteRing(PRODUCTION)
    assert remote.sram_address(1, 3 * 65_536 + 1001) == 2_064_884
    assert remote.sram_address(1, 65_535) == (1 << 21) - 1
    assert remote.sram_address(0, 0) == PRODUCTION.LOCAL_RING_WORDS
    assert remote.slot(300_000) == 224


def test_remote_word_layout():
    remote = ring.RemoteRing(PRODUCTION)
    frame = 300_000
    words = remote_words(frame)
    assert remote.receive(1, frame, words, False, frame - 5) == 'stored'
    index = remote.sram_address(1, 256 * frame + 6) - PRODUCTION.LOCAL_RING_WORDS - 32_768
    assert index == 28_675
    expected = int(words[6]) | (int(words[7]) << 32) | (1 << 64) | (19 << 65)
    assert remote.word(1, index) == expected
    assert remote.table_entry(1, 224) == (1 << 31) | frame


def test_remote_invalid_frame_is_accepted_but_not_good():
    remote = ring.RemoteRing(SIMULATION)
    assert remote.receive(0, 40, remote_words(40), True, 39) == 'stored'
    index = remote.sram_address(0, 256 * 40) - SIMULATION.LOCAL_RING_WORDS
    assert remote.word(0, index) >> 64 & 1 == 0
    assert remote.check(0, 40)
    words, good = remote.read(0, 40, True)
    assert not np.asarray(good).any()


def test_remote_window_hand_values():
    remote = ring.RemoteRing(PRODUCTION)
    feed = 1000
    cases = {1000: 'late', 999: 'late', 1001: 'stored', 1255: 'stored', 1256: 'early',
             feed + (1 << 30) - 1: 'early', feed + (1 << 30): 'late', feed - (1 << 30): 'late',
             feed + (1 << 31) + 5: 'stored'}
    for frame, outcome in cases.items():
        assert remote.receive(0, frame, remote_words(frame), False, feed) == outcome, frame


def test_remote_window_wraps_at_2_31():
    remote = ring.RemoteRing(PRODUCTION)
    feed = (1 << 31) - 2
    assert remote.receive(0, (1 << 31) + 3, remote_words(3), False, feed) == 'stored'
    assert remote.table_entry(0, 3 % 256) == (1 << 31) | 3


def test_remote_duplicate_reorder_and_late_after_clear():
    remote = ring.RemoteRing(SIMULATION)
    slots = SIMULATION.REMOTE_RING_SAMPLES // 256
    assert slots == 16
    feed = 100
    assert remote.receive(0, 103, remote_words(103), False, feed) == 'stored'
    assert remote.receive(0, 102, remote_words(102), False, feed) == 'stored'
    assert remote.receive(0, 103, remote_words(999), False, feed) == 'duplicate'
    assert remote.receive(1, 103, remote_words(103), False, feed) == 'stored'
    assert remote.receive(0, 115, remote_words(115), False, feed) == 'stored'
    assert remote.receive(0, 116, remote_words(116), False, feed) == 'early'

    for frame in (101, 102, 103):
        accepted = remote.check(0, frame)
        assert accepted == (frame != 101)
        words, good = remote.read(0, frame, accepted)
        if accepted:
            assert np.asarray(good).all() and np.array_equal(words, remote_words(frame))
        else:
            assert not np.asarray(good).any() and not np.asarray(words).any()
        remote.clear(0, frame)
    assert remote.table_entry(0, 103 % slots) < (1 << 31)
    assert remote.receive(0, 103, remote_words(103), False, 103) == 'late'


def test_remote_cut_write_leaves_no_entry():
    remote = ring.RemoteRing(SIMULATION)
    outcome = remote.receive(0, 50, remote_words(50), False, 45, cut_after=40)
    assert outcome == 'cut'
    assert not remote.check(0, 50)
    assert remote.receive(0, 50, remote_words(50), False, 45) == 'stored'
    assert remote.check(0, 50)


def test_remote_frame_decided_while_crossing_down_is_dropped_whole():
    remote = ring.RemoteRing(SIMULATION)
    before = remote.data.copy()
    assert remote.receive(0, 50, remote_words(50), False, 45, crossing_up=False) == 'dropped'
    assert np.array_equal(remote.data, before)
    assert not remote.check(0, 50)
    assert remote.counts['dropped'] == [1, 0]
    # the window and the duplicate rule still decide first
    assert remote.receive(1, 40, remote_words(40), False, 45, crossing_up=False) == 'late'
    assert remote.receive(0, 50, remote_words(50), False, 45) == 'stored'
    assert remote.receive(0, 50, remote_words(50), False, 45, crossing_up=False) == 'duplicate'


def test_dead_link_for_ten_seconds_gives_no_valid_spectrum():
    setup = PRODUCTION
    remote = ring.RemoteRing(setup)
    tag_repeat = 128 * setup.REMOTE_RING_SAMPLES // 256
    assert tag_repeat == 32_768
    assert round(tag_repeat / setup.FRAMES_PER_SECOND, 2) == 1.05

    ahead = 100
    start = 5_000_000
    alive_until = start + 2_000
    dead_frames = 10 * setup.FRAMES_PER_SECOND
    end = alive_until + dead_frames + 1_000
    full = {}
    for feed in range(start, end):
        arriving = feed + ahead
        if arriving < alive_until or arriving >= alive_until + dead_frames:
            for band in (0, 1):
                remote.receive(band, arriving, remote_words(arriving), False, feed)
        # stale words of the same slot carry the expected tag again here
        if feed == alive_until - 1 + 3 * tag_repeat:
            words, good = remote.read(0, feed, True)
            assert np.asarray(good).all()
        accepted = [remote.check(band, feed) for band in (0, 1)]
        if feed < start + ahead:
            continue
        words, good = remote.read(0, feed, accepted[0])
        full[feed] = accepted[0] and accepted[1] and bool(np.asarray(good).all())
        for band in (0, 1):
            remote.clear(band, feed)

    dead = range(alive_until, alive_until + dead_frames)
    assert not any(full[f] for f in dead)
    assert all(full[f] for f in range(start + ahead, alive_until))
    assert all(full[f] for f in range(alive_until + dead_frames, end))

    # a spectrum needs all 512 samples of its window, two frames here
    valid_spectra = 0
    for fft_frame in range(2 * alive_until, 2 * (alive_until + dead_frames)):
        window = range((128 * (fft_frame - 3)) // 256, (128 * fft_frame + 127) // 256 + 1)
        valid_spectra += all(full[f] for f in window)
    assert valid_spectra == 0


def test_feeder_frame_timing():
    latency = 5000
    config = host.unit_config(0, 100, latency, 1, (8.4e9, 8.5e9))
    station = unit.Unit(0, config, SIMULATION)
    epoch = unit.Epoch(start_second=100, begin=1000, end=10 ** 7)
    assert station.n_frame(epoch, 10_000) == 51_000
    assert station.feed_frame_at(epoch, 1000) == 9980
    first = 100 * SIMULATION.FRAMES_PER_SECOND
    for frame in range(first - 19, first + 300, 7):
        cycle = 1000 + 10 * (256 * frame + latency - 100 * SIMULATION.SAMPLES_PER_SECOND)
        assert station.n_frame(epoch, frame) == cycle
        assert station.feed_frame_at(epoch, cycle) == frame
        assert station.feed_frame_at(epoch, cycle - 1) == frame - 1
