import numpy as np

from ddor_model import feeder

import reference as ref

MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1


class LiteralState:
    def __init__(self, segment):
        self.delay = [segment.delay & MASK64, segment.delay_rate & MASK64, segment.delay_accel & MASK64]
        self.phase = [[p & MASK48, r & MASK48, a & MASK48]
                      for p, r, a in zip(segment.phase, segment.phase_rate, segment.phase_accel)]

    def integer_delay(self):
        return ref.wrap(self.delay[0], 64) >> 32

    def fractional_delay(self):
        return (ref.wrap(self.delay[0], 64) >> 16) % (1 << 16)

    def rate(self, c):
        return ref.wrap(self.phase[c][1], 48) >> 23

    def theta(self, c, j):
        return ((self.phase[c][0] >> 16) + j * self.rate(c)) % (1 << 32)

    def advance(self):
        d = self.delay
        self.delay = [(d[0] + d[1]) & MASK64, (d[1] + d[2]) & MASK64, d[2]]
        for p in self.phase:
            p[0], p[1] = (p[0] + p[1]) & MASK48, (p[1] + p[2]) & MASK48


def check_frame(model, state, c_list=range(16)):
    assert model.integer_delay == state.integer_delay()
    assert model.fractional_delay == state.fractional_delay()
    theta = np.asarray(model.fringe_phase())
    for c in c_list:
        assert int(model.rate[c]) == state.rate(c)
        assert [int(v) for v in theta[c]] == [state.theta(c, j) for j in range(128)], c


def segment(start_frame, delay=0, delay_rate=0, delay_accel=0, phase=0, phase_rate=0, phase_accel=0):
    def spread(value):
        return tuple(value[c] if isinstance(value, (list, tuple)) else value for c in range(16))
    return feeder.Segment(start_frame, delay, delay_rate, delay_accel, spread(phase), spread(phase_rate),
                          spread(phase_accel))


def test_delay_forward_differences_hand_values():
    model = feeder.DelayModel()
    model.arm(0, segment(7, delay=21 << 31, delay_rate=1 << 30, delay_accel=1 << 20))
    frames = [model.frame(f) for f in range(7, 11)]
    assert [m.integer_delay for m in frames] == [10, 10, 11, 11]
    assert [m.fractional_delay for m in frames] == [32768, 49152, 16, 16432]


def test_negative_delay():
    model = feeder.DelayModel()
    model.arm(0, segment(0, delay=-(1 << 30), delay_rate=-(5 << 32) - 1 + (1 << 30)))
    first, second = model.frame(0), model.frame(1)
    assert (first.integer_delay, first.fractional_delay) == (-1, 49152)
    assert (second.integer_delay, second.fractional_delay) == (-6, 65535)


def test_fringe_phase_per_sample_hand_values():
    model = feeder.DelayModel()
    phases = [1 << 46] + [0] * 15
    rates = [1 << 38, -(1 << 38), -1, (1 << 38) + (1 << 23) - 1] + [0] * 12
    model.arm(0, segment(3, phase=phases, phase_rate=rates))
    frame = model.frame(3)
    theta = np.asarray(frame.fringe_phase())
    assert [int(r) for r in frame.rate[:4]] == [1 << 15, -(1 << 15), -1, 1 << 15]
    assert int(theta[0, 0]) == 1 << 30 and int(theta[0, 127]) == (1 << 30) + 127 * (1 << 15)
    assert int(theta[1, 1]) == (1 << 32) - (1 << 15)
    assert int(theta[2, 5]) == (1 << 32) - 5
    assert [int(t) for t in theta[3, :3]] == [0, 1 << 15, 1 << 16]
    next_theta = np.asarray(model.frame(4).fringe_phase())
    assert int(next_theta[0, 0]) == (1 << 30) + (1 << 22)


