#!/usr/bin/env python3
import argparse
import os

import numpy as np

from ddor_model.correlator import Correlator
from ddor_model.pfb import BIN_ORDER, POINTS
from ddor_model.tables import FD_COS, FD_SIN

# spectra per simulated second, few so that a period ends every few spectra
SPECTRA_PER_SECOND = 5
SAMPLES_PER_SECOND = SPECTRA_PER_SECOND * POINTS
WORD_MASK = (1 << 40) - 1
# reset, valid, channel, bin, tau, start, six data, opens, write, slot, channel, word, data, active slot
FIELDS = 19


def check_quarter_symmetry():
    """The rotator holds only the first quarter of the fractional-delay tables."""
    for q in range(4):
        for j in range(64):
            sine = (FD_SIN[j], FD_COS[j], -FD_SIN[j], -FD_COS[j])[q]
            cosine = (FD_COS[j], -FD_SIN[j], -FD_COS[j], FD_SIN[j])[q]
            if FD_SIN[64 * q + j] != sine or FD_COS[64 * q + j] != cosine:
                raise SystemExit("fractional-delay tables lack quarter-wave symmetry at %d" % (64 * q + j))


class Run:
    """Input cycles of one case and the dumps that the correlators of both bands must give."""

    def __init__(self, period, local_shift, remote_shift):
        self.period = period
        self.shifts = (local_shift, remote_shift)
        self.cycles = []
        self.dumps = []
        self.models = None
        self.previous_frame = None
        self.slots = [[[0] * 8 for _ in range(4)] for _ in range(2)]
        self.active_slot = 0
        self.slot_changes = []

    def restart(self, reset_cycles=3):
        for _ in range(reset_cycles):
            self.cycles.append([1] + [0] * (FIELDS - 1))
        self.models = None
        self.previous_frame = None

    def idle(self, count):
        for _ in range(count):
            self.cycles.append([0] * FIELDS)

    def beat(self, channel, k, tau, start, L, R, local_good, remote_good, opens=0):
        self.cycles.append([0, 1, channel, k, tau, start, L[0], L[1], int(local_good), R[0], R[1],
                            int(remote_good), opens] + [0] * (FIELDS - 13))

    def write(self, line, slot, channel, word, value):
        """A mask_load word on the broadcast bus in cycle line; channel 0 to 15 (8b + c)."""
        while len(self.cycles) <= line:
            self.idle(1)
        if self.cycles[line][13]:
            raise ValueError("two mask writes in cycle %d" % line)
        self.cycles[line][13:18] = [1, slot, channel, word, value]
        band, c = divmod(channel, 8)
        bits = self.slots[band][slot][c]
        self.slots[band][slot][c] = bits & ~(0xFFFFFFFF << 32 * word) | value << 32 * word

    def load(self, line, slot, masks, spacing=1):
        """All 64 words of a mask (16 channel masks of 128 bits) into a slot, one every spacing cycles."""
        for index in range(64):
            channel, word = divmod(index, 4)
            self.write(line + spacing * index, slot, channel, word, (masks[channel] >> 32 * word) & 0xFFFFFFFF)

    def spectrum(self, frame, L, R, tau, local_good, remote_good, gap=2, slot=None, slot_delay=1,
                 writes=()):
        """L, R: (re, im) arrays (8, 128) in natural bin order; goods (8,).

        An opening spectrum puts slot in force, shown on mask_active_slot slot_delay cycles after the
        deciding cycle. writes: (offset, slot, channel, word, value) with offset counted from the
        cycle of the first bin. A write to the slot that this spectrum reads must come no later than
        two cycles after the deciding cycle.
        """
        if self.models is None:
            self.models = [Correlator(self.period, SAMPLES_PER_SECOND, *self.shifts) for _ in range(2)]
        second = frame // SPECTRA_PER_SECOND
        opens = self.previous_frame is None or \
            second // self.period != (self.previous_frame // SPECTRA_PER_SECOND) // self.period
        self.previous_frame = frame
        first = len(self.cycles)
        if opens and slot is not None:
            self.slot_changes.append((first + 1 + slot_delay, slot))
            self.active_slot = slot
        elif slot is not None and slot != self.active_slot:
            raise ValueError("the slot in force changes only at an opening")
        # the period marker flags the first spectrum of a period's first second, never a spectrum
        # that opens only because it follows a reset
        start = int(frame % SPECTRA_PER_SECOND == 0 and second % self.period == 0)
        for position in range(POINTS):
            k = BIN_ORDER[position]
            for c in range(8):
                self.beat(c, k, tau, start, (L[0][c, k], L[1][c, k]), (R[0][c, k], R[1][c, k]),
                          local_good[c], remote_good[c], opens=int(opens and position == 0 and c == 0))
            self.idle(gap)
        for offset, write_slot, channel, word, value in writes:
            if write_slot == self.active_slot and offset > 3:
                raise ValueError("a write to the slot in force after the slot was read")
            self.write(first + offset, write_slot, channel, word, value)
        for band, model in enumerate(self.models):
            finished = model.spectrum(frame, L[0], L[1], R[0], R[1], tau, local_good, remote_good,
                                      mask=tuple(self.slots[band][self.active_slot]))
            if finished is not None:
                if band == 0:
                    self.dumps.append([finished])
                else:
                    self.dumps[-1].append(finished)

    def write_files(self, directory, name):
        slot, changes = 0, iter(sorted(self.slot_changes) + [(len(self.cycles), None)])
        change = next(changes)
        with open(os.path.join(directory, name + ".in"), "w") as handle:
            handle.write("shift %d %d\n" % self.shifts)
            for line, fields in enumerate(self.cycles):
                while line >= change[0] and change[1] is not None:
                    slot = change[1]
                    change = next(changes)
                fields[18] = slot
                handle.write(" ".join("%d" % value for value in fields[:17]) + " %x %d\n" % (fields[17], slot))
        with open(os.path.join(directory, name + ".out"), "w") as handle:
            for banks in self.dumps:
                if banks[0].total != banks[1].total or banks[0].valid != banks[1].valid:
                    raise ValueError("bands disagree on the spectrum counts")
                handle.write("dump %d %d\n" % (banks[0].total, banks[0].valid))
                for c in range(8):
                    for k in range(POINTS):
                        handle.write(" ".join("%010x" % (int(w) & WORD_MASK)
                                              for bank in banks for w in bank.words[c, k]) + "\n")


