#!/usr/bin/env python3
import argparse
from pathlib import Path

import numpy as np

from ddor_model.feeder import CHANNELS, DelayModel, Segment
from ddor_model.feeder import feed_frame as model_feed_frame
from ddor_model.frontend import split_word
from ddor_model.params import Params
from ddor_model.ring import ENTRY_FRAME_MASK, FRAME_SAMPLES, FRAME_WORDS, LocalRing, RemoteRing, pack_word

PARAMS = Params(CYCLES_PER_SECOND=25_600, SAMPLES_PER_SECOND=2_560, FRAMES_PER_SECOND=10, FFT_PER_SECOND=20,
                LOCAL_RING_WORDS=3_072, REMOTE_RING_SAMPLES=1_024, THRESHOLD_BLOCK=1_024)
FFT = 128
SLOTS = PARAMS.REMOTE_RING_SAMPLES // FRAME_SAMPLES
MEMORY_WORDS = PARAMS.LOCAL_RING_WORDS + PARAMS.REMOTE_RING_SAMPLES

# testbench front end: channel word k leaves this many cycles after its last ADC cycle
CHANNEL_LATENCY = 25

# samples read this close to an SRAM outage edge, or whose local word was written
# this close to one, depend on queue timing and are not compared
EDGE_CYCLES = 300
EDGE_WORDS = 8

RESET_CYCLES = 40

FRINGE_18KHZ = 18_000 / 8e6 * FFT    # turns per FFT frame


def fft_second(f):
    return f // PARAMS.FFT_PER_SECOND, f % PARAMS.FFT_PER_SECOND