def test_segment_against_literal_state():
    rng = np.random.default_rng(41)
    seg = segment(100,
                  delay=int(rng.integers(-(1 << 62), 1 << 62)),
                  delay_rate=int(rng.integers(-(1 << 40), 1 << 40)),
                  delay_accel=int(rng.integers(-(1 << 20), 1 << 20)),
                  phase=[int(v) for v in rng.integers(0, 1 << 48, 16, dtype=np.uint64)],
                  phase_rate=[int(v) for v in rng.integers(-(1 << 45), 1 << 45, 16)],
                  phase_accel=[int(v) for v in rng.integers(-(1 << 30), 1 << 30, 16)])
    model = feeder.DelayModel()
    model.arm(1, seg)
    state = LiteralState(seg)
    for f in range(100, 160):
        check_frame(model.frame(f), state)
        state.advance()


def test_registers_wrap_as_unsigned_patterns():
    signed = segment(0, delay=-(3 << 31), delay_rate=-12345, phase=5, phase_rate=-(1 << 40), phase_accel=-7)
    unsigned = segment(0, delay=-(3 << 31) & MASK64, delay_rate=-12345 & MASK64, phase=5,
                       phase_rate=-(1 << 40) & MASK48, phase_accel=-7 & MASK48)
    first, second = feeder.DelayModel(), feeder.DelayModel()
    first.arm(0, signed)
    second.arm(0, unsigned)
    state = LiteralState(signed)
    for f in range(20):
        a, b = first.frame(f), second.frame(f)
        check_frame(a, state, [0])
        check_frame(b, state, [0])
        state.advance()


def test_late_and_future_segments():
    model = feeder.DelayModel()
    first = segment(10, delay=5 << 32, delay_rate=1 << 28, phase=1 << 40, phase_rate=1 << 36)
    late = segment(12, delay=-(7 << 32), delay_rate=-(1 << 29), phase=3 << 44, phase_rate=-(1 << 35))
    future = segment(20, delay=9 << 32, phase=1 << 47, phase_rate=1 << 37)
    model.arm(0, first)
    state = LiteralState(first)
    for f in range(10, 15):
        frame = model.frame(f)
        check_frame(frame, state, [0, 15])
        assert not frame.segment_late and not frame.late_segment
        state.advance()

    model.arm(1, late, next_frame=15)
    state = LiteralState(late)
    frame = model.frame(15)
    check_frame(frame, state, [0, 15])
    assert frame.segment_late and frame.late_segment
    state.advance()

    # the late segment stays marked on every frame it runs, the start only on its first
    model.arm(0, future, next_frame=16)
    for f in range(16, 20):
        frame = model.frame(f)
        check_frame(frame, state, [0, 15])
        assert not frame.segment_late and frame.late_segment
        state.advance()
    state = LiteralState(future)
    frame = model.frame(20)
    check_frame(frame, state, [0, 15])
    assert not frame.segment_late and not frame.late_segment


def test_segment_armed_for_the_next_frame_is_not_late():
    model = feeder.DelayModel()
    model.arm(0, segment(0))
    model.frame(0)
    model.arm(1, segment(1, delay=3 << 32), next_frame=1)
    frame = model.frame(1)
    assert frame.integer_delay == 3 and not frame.segment_late


def test_fringe_rotation_of_remote_samples():
    rng = np.random.default_rng(42)
    seg = segment(0, phase=[int(v) for v in rng.integers(0, 1 << 48, 16, dtype=np.uint64)],
                  phase_rate=[int(v) for v in rng.integers(-(1 << 44), 1 << 44, 16)])
    model = feeder.DelayModel()
    model.arm(0, seg)
    frame = model.frame(0)
    state = LiteralState(seg)
    local = (rng.integers(0, 4, (128, 8)), rng.integers(0, 4, (128, 8)))
    remote = (rng.integers(0, 4, (128, 8)), rng.integers(0, 4, (128, 8)))
    local_good = rng.random(128) > 0.1
    remote_good = rng.random(128) > 0.1
    for band in (0, 1):
        (l_re, l_im), (r_re, r_im), l_good, r_good = feeder.feed_frame(frame, band, local, local_good, remote,
                                                                      remote_good)
        for j in range(128):
            for c in range(8):
                i_value = ref.CODE_VALUE[int(remote[0][j, c])]
                q_value = ref.CODE_VALUE[int(remote[1][j, c])]
                index = ref.fringe_index(state.theta(8 * band + c, j), j)
                expected = ref.fringe_rotate(i_value, q_value, index) if remote_good[j] else (0, 0)
                assert (int(r_re[j, c]), int(r_im[j, c])) == expected
                expected = (ref.CODE_VALUE[int(local[0][j, c])], ref.CODE_VALUE[int(local[1][j, c])]) \
                    if local_good[j] else (0, 0)
                assert (int(l_re[j, c]), int(l_im[j, c])) == expected
        assert np.array_equal(np.asarray(l_good).reshape(128, -1)[:, 0], local_good)
        assert np.array_equal(np.asarray(r_good).reshape(128, -1)[:, 0], remote_good)


