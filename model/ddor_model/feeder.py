from dataclasses import dataclass, field

import numpy as np

from .frontend import code_value
from .tables import FR_COS_NP, FR_SIN_NP, FRINGE_STEPS, wrap

CHANNELS = 16
FRAME = 128
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# rounding offset of the fringe table index for each sample of a frame
DITHER = np.array([(bit_reverse(j, 7) << 19) + (1 << 18) for j in range(FRAME)], dtype=np.int64)
INDEX_SHIFT = 26


@dataclass
class Segment:
    """One host-loaded model segment. Delay in samples with 32 fraction bits, phases in 2^-48 turn."""
    start_frame: int
    delay: int = 0
    delay_rate: int = 0
    delay_accel: int = 0
    phase: tuple = (0,) * CHANNELS
    phase_rate: tuple = (0,) * CHANNELS
    phase_accel: tuple = (0,) * CHANNELS


@dataclass
class FrameModel:
    """Delay and phases of one FFT frame. segment_late marks the frame at which a late segment starts,
    late_segment every frame that such a segment runs."""
    frame: int
    integer_delay: int
    fractional_delay: int
    phase: np.ndarray
    rate: np.ndarray
    segment_late: bool = False
    late_segment: bool = False

    def fringe_phase(self):
        """theta of samples j = 0..127 of every channel, (16, 128)."""
        j = np.arange(FRAME, dtype=np.int64)
        return (self.phase[:, None] + j[None, :] * self.rate[:, None]) & MASK32


@dataclass
class SegmentState:
    """Running delay and fringe state with its forward differences."""
    delay: int = 0
    delay_rate: int = 0
    delay_accel: int = 0
    phase: list = field(default_factory=lambda: [0] * CHANNELS)
    phase_rate: list = field(default_factory=lambda: [0] * CHANNELS)
    phase_accel: list = field(default_factory=lambda: [0] * CHANNELS)

    @classmethod
    def load(cls, segment):
        return cls(segment.delay & MASK64, segment.delay_rate & MASK64, segment.delay_accel & MASK64,
                   [p & MASK48 for p in segment.phase], [p & MASK48 for p in segment.phase_rate],
                   [p & MASK48 for p in segment.phase_accel])

    def integer_delay(self):
        return wrap(self.delay, 64) >> 32

    def fractional_delay(self):
        return (self.delay >> 16) & 0xFFFF

    def phase_word(self):
        return np.array([p >> 16 for p in self.phase], dtype=np.int64)

    def rate_word(self):
        return np.array([wrap(r, 48) >> 23 for r in self.phase_rate], dtype=np.int64)

    def advance(self):
        self.delay = (self.delay + self.delay_rate) & MASK64
        self.delay_rate = (self.delay_rate + self.delay_accel) & MASK64
        for c in range(CHANNELS):
            self.phase[c] = (self.phase[c] + self.phase_rate[c]) & MASK48
            self.phase_rate[c] = (self.phase_rate[c] + self.phase_accel[c]) & MASK48


class DelayModel:
    """Two segment slots and the running state, stepped once per FFT frame."""

    def __init__(self):
        self.slots = [None, None]
        self.late = [False, False]
        self.late_in_force = False
        self.state = SegmentState()
        self.next_frame = None

    def arm(self, slot, segment, next_frame=None):
        """Arm a slot. next_frame is the frame the feeder processes next (None before the first)."""
        if next_frame is None:
            next_frame = self.next_frame
        self.slots[slot] = segment
        self.late[slot] = next_frame is not None and segment.start_frame < next_frame

    def frame(self, f):
        """Delay and phases of frame f; the state then advances to frame f + 1."""
        due = [s for s in (0, 1) if self.slots[s] is not None and self.slots[s].start_frame <= f]
        late = False
        if due:
            # both due in one frame: the later start wins, slot 1 on a tie
            slot = max(due, key=lambda s: (self.slots[s].start_frame, s))
            self.state = SegmentState.load(self.slots[slot])
            late = self.late[slot]
            self.late_in_force = late
            for s in due:
                self.slots[s] = None
                self.late[s] = False
        model = FrameModel(f, self.state.integer_delay(), self.state.fractional_delay(),
                           self.state.phase_word(), self.state.rate_word(), late, self.late_in_force)
        self.state.advance()
        self.next_frame = f + 1
        return model


def rotation_index(theta, position):
    """Table index for phase theta of the sample at position 0..127 in its frame."""
    theta = np.asarray(theta, dtype=np.int64)
    return ((theta + DITHER[np.asarray(position) & (FRAME - 1)]) >> INDEX_SHIFT) & (FRINGE_STEPS - 1)


def fringe_rotate(code_re, code_im, theta, good, position, steps=FRINGE_STEPS):
    """Turn remote samples (2-bit codes) by -theta. Lost samples give (0, 0).

    steps only accepts the table's own 64 while the statistics still pass it.
    """
    if steps != FRINGE_STEPS:
        raise ValueError(f"the fringe table has {FRINGE_STEPS} steps, not {steps}")
    index = rotation_index(theta, position)
    value_re = code_value(code_re)
    value_im = code_value(code_im)
    cos = FR_COS_NP[index]
    sin = FR_SIN_NP[index]
    good = np.asarray(good, dtype=bool)
    re = np.where(good, value_re * cos + value_im * sin, 0)
    im = np.where(good, value_im * cos - value_re * sin, 0)
    return re, im


def local_value(code_re, code_im, good):
    """Local filter-bank input: the code value, or 0 for a lost sample."""
    good = np.asarray(good, dtype=bool)
    return np.where(good, code_value(code_re), 0), np.where(good, code_value(code_im), 0)


def feed_frame(model, band, local_codes, local_good, remote_codes, remote_good):
    """Filter-bank inputs of one band for one frame.

    local_codes and remote_codes are (re, im) pairs of (128, 8) code arrays, the goods
    (128,) or (128, 8) flags. Returns local (re, im), remote (re, im), local good and
    remote good, each (128, 8).
    """
    shape = (FRAME, 8)
    local_good = np.broadcast_to(np.asarray(local_good, dtype=bool).reshape(FRAME, -1), shape)
    remote_good = np.broadcast_to(np.asarray(remote_good, dtype=bool).reshape(FRAME, -1), shape)
    theta = model.fringe_phase()[8 * band:8 * band + 8].T
    position = np.arange(FRAME)[:, None]
    local = local_value(local_codes[0], local_codes[1], local_good)
    remote = fringe_rotate(remote_codes[0], remote_codes[1], theta, remote_good, position)
    return local, remote, local_good, remote_good


def segment_for(start_frame, delay_samples, delay_rate, phase_turns, phase_rate_turns,
                delay_accel=0.0, phase_accel_turns=None):
    """Segment registers from real values per FFT frame (host side, for tests and scenarios)."""
    scale_d = 1 << 32
    scale_p = 1 << 48
    phase_accel_turns = phase_accel_turns if phase_accel_turns is not None else [0.0] * CHANNELS
    return Segment(start_frame,
                   round(delay_samples * scale_d) & MASK64,
                   round(delay_rate * scale_d) & MASK64,
                   round(delay_accel * scale_d) & MASK64,
                   tuple(round(p * scale_p) & MASK48 for p in phase_turns),
                   tuple(round(p * scale_p) & MASK48 for p in phase_rate_turns),
                   tuple(round(p * scale_p) & MASK48 for p in phase_accel_turns))