def spectra_values(rng, scale, shape=(8, POINTS)):
    return rng.integers(-scale, scale + 1, size=shape), rng.integers(-scale, scale + 1, size=shape)


def all_good():
    return np.ones(8, dtype=bool)


def case_random(rng):
    # start in mid-period, so the first bank opens with the first spectrum
    # delays with many trailing zero bits put the table index of some bins half way between two entries
    run = Run(period=1, local_shift=3, remote_shift=5)
    delays = [0x4000, 0x0100, 0xC000, 0xFFFF, 0x0000, 0x2080, 0x0001]
    for index, frame in enumerate(range(3, 3 + 4 * SPECTRA_PER_SECOND + 1)):
        tau = delays[index] if index < len(delays) else int(rng.integers(0, 1 << 16))
        run.spectrum(frame, spectra_values(rng, 3000), spectra_values(rng, 9000), tau, all_good(), all_good())
    return run


def case_invalid(rng):
    # channels lost on one side, channel 0 lost (not counted valid), then a whole period without a valid spectrum
    run = Run(period=2, local_shift=2, remote_shift=4)
    for frame in range(0, 3 * 2 * SPECTRA_PER_SECOND + 1):
        local_good = all_good()
        remote_good = all_good()
        if frame % 3 == 1:
            local_good[5] = False
        if frame % 4 == 2:
            remote_good[0] = False
        if 10 <= frame < 20:
            local_good[:] = frame % 2 == 0
            remote_good[:] = frame % 2 == 1
        run.spectrum(frame, spectra_values(rng, 2000), spectra_values(rng, 5000), int(rng.integers(0, 1 << 16)),
                     local_good, remote_good)
    return run


def case_half_sample(rng):
    # tau_f of half a sample, remote equal to local, so the cross spectrum carries the rotation alone
    run = Run(period=1, local_shift=4, remote_shift=4)
    for frame in range(0, 2 * SPECTRA_PER_SECOND + 1):
        values = spectra_values(rng, 4000)
        run.spectrum(frame, values, values, 1 << 15, all_good(), all_good())
    return run


def case_extremes(rng):
    # shifts of 0 and 15 with full-scale bins, so the requantizer clamps on both sides
    run = Run(period=1, local_shift=0, remote_shift=15)
    for frame in range(0, 2 * SPECTRA_PER_SECOND + 1):
        L = spectra_values(rng, 131071)
        R = spectra_values(rng, 131071)
        R[0][:, ::3] = -131072
        L[1][:, ::5] = -131072
        L[0][:, ::7] = 131071
        run.spectrum(frame, L, R, int(rng.integers(0, 1 << 16)), all_good(), all_good())
    return run