def test_fringe_dither_hand_values():
    model = feeder.DelayModel()
    # halfway between steps 5 and 6
    model.arm(0, segment(0, phase=[(2 << 43) + (1 << 42) + (1 << 41)] + [0] * 15))
    frame = model.frame(0)
    theta = np.asarray(frame.fringe_phase())
    assert int(theta[0, 0]) == (1 << 28) + (1 << 26) + (1 << 25)
    ones = (np.full((128, 8), 3), np.full((128, 8), 2))
    _, (r_re, r_im), _, _ = feeder.feed_frame(frame, 0, ones, np.ones(128, bool), ones, np.ones(128, bool))
    steps = [ref.bit_reverse(j, 7) >= 64 for j in range(128)]
    assert steps[:4] == [False, True, False, True]
    expected = [ref.fringe_rotate(3, 1, 6 if up else 5) for up in steps]
    assert list(zip(ref.as_int_list(r_re[:, 0]), ref.as_int_list(r_im[:, 0]))) == expected


def test_dithered_mean_phasor_follows_theta():
    rng = np.random.default_rng(43)
    phases = [int(v) for v in rng.integers(0, 1 << 48, 16, dtype=np.uint64)]
    worst = 0.0
    for trial in range(64):
        model = feeder.DelayModel()
        model.arm(0, segment(0, phase=[(p + trial * 0x0123_4567_89AB) % (1 << 48) for p in phases]))
        frame = model.frame(0)
        theta = np.asarray(frame.fringe_phase())
        ones = (np.full((128, 8), 3), np.full((128, 8), 2))
        good = np.ones(128, dtype=bool)
        for band in (0, 1):
            _, (r_re, r_im), _, _ = feeder.feed_frame(frame, band, ones, good, ones, good)
            mean = np.mean(np.asarray(r_re) + 1j * np.asarray(r_im), axis=0) / complex(3, 1)
            for c in range(8):
                error = np.angle(mean[c] * np.exp(2j * np.pi * int(theta[8 * band + c, 0]) / 2 ** 32))
                worst = max(worst, abs(error) / (2 * np.pi))
    assert worst < 1e-3


def test_running_state_is_zero_before_the_first_segment():
    model = feeder.DelayModel()
    model.arm(0, segment(10, delay=5 << 32, phase=1 << 47, phase_rate=1 << 40))
    frame = model.frame(4)
    assert (frame.integer_delay, frame.fractional_delay) == (0, 0)
    assert not np.asarray(frame.fringe_phase()).any() and not np.asarray(frame.rate).any()


def test_both_slots_due_at_one_frame():
    early = segment(5, delay=1 << 32)
    later = segment(8, delay=2 << 32)
    for first_slot, second_slot in ((0, 1), (1, 0)):
        model = feeder.DelayModel()
        model.arm(first_slot, early, next_frame=12)
        model.arm(second_slot, later, next_frame=12)
        frame = model.frame(12)
        assert frame.integer_delay == 2 and frame.segment_late

    model = feeder.DelayModel()
    model.arm(0, segment(10, delay=1 << 32))
    model.arm(1, segment(10, delay=3 << 32))
    assert model.frame(10).integer_delay == 3
    assert model.frame(11).integer_delay == 3


def test_rotated_sample_fits_eleven_bits():
    cos, sin = ref.rot_tables()
    extreme = max(abs(i * cos[k] + q * sin[k]) for k in range(32) for i in (-3, 3) for q in (-3, 3))
    assert extreme == 3 * (90 + 90) and extreme < 1 << 10
