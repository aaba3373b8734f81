#!/usr/bin/env python3
import argparse
import os

import numpy as np

from ddor_model.feeder import DelayModel, local_value, segment_for
from ddor_model.pfb import BIN_ORDER, POINTS, TAPS, Engine, fft
from ddor_model.tables import PFB_COEFFS

BEATS = 1024
LATENCY_BEATS = 1016


def check_symmetry():
    """The local engine reads its second group of taps from the first group's table."""
    length = POINTS * TAPS
    for i in range(length // 2):
        if PFB_COEFFS[i] != PFB_COEFFS[length - 1 - i]:
            raise SystemExit("filter bank prototype is not symmetric at %d" % i)


class Stream:
    """Input cycles of one case and the output beats that the engine must give."""

    def __init__(self, remote):
        self.remote = remote
        self.cycles = []
        self.expected = []
        self.segment = None

    def start_segment(self):
        self.segment = {"re": [], "im": [], "good": [], "tag": [], "beats": 0}

    def cycle(self, valid=0, channel=0, frame_start=0, good=0, re=0, im=0, tag=0, reset=0, accepted=False):
        self.cycles.append((reset, valid, channel, frame_start, good, re, im, tag))
        if accepted:
            self.segment["beats"] += 1

    def frames(self, re, im, good, tags, gap=None, rng=None):
        """re, im, good: (F, 128, 8); tags: (F, 128). Whole frames in the 8-of-10 cadence."""
        for f in range(re.shape[0]):
            self.samples(re[f], im[f], good[f], tags[f], first=True, gap=gap, rng=rng)

    def samples(self, re, im, good, tags, first, gap=None, rng=None, count=128):
        for p in range(count):
            for c in range(8):
                self.cycle(1, c, int(first and p == 0), int(good[p, c]), int(re[p, c]), int(im[p, c]),
                           int(tags[p] if c == 0 else tags[p] ^ (0x5A5A0000 + c)), accepted=True)
            idle = 2 if gap is None else gap(rng)
            for _ in range(idle):
                self.cycle(0, 0, 0, 0, 0, 0, int(rng.integers(0, 1 << 32)) if rng is not None else 0)
        seg = self.segment
        seg["re"].append(np.asarray(re)[:count])
        seg["im"].append(np.asarray(im)[:count])
        seg["good"].append(np.asarray(good)[:count])
        seg["tag"].append(np.asarray(tags)[:count])

    def end_segment(self, cut=False):
        seg = self.segment
        re = np.concatenate(seg["re"])
        im = np.concatenate(seg["im"])
        good = np.concatenate(seg["good"])
        tag = np.concatenate(seg["tag"])
        frames = -(-re.shape[0] // 128)
        pad = frames * 128 - re.shape[0]
        re = np.concatenate([re, np.zeros((pad, 8), dtype=np.int64)]).reshape(frames, 128, 8)
        im = np.concatenate([im, np.zeros((pad, 8), dtype=np.int64)]).reshape(frames, 128, 8)
        good = np.concatenate([good, np.zeros((pad, 8), dtype=bool)]).reshape(frames, 128, 8)
        tag = np.concatenate([tag, np.zeros(pad, dtype=np.int64)]).reshape(frames, 128)
        engine = Engine.remote() if self.remote else Engine.local()
        X_re, X_im, spectrum_good = engine.run(re, im, good)
        for m in range(max(0, seg["beats"] - LATENCY_BEATS)):
            f, position, c = m // BEATS, (m % BEATS) // 8, m % 8
            k = BIN_ORDER[position]
            self.expected.append("%d %d %d %d %d %08x" % (
                c, k, X_re[f, c, k], X_im[f, c, k], spectrum_good[f, c], tag[f, 127]))
        if cut:
            self.expected.append("-")
        self.segment = None


def full_scale(remote):
    return 1023 if remote else 3


def random_values(rng, remote, shape):
    limit = full_scale(remote)
    return rng.integers(-limit, limit + 1, size=shape)


def tags(rng, frames):
    return rng.integers(0, 1 << 32, size=(frames, 128))


def case_random(remote, rng):
    stream = Stream(remote)
    stream.start_segment()
    frames = 10
    re = random_values(rng, remote, (frames, 128, 8))
    im = random_values(rng, remote, (frames, 128, 8))
    good = np.ones((frames, 128, 8), dtype=bool)
    stream.frames(re, im, good, tags(rng, frames))
    stream.end_segment()
    return stream


def case_tone(remote, rng):
    # a full-scale tone per channel, on and between bins
    stream = Stream(remote)
    stream.start_segment()
    frames = 10
    n = np.arange(frames * 128)
    re = np.zeros((frames * 128, 8), dtype=np.int64)
    im = np.zeros((frames * 128, 8), dtype=np.int64)
    cycles_per_frame = (5, 17.5, 63, 64, -64, -31.25, 100, 0)
    for c, bin_position in enumerate(cycles_per_frame):
        phase = 2 * np.pi * bin_position * n / 128
        if remote:
            re[:, c] = np.clip(np.round(1023 * np.cos(phase)), -1023, 1023)
            im[:, c] = np.clip(np.round(1023 * np.sin(phase)), -1023, 1023)
        else:
            re[:, c] = np.where(np.cos(phase) >= 0, 3, -3)
            im[:, c] = np.where(np.sin(phase) >= 0, 3, -3)
    good = np.ones((frames, 128, 8), dtype=bool)
    stream.frames(re.reshape(frames, 128, 8), im.reshape(frames, 128, 8), good, tags(rng, frames))
    stream.end_segment()
    return stream


def case_lost(remote, rng):
    # lost samples enter as 0 and clear the flag of every spectrum whose window holds them
    stream = Stream(remote)
    stream.start_segment()
    frames = 24
    re = random_values(rng, remote, (frames, 128, 8))
    im = random_values(rng, remote, (frames, 128, 8))
    good = np.ones((frames, 128, 8), dtype=bool)
    good[4, 17, 2] = False
    good[5, 0, 0] = False
    good[5, 127, 7] = False
    good[8, :, :] = False
    good[10, 64:, 3] = False
    good[11, 127, 0] = False
    # a lost VDIF frame of 256 samples
    good[13:15, :, :] = False
    re[~good] = 0
    im[~good] = 0
    stream.frames(re, im, good, tags(rng, frames))
    stream.end_segment()
    return stream


def case_cadence(remote, rng):
    # back-to-back sample times and long gaps between them
    stream = Stream(remote)
    stream.start_segment()
    frames = 10
    re = random_values(rng, remote, (frames, 128, 8))
    im = random_values(rng, remote, (frames, 128, 8))
    good = rng.random((frames, 128, 8)) > 0.002
    re[~good] = 0
    im[~good] = 0
    stream.frames(re, im, good, tags(rng, frames), gap=lambda r: int(r.choice([0, 0, 1, 2, 7])), rng=rng)
    stream.end_segment()
    return stream


def case_delay_step(remote, rng):
    # the integer delay steps by one sample between two frames, so one sample is skipped
    model = DelayModel()
    model.arm(0, segment_for(0, 0.3, 0.1, [0.0] * 16, [0.0] * 16))
    frames = 16
    delays = np.array([model.frame(f).integer_delay for f in range(frames)])
    if sorted(set(np.diff(delays))) != [0, 1] or np.count_nonzero(np.diff(delays)) != 1:
        raise SystemExit("delay step case: integer delays %s" % delays)

    length = frames * POINTS + delays[-1]
    if remote:
        source_re = random_values(rng, remote, (length, 8))
        source_im = random_values(rng, remote, (length, 8))
    else:
        source_re, source_im = local_value(rng.integers(0, 4, size=(length, 8)),
                                           rng.integers(0, 4, size=(length, 8)), True)
    index = (POINTS * np.arange(frames)[:, None] + np.arange(POINTS)[None, :] + delays[:, None])
    stream = Stream(remote)
    stream.start_segment()
    good = np.ones((frames, POINTS, 8), dtype=bool)
    stream.frames(source_re[index], source_im[index], good, tags(rng, frames))
    stream.end_segment()
    return stream


def case_restart(remote, rng):
    stream = Stream(remote)

    # junk before the first frame start is dropped
    for c in range(8):
        stream.cycle(1, c, 0, 1, 1, -1, 0x11111111)
    stream.cycle()
    stream.cycle()

    # traffic cut by a reset in mid-frame
    stream.start_segment()
    frames = 3
    stream.frames(random_values(rng, remote, (frames, 128, 8)), random_values(rng, remote, (frames, 128, 8)),
                  np.ones((frames, 128, 8), dtype=bool), tags(rng, frames))
    stream.samples(random_values(rng, remote, (128, 8)), random_values(rng, remote, (128, 8)),
                   np.ones((128, 8), dtype=bool), tags(rng, 1)[0], first=True, count=40)
    stream.end_segment(cut=True)
    for _ in range(3):
        stream.cycle(reset=1, valid=1)

    # mid-frame samples right after the reset, then a frame start
    for p in range(5):
        for c in range(8):
            stream.cycle(1, c, int(p == 0 and c > 0), 1, 1, 1, 0x22222222)
        stream.cycle()
        stream.cycle()
    stream.start_segment()
    frames = 5
    stream.frames(random_values(rng, remote, (frames, 128, 8)), random_values(rng, remote, (frames, 128, 8)),
                  np.ones((frames, 128, 8), dtype=bool), tags(rng, frames))
    stream.samples(random_values(rng, remote, (128, 8)), random_values(rng, remote, (128, 8)),
                   np.ones((128, 8), dtype=bool), tags(rng, 1)[0], first=True, count=100)
    stream.end_segment(cut=True)

    # reset, then a frame start in the first cycle after it
    stream.cycle(reset=1)
    stream.start_segment()
    frames = 10
    stream.frames(random_values(rng, remote, (frames, 128, 8)), random_values(rng, remote, (frames, 128, 8)),
                  np.ones((frames, 128, 8), dtype=bool), tags(rng, frames))
    stream.end_segment()
    return stream


CASES = {
    "random": case_random,
    "tone": case_tone,
    "lost": case_lost,
    "delay_step": case_delay_step,
    "cadence": case_cadence,
    "restart": case_restart,
}


def fft_case(frames_re, frames_im, back_to_back=False):
    """Transform-only stream: frames (F, 8, 128) in, every output beat after the first 1,016."""
    X_re, X_im = fft(frames_re, frames_im)
    cycles = []
    for f in range(frames_re.shape[0]):
        for p in range(128):
            for c in range(8):
                cycles.append("1 %d %d" % (frames_re[f, c, p], frames_im[f, c, p]))
            if not back_to_back:
                cycles += ["0 0 0"] * 2
    beats = frames_re.shape[0] * BEATS
    expected = []
    for m in range(beats - LATENCY_BEATS):
        f, position, c = m // BEATS, (m % BEATS) // 8, m % 8
        k = BIN_ORDER[position]
        expected.append("%d %d %d %d" % (c, k, X_re[f, c, k], X_im[f, c, k]))
    return cycles, expected


def fft_cases(rng):
    top = 131071
    cases = {}

    # an impulse per position and channel at both extremes, and at 131071 many twiddle products land on a tie
    frames = 33
    re = np.zeros((frames, 8, 128), dtype=np.int64)
    im = np.zeros((frames, 8, 128), dtype=np.int64)
    for f in range(32):
        for c in range(8):
            position = (4 * f + c) % 128
            re[f, c, position] = top if c % 2 == 0 else -top - 1
            im[f, c, (position + 37 * c) % 128] = -top - 1 if c % 3 == 0 else top
    cases["fft_impulse"] = fft_case(re, im)

    # full-scale patterns that drive the twiddle products past 18 bits
    frames = 9
    re = np.zeros((frames, 8, 128), dtype=np.int64)
    im = np.zeros((frames, 8, 128), dtype=np.int64)
    for f in range(8):
        for c in range(8):
            n = (5 * f + 3 * c) % 32
            sign = 1 if (f + c) % 2 == 0 else -1
            for offset, weight in ((0, 1), (64, 1), (32, -1), (96, -1)):
                re[f, c, n + offset] = sign * weight * top
                im[f, c, n + offset] = weight * top if c % 2 == 0 else -weight * top
    cases["fft_saturate"] = fft_case(re, im)

    # random 17-bit data, back to back
    frames = 40
    re = rng.integers(-65535, 65536, size=(frames, 8, 128))
    im = rng.integers(-65535, 65536, size=(frames, 8, 128))
    cases["fft_random"] = fft_case(re, im, back_to_back=True)
    return cases


def write(directory, name, stream):
    with open(os.path.join(directory, name + ".in"), "w") as handle:
        for reset, valid, channel, frame_start, good, re, im, tag in stream.cycles:
            handle.write("%d %d %d %d %d %d %d %08x\n" % (reset, valid, channel, frame_start, good, re, im, tag))
    with open(os.path.join(directory, name + ".out"), "w") as handle:
        handle.write("\n".join(stream.expected) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    check_symmetry()
    for remote, variant in ((False, "local"), (True, "remote")):
        directory = os.path.join(args.directory, variant)
        os.makedirs(directory, exist_ok=True)
        rng = np.random.default_rng(args.seed + remote)
        names = []
        for name, build in CASES.items():
            write(directory, name, build(remote, rng))
            names.append(name)
        with open(os.path.join(directory, "cases.txt"), "w") as handle:
            handle.write("\n".join(names) + "\n")

    directory = os.path.join(args.directory, "fft")
    os.makedirs(directory, exist_ok=True)
    cases = fft_cases(np.random.default_rng(args.seed + 2))
    for name, (cycles, expected) in cases.items():
        with open(os.path.join(directory, name + ".in"), "w") as handle:
            handle.write("\n".join(cycles) + "\n")
        with open(os.path.join(directory, name + ".out"), "w") as handle:
            handle.write("\n".join(expected) + "\n")
    with open(os.path.join(directory, "cases.txt"), "w") as handle:
        handle.write("\n".join(cases) + "\n")


if __name__ == "__main__":
    main()