class Epoch:
    def __init__(self, begin, end, start_second, latency):
        self.begin = begin
        self.end = end
        self.start_second = start_second
        self.latency = latency
        self.t0 = start_second * PARAMS.SAMPLES_PER_SECOND

    def fft_cycle(self, f):
        return self.begin + 10 * (FFT * f + self.latency - self.t0)

    def frame_cycle(self, frame):
        return self.fft_cycle(2 * frame)

    def first_fft(self):
        return -(-(self.t0 - self.latency) // FFT)

    def fft_range(self):
        """FFT frames whose output starts before the epoch ends."""
        f = self.first_fft()
        while self.fft_cycle(f) + 200 < self.end:
            yield f
            f += 1

    def feed_frame_at(self, cycle):
        return (self.t0 + (cycle - self.begin) // 10 - self.latency) // FRAME_SAMPLES


class Case:
    def __init__(self, name, seed, length):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.length = length
        self.stimulus = []
        self.epochs = []
        self.arms = []
        self.remote_actions = []
        self.outages = []
        self.stalls = []
        self.expected = []
        self.events = []
        self.entry_cycles = set()

        memory = [int(self.rng.integers(0, 1 << 62)) << 10 | int(self.rng.integers(0, 1 << 10))
                  for _ in range(MEMORY_WORDS)]
        # words of an earlier run: local tag 0 with both bands valid, which only the hole can catch
        for address in range(0, PARAMS.LOCAL_RING_WORDS, 3):
            memory[address] = (memory[address] & ((1 << 64) - 1)) | (3 << 64)
        self.memory = memory
        self.local = LocalRing(PARAMS)
        self.local.load(memory[:PARAMS.LOCAL_RING_WORDS])
        self.remote = RemoteRing(PARAMS)
        self.remote.load(memory[PARAMS.LOCAL_RING_WORDS:])

    def at(self, cycle, text):
        self.stimulus.append((int(cycle), len(self.stimulus), text))

    # stimulus builders

    def epoch(self, begin, end, start_second, latency):
        epoch = Epoch(begin, min(end, self.length), start_second, latency)
        epoch.cleared = self.epochs[-1].end + RESET_CYCLES if self.epochs else 0
        self.at(begin - 200, "config %d %d" % (start_second, latency))
        self.at(begin, "run 1")
        if end < self.length:
            self.at(end, "reset %d" % RESET_CYCLES)
        epoch.words = None
        self.epochs.append(epoch)
        return epoch

    def channel_words(self, epoch, invalid_runs=()):
        count = 0
        while epoch.begin + 10 * count + 9 + CHANNEL_LATENCY < min(epoch.end, self.length) - 1:
            count += 1
        words = self.rng.integers(0, 1 << 32, size=(count, 2), dtype=np.int64)
        valid = np.ones((count, 2), dtype=bool)
        for band, first, run in invalid_runs:
            valid[first:first + run, band] = False
        epoch.words = words
        epoch.band_valid = valid
        epoch.word_cycle = epoch.begin + 10 * np.arange(count, dtype=np.int64) + 9 + CHANNEL_LATENCY
        for k in range(count):
            t = epoch.t0 + k
            second, sample = divmod(t, PARAMS.SAMPLES_PER_SECOND)
            self.at(epoch.word_cycle[k], "chan %08x %08x %d %d %d %d" % (
                words[k, 0], words[k, 1], valid[k, 0], valid[k, 1], sample, second))

    def segment(self, epoch, cycle, slot, start_frame, delay, delay_rate, phase, phase_rate,
                delay_accel=0.0, phase_accel=None):
        scale_d = 1 << 32
        scale_p = 1 << 48
        phase_accel = phase_accel if phase_accel is not None else [0.0] * CHANNELS
        segment = Segment(start_frame,
                          round(delay * scale_d) & ((1 << 64) - 1),
                          round(delay_rate * scale_d) & ((1 << 64) - 1),
                          round(delay_accel * scale_d) & ((1 << 64) - 1),
                          tuple(round(p * scale_p) & ((1 << 48) - 1) for p in phase),
                          tuple(round(p * scale_p) & ((1 << 48) - 1) for p in phase_rate),
                          tuple(round(p * scale_p) & ((1 << 48) - 1) for p in phase_accel))
        second, frame = fft_second(start_frame)
        self.at(cycle - 20, "slot %d %d %d %016x %016x %016x" % (
            slot, second, frame, segment.delay, segment.delay_rate, segment.delay_accel))
        for c in range(CHANNELS):
            self.at(cycle - 20, "phase %d %d %012x %012x %012x" % (
                slot, c, segment.phase[c], segment.phase_rate[c], segment.phase_accel[c]))
        self.at(cycle, "arm %d" % slot)
        self.arms.append((cycle, slot, segment))

    def random_phases(self, rates=None):
        phase = self.rng.uniform(0, 1, CHANNELS)
        if rates is None:
            rates = self.rng.uniform(-FRINGE_18KHZ, FRINGE_18KHZ, CHANNELS)
        accel = self.rng.uniform(-1e-4, 1e-4, CHANNELS)
        return list(phase), list(rates), list(accel)

    def remote_frame(self, epoch, band, frame, lead=None, invalid=False, entry=True, entry_value=None,
                     corrupt=(), entry_cycle=None):
        """Words of frame written between the slot's release and n_F, then its entry."""
        n_frame = epoch.frame_cycle(frame)
        released = epoch.frame_cycle(frame - SLOTS + 1) + 200
        if lead is None:
            lead = int(self.rng.integers(300, 3000))
        word_cycle = max(10, released, n_frame - lead - 200)
        if entry_cycle is None:
            entry_cycle = max(word_cycle + 150, n_frame - lead)
        samples = self.rng.integers(0, 1 << 32, size=FRAME_SAMPLES, dtype=np.int64)
        t = FRAME_SAMPLES * frame
        tag = (t // PARAMS.REMOTE_RING_SAMPLES) % 128
        base = PARAMS.LOCAL_RING_WORDS + band * (PARAMS.REMOTE_RING_SAMPLES // 2) \
            + (t % PARAMS.REMOTE_RING_SAMPLES) // 2
        tags = np.full(FRAME_WORDS, tag)
        for index in corrupt:
            tags[index] = (tag - 1) % 128
        for w in range(FRAME_WORDS):
            word = pack_word(int(samples[2 * w]), int(samples[2 * w + 1]), int(not invalid), int(tags[w]), 1)
            self.at(word_cycle, "word %d %018x" % (base + w, word))
        self.remote_actions.append((word_cycle, "words", band, frame, samples, invalid, tags))
        if entry:
            # one entry write a cycle, as from the receive path
            while entry_cycle in self.entry_cycles:
                entry_cycle += 1
            self.entry_cycles.add(entry_cycle)
            value = frame & ENTRY_FRAME_MASK if entry_value is None else entry_value
            self.at(entry_cycle, "ft %d %d %d" % (band, frame % SLOTS, value))
            self.remote_actions.append((entry_cycle, "entry", band, frame % SLOTS, value))

    def outage(self, cycle, length):
        self.at(cycle, "outage %d" % length)
        self.outages.append((cycle, cycle + length))

    def stall(self, cycle, length):
        self.at(cycle, "stall %d" % length)
        self.stalls.append((cycle, cycle + length))

    # model

    def run_model(self):
        self.remote_actions.sort(key=lambda item: item[0])
        for epoch in self.epochs:
            self.model_epoch(epoch)

    def apply_remote(self, until, epoch, words_only):
        while self.action_index < len(self.remote_actions) and self.remote_actions[self.action_index][0] < until:
            action = self.remote_actions[self.action_index]
            if action[1] == "entry" and words_only:
                return
            self.action_index += 1
            if action[1] == "words":
                _, _, band, frame, samples, invalid, tags = action
                t = FRAME_SAMPLES * frame
                address = (t % PARAMS.REMOTE_RING_SAMPLES) // 2 + np.arange(FRAME_WORDS)
                self.remote.data[band, address] = samples.reshape(FRAME_WORDS, 2)
                self.remote.valid[band, address] = not invalid
                self.remote.tag[band, address] = tags
            elif action[0] >= epoch.cleared:
                _, _, band, slot, value = action
                self.remote.table[band, slot] = value

    def model_epoch(self, epoch):
        local = self.local
        remote = self.remote
        local.hole = -1
        remote.table[:] = -1
        H = epoch.latency
        self.action_index = getattr(self, "action_index", 0)

        words = epoch.words
        written = np.ones(len(words), dtype=bool)
        for a, b in self.outages:
            written &= ~((epoch.word_cycle >= a) & (epoch.word_cycle < b))
        written_upto = 0
        holes = local.outage_holes(epoch.word_cycle, self.outages)
        edge_words = []
        for a, b in self.outages:
            for edge in (a, b):
                edge_words.append(int(np.searchsorted(epoch.word_cycle, edge)))

        delay = DelayModel()
        pending = sorted([arm for arm in self.arms if epoch.cleared <= arm[0] < epoch.end],
                         key=lambda item: item[0])
        checked = {}
        previous = None
        pair_lost = [False, False]
        last_feed = epoch.feed_frame_at(epoch.begin)
        self.events.append("feed %d" % (last_feed & 0xFFFFFFFF))
        for f in epoch.fft_range():
            frame = f // 2
            processing = epoch.fft_cycle(f)
            n_check = epoch.frame_cycle(frame)
            events = []
            reports = []
            if frame not in checked:
                # ADC losses of the previous frame are reported after its last local word, in this frame
                reports = ["adc_lost %d %d" % ((frame - 1) & 0xFFFFFFFF, band) for band in range(2)
                           if pair_lost[band]]
                pair_lost = [False, False]
                if previous is not None:
                    for band in range(2):
                        remote.clear(band, previous)
                self.apply_remote(n_check, epoch, words_only=False)
                if n_check >= epoch.begin:
                    accepted = [remote.check(band, frame) for band in range(2)]
                else:
                    accepted = [False, False]
                checked[frame] = accepted
                previous = frame
                if n_check >= epoch.begin and frame != last_feed:
                    self.events.append("feed %d" % (frame & 0xFFFFFFFF))
                    last_feed = frame
                if n_check >= epoch.begin:
                    events += ["lost %d %d" % (frame & 0xFFFFFFFF, band) for band in range(2) if not accepted[band]]
            self.apply_remote(processing, epoch, words_only=True)

            stop = int(np.searchsorted(epoch.word_cycle, processing + 10 * FFT, side="right"))
            if stop > written_upto:
                part = slice(written_upto, stop)
                local.write(written_upto, words[part], epoch.band_valid[part], written[part])
                written_upto = stop

            while pending and pending[0][0] < processing:
                _, slot, segment = pending.pop(0)
                delay.arm(slot, segment, f if delay.next_frame is None else delay.next_frame)
            model = delay.frame(f)
            if model.segment_late:
                self.events.append("late")
            if model.late_segment:
                self.events.append("late frame")
            self.events += events + reports

            read_cycle = processing + 10 * np.arange(FFT, dtype=np.int64)
            served = np.ones(FFT, dtype=bool)
            near_edge = np.zeros(FFT, dtype=bool)
            for a, b in self.outages + self.stalls:
                served &= ~((read_cycle >= a) & (read_cycle < b))
                near_edge |= (np.abs(read_cycle - a) < EDGE_CYCLES) | (np.abs(read_cycle - b) < EDGE_CYCLES)
            u = FFT * f + model.integer_delay - epoch.t0 + np.arange(FFT)
            hole = local.hole_seen(read_cycle, holes)
            local_words, local_good = local.read(u, served, hole)
            lost = local.lost(u, served, hole)
            local_edge = near_edge.copy()
            for edge in edge_words:
                local_edge |= np.abs(u - edge) <= EDGE_WORDS
            local_edge |= (hole >= 0) & (np.abs(u - hole) <= EDGE_WORDS)
            if (lost & local_edge[:, None]).any():
                raise SystemExit(f"{self.name}: a band sample of frame {f} with a clear valid bit is read near an "
                                 "SRAM outage edge, so its report depends on queue timing")
            for band in range(2):
                pair_lost[band] |= bool(lost[:, band].any())

            half = slice((f % 2) * FFT, (f % 2 + 1) * FFT)
            inputs = []
            for band in range(2):
                remote_words, remote_good = remote.read(band, frame, checked[frame][band], None)
                remote_words = remote_words[half]
                remote_good = remote_good[half] & served
                local_codes = split_word(local_words[:, band].astype(np.int64))
                remote_codes = split_word(remote_words.astype(np.int64))
                inputs.append(model_feed_frame(model, band, local_codes, local_good[:, band], remote_codes,
                                               remote_good))

            second = (FFT * f) // PARAMS.SAMPLES_PER_SECOND
            first = (FFT * f) % PARAMS.SAMPLES_PER_SECOND == 0
            tag = model.fractional_delay | (second % (1 << 14)) << 16 | int(first) << 30
            for j in range(FFT):
                for c in range(8):
                    fields = ["%d %d %08x" % (c, int(j == 0), tag)]
                    for band in range(2):
                        (lre, lim), _, lg, _ = inputs[band]
                        fields.append("%d %d %d" % (lg[j, c], lre[j, c], lim[j, c]))
                    for band in range(2):
                        _, (rre, rim), _, rg = inputs[band]
                        fields.append("%d %d %d" % (rg[j, c], rre[j, c], rim[j, c]))
                    fields.append("%d %d" % (local_edge[j], near_edge[j]))
                    self.expected.append(" ".join(fields))
        self.expected.append("epoch")
        self.events.append("epoch")
        self.local = local

    # output

    def write(self, folder):
        folder = Path(folder) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        # end the run 500 cycles after a frame boundary, so no boundary is cut short
        last = self.epochs[-1]
        f = last.first_fft()
        while last.fft_cycle(f + 1) < self.length:
            f += 1
        self.length = last.fft_cycle(f) + 500
        last.end = self.length
        self.run_model()
        lines = ["%d %s" % (cycle, text) for cycle, _, text in sorted(self.stimulus)]
        lines.append("%d end" % self.length)
        (folder / "stimulus.txt").write_text("\n".join(lines) + "\n")
        (folder / "expected.txt").write_text("\n".join(self.expected) + "\n")
        (folder / "events.txt").write_text("\n".join(self.events) + "\n")
        (folder / "memory.hex").write_text("\n".join("%018x" % word for word in self.memory) + "\n")


def tracking_case():
    """Delay sweep across the local ring, slot switches, late arms and remote faults."""
    case = Case("tracking", seed=11, length=80_000)
    epoch = case.epoch(begin=1_000, end=1 << 40, start_second=1_000, latency=1_800)
    f0 = epoch.first_fft()
    # the band 1 runs at 3,400 and 4,460 are read twice, in frames some way apart
    case.channel_words(epoch, invalid_runs=((0, 1_500, 40), (1, 2_600, 300), (0, 6_000, 1), (1, 3_400, 10),
                                            (1, 4_460, 3)))

    rates = list(case.rng.uniform(-FRINGE_18KHZ, FRINGE_18KHZ, CHANNELS))
    rates[3] = FRINGE_18KHZ
    rates[12] = -FRINGE_18KHZ
    phase, _, accel = case.random_phases()
    case.segment(epoch, 400, 0, f0, -300.37, 19.7, phase, rates, delay_accel=0.013, phase_accel=accel)

    phase, rates, accel = case.random_phases()
    case.segment(epoch, epoch.fft_cycle(f0 + 14) + 333, 1, f0 + 20, 123.5, -7.25, phase, rates, phase_accel=accel)

    # the start has passed when the slot is armed: loaded at the next frame, segment_late
    phase, rates, accel = case.random_phases()
    case.segment(epoch, epoch.fft_cycle(f0 + 33) + 500, 0, f0 + 30, 555.0625, 3.0, phase, rates)

    # armed in the last cycle before the boundary of its start frame, and in the boundary cycle itself
    phase, rates, accel = case.random_phases()
    case.segment(epoch, epoch.fft_cycle(f0 + 40) - 1, 1, f0 + 40, -12.9, 5.5, phase, rates)
    phase, rates, accel = case.random_phases()
    case.segment(epoch, epoch.fft_cycle(f0 + 42), 0, f0 + 42, 401.25, -9.5, phase, rates)

    # both slots due at one boundary: the later start wins
    phase, rates, accel = case.random_phases()
    case.segment(epoch, epoch.fft_cycle(f0 + 48) + 100, 1, f0 + 48, 250.0, 0.5, phase, rates)
    phase, rates, accel = case.random_phases()
    case.segment(epoch, epoch.fft_cycle(f0 + 48) + 300, 0, f0 + 49, -100.75, 30.0, phase, rates)

    # both slots due with the same start: slot 1 wins
    phase, rates, accel = case.random_phases()
    case.segment(epoch, epoch.fft_cycle(f0 + 51) + 100, 1, f0 + 54, 310.5, -2.25, phase, rates)
    phase, rates, accel = case.random_phases()
    case.segment(epoch, epoch.fft_cycle(f0 + 51) + 300, 0, f0 + 54, -220.25, 4.5, phase, rates)

    first_frame = f0 // 2 + 1
    last_frame = (epoch.first_fft() + 2 * 31) // 2
    for frame in range(first_frame, last_frame):
        for band in range(2):
            if (frame, band) in ((first_frame + 5, 0), (first_frame + 9, 1), (first_frame + 10, 1)):
                continue
            if (frame, band) == (first_frame + 7, 1):
                case.remote_frame(epoch, band, frame, invalid=True)
            elif (frame, band) == (first_frame + 11, 0):
                case.remote_frame(epoch, band, frame, corrupt=(0, 1, 17, 63, 64, 127))
            elif (frame, band) == (first_frame + 13, 1):
                # tag repeat: words with matching tags, no entry
                case.remote_frame(epoch, band, frame, entry=False)
            elif (frame, band) == (first_frame + 15, 0):
                case.remote_frame(epoch, band, frame, entry_value=(frame - 128 * SLOTS) & ENTRY_FRAME_MASK)
            elif (frame, band) == (first_frame + 17, 0):
                # entry one cycle before n_F is seen, one cycle after is not
                case.remote_frame(epoch, band, frame, entry_cycle=epoch.frame_cycle(frame) - 1)
            elif (frame, band) == (first_frame + 17, 1):
                case.remote_frame(epoch, band, frame, entry_cycle=epoch.frame_cycle(frame) + 1)
            else:
                case.remote_frame(epoch, band, frame)
    return case


def outage_case():
    """SRAM crossing outages in the first ring pass (hole) and a later one (stale tags)."""
    case = Case("outage", seed=12, length=72_000)
    epoch = case.epoch(begin=700, end=1 << 40, start_second=77, latency=2_000)
    f0 = epoch.first_fft()
    # band 1 words that the second outage leaves in place, so the next pass reads them with a stale tag
    case.channel_words(epoch, invalid_runs=((1, 1_700, 100),))
    phase, rates, accel = case.random_phases()
    case.segment(epoch, 300, 1, f0, 640.5, 0.0, phase, rates, phase_accel=accel)
    case.outage(epoch.begin + 14_010, 1_500)
    case.outage(epoch.begin + 47_333, 2_000)
    for frame in range(f0 // 2 + 1, (epoch.first_fft() + 2 * 28) // 2):
        for band in range(2):
            case.remote_frame(epoch, band, frame, lead=int(case.rng.integers(300, 900)))
    return case


def restart_case():
    """Proc reset in mid-traffic, accesses in the first cycle after it, and a new start."""
    case = Case("restart", seed=13, length=70_000)
    first = case.epoch(begin=900, end=30_456, start_second=5, latency=1_700)
    case.channel_words(first)
    f0 = first.first_fft()
    phase, rates, accel = case.random_phases()
    case.segment(first, 500, 0, f0 + 1, -50.5, 11.0, phase, rates)
    for frame in range(f0 // 2 + 1, (first.end - first.begin) // 2_560 + f0 // 2 + 1):
        for band in range(2):
            if first.frame_cycle(frame) + 100 < first.end:
                case.remote_frame(first, band, frame)

    release = first.end + 40
    second = case.epoch(begin=release + 5_000, end=1 << 40, start_second=31, latency=1_900)
    case.channel_words(second)
    g0 = second.first_fft()
    # in the first cycle after the reset: a table entry, an arm, a channel word and stray read data
    phase, rates, accel = case.random_phases()
    case.segment(second, release, 1, g0 + 2, 800.25, -6.0, phase, rates)
    case.at(release, "chan 12345678 9abcdef0 1 1 0 31")
    case.at(release, "stray")
    for frame in range(g0 // 2 + 1, g0 // 2 + 14):
        for band in range(2):
            if frame == g0 // 2 + 3 and band == 0:
                case.remote_frame(second, band, frame, entry_cycle=release)
            else:
                case.remote_frame(second, band, frame)
    return case


def stall_case():
    """Read queues that refuse requests across a frame boundary and within a frame, with local writes going on."""
    case = Case("stall", seed=14, length=64_000)
    epoch = case.epoch(begin=800, end=1 << 40, start_second=40, latency=1_900)
    f0 = epoch.first_fft()
    case.channel_words(epoch)
    phase, rates, accel = case.random_phases()
    case.segment(epoch, 300, 0, f0, 420.75, 2.5, phase, rates, phase_accel=accel)
    boundary = epoch.frame_cycle(f0 // 2 + 8)
    case.stall(boundary - 1_700, 3_000)
    case.stall(epoch.frame_cycle(f0 // 2 + 16) + 900, 400)
    # ends in the last sample time of a frame, while reads of its last pairs are still ahead
    case.stall(epoch.frame_cycle(f0 // 2 + 20) - 700, 696)
    for frame in range(f0 // 2 + 1, (epoch.first_fft() + 2 * 24) // 2):
        for band in range(2):
            case.remote_frame(epoch, band, frame)
    return case


def main():
    parser = argparse.ArgumentParser(description="feeder testbench vectors from the model")
    parser.add_argument("folder")
    args = parser.parse_args()
    for build in (tracking_case, outage_case, restart_case, stall_case):
        build().write(args.folder)


if __name__ == "__main__":
    main()