def case_swap(rng):
    # one spectrum per period boundary with large sums in flight, back-to-back bins, then a reset in mid-spectrum
    run = Run(period=1, local_shift=1, remote_shift=1)
    frames = list(range(0, 3 * SPECTRA_PER_SECOND + 1))
    for frame in frames:
        big = rng.integers(400, 600, size=(8, POINTS))
        run.spectrum(frame, (big, -big), (-big, big), int(rng.integers(0, 1 << 16)), all_good(), all_good(),
                     gap=0 if frame % 2 else 2)
    # let the read-out end, cut the next spectrum short with a reset, then start again in mid-period
    run.idle(4200)
    for beat in range(37):
        run.beat(beat % 8, BIN_ORDER[beat // 8], 0, 0, (5, 5), (5, 5), True, True)
    run.restart()
    for frame in range(17, 17 + 2 * SPECTRA_PER_SECOND + 1):
        run.spectrum(frame, spectra_values(rng, 1000), spectra_values(rng, 1000), int(rng.integers(0, 1 << 16)),
                     all_good(), all_good())
    return run


def random_masks(rng, share):
    """16 channel masks of 128 bits, each bin excluded with the given probability."""
    return [sum(1 << k for k in range(POINTS) if rng.random() < share) for _ in range(16)]


def case_mask_bins(rng):
    # a new slot at every opening: random bins, a whole channel, then every bin, so that masked bins of
    # the opening spectra land on words of the bank two periods earlier
    run = Run(period=1, local_shift=3, remote_shift=3)
    everything = (1 << POINTS) - 1
    masks = [random_masks(rng, 0.3) for _ in range(3)] + [[everything] * 16]
    masks[0][0] |= 1
    masks[1][0] &= ~1
    masks[1][5] = everything
    masks[2][12] = everything
    masks[2][8] |= 1
    for slot in range(4):
        run.load(len(run.cycles), slot, masks[slot])
    run.idle(20)
    order = [0, 1, 2, 0, 3, 1, 2]
    for frame in range(3, 6 * SPECTRA_PER_SECOND + 1):
        run.spectrum(frame, spectra_values(rng, 3000), spectra_values(rng, 3000), int(rng.integers(0, 1 << 16)),
                     all_good(), all_good(), slot=order[frame // SPECTRA_PER_SECOND])
    return run


def case_mask_writes(rng):
    # words of both bands written into the other slots on almost every cycle while a slot is in force;
    # at each opening the first words of the new slot are rewritten up to two cycles after the
    # deciding cycle, the last cycle from which the opening spectrum can still take them
    run = Run(period=1, local_shift=3, remote_shift=3)
    run.load(0, 0, random_masks(rng, 0.25))
    run.idle(10)
    slot = 0
    for frame in range(0, 4 * SPECTRA_PER_SECOND + 1):
        opens = frame % SPECTRA_PER_SECOND == 0
        writes = []
        if opens and frame > 0:
            slot = (slot + 1) % 4
            writes = [(1, slot, 8, 0, int(rng.integers(0, 1 << 32))),
                      (2, slot, 8, 0, int(rng.integers(0, 1 << 32)) | 1),
                      (3, slot, 0, 0, int(rng.integers(0, 1 << 32)) | 1)]
        for offset in range(4, 1270):
            other = (slot + int(rng.integers(1, 4))) % 4
            writes.append((offset, other, int(rng.integers(0, 16)), int(rng.integers(0, 4)),
                           int(rng.integers(0, 1 << 32))))
        run.spectrum(frame, spectra_values(rng, 2500), spectra_values(rng, 2500), int(rng.integers(0, 1 << 16)),
                     all_good(), all_good(), slot=slot if opens else None, writes=writes)
    return run


def case_mask_reset(rng):
    # the slot shown up to four cycles after the deciding cycle, with bins given back to back, a mask
    # that differs between the slots in the first bins, and a proc reset that keeps the slots
    run = Run(period=1, local_shift=2, remote_shift=2)
    masks = [random_masks(rng, 0.5) for _ in range(4)]
    for slot in range(4):
        masks[slot][0] = masks[slot][0] & ~0xF | (0x5, 0xA, 0x3, 0xC)[slot]
        run.load(len(run.cycles), slot, masks[slot], spacing=3)
    run.idle(20)
    for index, frame in enumerate(range(4, 4 + 3 * SPECTRA_PER_SECOND)):
        run.spectrum(frame, spectra_values(rng, 2000), spectra_values(rng, 2000), int(rng.integers(0, 1 << 16)),
                     all_good(), all_good(), gap=0 if index % 2 else 2, slot=(1, 2, 3, 0)[frame // SPECTRA_PER_SECOND],
                     slot_delay=4 if frame // SPECTRA_PER_SECOND == 2 else 1)
    run.idle(4200)
    for beat in range(60):
        run.beat(beat % 8, BIN_ORDER[beat // 8], 0, 0, (7, 7), (7, 7), True, True)
    run.restart()
    for index, frame in enumerate(range(27, 27 + 2 * SPECTRA_PER_SECOND)):
        run.spectrum(frame, spectra_values(rng, 2000), spectra_values(rng, 2000), int(rng.integers(0, 1 << 16)),
                     all_good(), all_good(), gap=0, slot=(2, 1)[index // 3 > 0], slot_delay=4)
    return run


CASES = {
    "random": case_random,
    "invalid": case_invalid,
    "half_sample": case_half_sample,
    "extremes": case_extremes,
    "swap": case_swap,
    "mask_bins": case_mask_bins,
    "mask_writes": case_mask_writes,
    "mask_reset": case_mask_reset,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    check_quarter_symmetry()
    os.makedirs(args.directory, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    for name, build in CASES.items():
        build(rng).write_files(args.directory, name)
    with open(os.path.join(args.directory, "cases.txt"), "w") as handle:
        handle.write("\n".join(CASES) + "\n")


if __name__ == "__main__":
    main()
