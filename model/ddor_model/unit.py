from dataclasses import dataclass, field

import numpy as np

from . import ethernet, vdif
from .correlator import Correlator
from .feeder import DelayModel, feed_frame
from .frontend import BandChain, split_word
from .mask import MaskHost
from .network import Packet, data_cycles, wire_cycles
from .pcal import pcal_bins
from .pfb import Engine
from .ring import FRAME_SAMPLES, LocalRing, RemoteRing

FFT_SAMPLES = 128
RECEIVE_LIMIT = 700
EDGE_GUARD = 200
TX_START = 64
LINK_LOST_FRAMES = 32

# cycles from g_f of an opening frame to its deciding cycle at the correlators
D_OPEN = 1_420


class TimingDependent(Exception):
    """The outcome depends on cycles that the specification leaves free."""


@dataclass
class Outages:
    """Cycle intervals [a, b) on the scenario axis, per domain of one unit."""
    adc: tuple = ((), ())
    sram: tuple = ()
    eth_rx: tuple = ()
    eth_tx: tuple = ()

    def shifted(self, grow):
        def move(intervals):
            return tuple((a - grow, b + grow) for a, b in intervals if b + grow > a - grow)
        return Outages(tuple(move(x) for x in self.adc), move(self.sram), move(self.eth_rx), move(self.eth_tx))


def inside(cycle, intervals):
    return any(a <= cycle < b for a, b in intervals)


def inside_mask(cycles, intervals):
    cycles = np.asarray(cycles, dtype=np.int64)
    mask = np.zeros(cycles.shape, dtype=bool)
    for a, b in intervals:
        mask |= (cycles >= a) & (cycles < b)
    return mask


@dataclass
class Epoch:
    """One run of a unit, from a start PPS (cycle begin) to a proc reset or the end."""
    start_second: int
    begin: int
    end: int


@dataclass
class FrontEndOutput:
    words: np.ndarray
    valid: np.ndarray
    code_re: np.ndarray
    code_im: np.ndarray
    band_valid: np.ndarray
    restarts: list = field(default_factory=list)


@dataclass
class PeriodStatus:
    """Counters and flags of one dump, in the terms of the frame handling rules."""
    start_second: int
    swap_cycle: int
    frames_lost: list = field(default_factory=lambda: [0, 0])
    frames_late: list = field(default_factory=lambda: [0, 0])
    frames_early: list = field(default_factory=lambda: [0, 0])
    frames_duplicate: list = field(default_factory=lambda: [0, 0])
    frames_bad_fcs: int = 0
    frames_other: int = 0
    link_lost: bool = False
    adc_restart: list = field(default_factory=lambda: [False, False])
    pps_off: bool = False
    pps_missing: bool = False
    segment_late: bool = False


@dataclass
class DumpRecord:
    unit: int
    sequence: int
    status: PeriodStatus
    banks: list
    totals: list
    valids: list
    local_records: dict
    remote_records: dict
    compare_fit: bool = True
    payload: bytes = b""
    segments: list = field(default_factory=list)


class Unit:
    """One station unit on the scenario cycle axis (cycle 0 is the first start PPS)."""

    def __init__(self, index, config, params, outages=None, pps=None):
        self.index = index
        self.config = config
        self.params = params
        self.outages = outages or Outages()
        self.pps = pps
        self.port = ethernet.Port(config.own_mac, config.own_ip, config.vdif_port,
                                  config.peer_mac, config.peer_ip, config.peer_station)

    # time axes

    def t0(self, epoch):
        return epoch.start_second * self.params.SAMPLES_PER_SECOND

    def n_frame(self, epoch, frame):
        """Scenario cycle at which frame becomes the feeder frame."""
        return epoch.begin + 10 * (FRAME_SAMPLES * frame + self.config.latency - self.t0(epoch))

    def feed_frame_at(self, epoch, cycle):
        if cycle < epoch.begin:
            return None
        return (self.t0(epoch) + (cycle - epoch.begin) // 10 - self.config.latency) // FRAME_SAMPLES

    # front end

    def band_valid(self, epoch, band, count, outages):
        """Per-cycle valid flag of a band's crossing FIFO, and the restart cycles."""
        cycles = epoch.begin + np.arange(count, dtype=np.int64)
        valid = np.ones(count, dtype=bool)
        restarts = []
        for a, b in outages.adc[band]:
            restart = self.pps.next_accepted(b)
            if restart is None:
                restart = epoch.end
            valid &= ~((cycles >= a) & (cycles < restart))
            if restart < epoch.end:
                restarts.append(restart)
        return valid, restarts

    def front_end(self, epoch, adc):
        count = 10 * ((epoch.end - epoch.begin) // 10)
        out = []
        for band in range(2):
            x = adc[band][epoch.begin:epoch.begin + count]
            valid_mask, restarts = self.band_valid(epoch, band, count, self.outages)
            result = BandChain(self.config.channels[band], self.params).run(x, valid_mask)
            out.append(FrontEndOutput(result.words, result.valid, result.code_re, result.code_im,
                                      valid_mask, restarts))
        return out

    # transmit side

    def transmit(self, epoch, front):
        """VDIF frames and phase-cal records of an epoch as packets, in send order."""
        params = self.params
        config = self.config
        t0 = self.t0(epoch)
        count = len(front[0].words)
        frames = [vdif.band_frames(front[b].words, front[b].valid, b, config.station_id, epoch.start_second,
                                   params, config.vdif_epoch) for b in range(2)]
        seconds = {}
        for b in range(2):
            secs, bins, complete = pcal_bins(front[b].code_re, front[b].code_im,
                                             [ch.rot_word for ch in config.channels[b]], 0, params, front[b].valid)
            invalid = vdif.second_invalid(front[b].valid, params)
            for i, s in enumerate(secs):
                if complete[i]:
                    entry = seconds.setdefault(int(s), [None, None, False])
                    entry[b] = bins[i]
                    entry[2] |= bool(invalid[i])

        ready = []
        per_second = params.FRAMES_PER_SECOND
        for index in range(len(frames[0])):
            last_sample_end = epoch.begin + 10 * FRAME_SAMPLES * (index + 1)
            for b in range(2):
                header, payload = frames[b][index]
                ready.append((last_sample_end + TX_START, ("data", b, epoch.start_second * per_second + index),
                              payload, header))
            if (index + 1) % per_second == 0:
                s = index // per_second
                entry = seconds.get(s)
                if entry is not None and entry[0] is not None and entry[1] is not None:
                    bins = np.stack([entry[0], entry[1]])
                    record = vdif.pcal_record(epoch.start_second + s, bins, config.station_id, config.vdif_epoch,
                                              entry[2])
                    header = vdif.Header(epoch.start_second + s, 0, vdif.PCAL_THREAD, config.station_id,
                                         config.vdif_epoch, entry[2])
                    ready.append((last_sample_end + TX_START, ("pcal", epoch.start_second + s), record, header))

        local_records = {}
        for s, entry in seconds.items():
            if entry[0] is not None and entry[1] is not None:
                local_records[epoch.start_second + s] = (np.stack([entry[0], entry[1]]), entry[2],
                                                         epoch.begin + params.CYCLES_PER_SECOND * (s + 1))

        packets = []
        sent_frames = []
        free = None
        identification = 0
        for ready_cycle, key, payload, header in ready:
            # frames built while eth_tx is down are lost
            build_begin = ready_cycle - TX_START - 10 * FRAME_SAMPLES
            if any(a < ready_cycle and b > build_begin for a, b in self.outages.eth_tx):
                continue
            if ready_cycle > epoch.end:
                continue
            frame = ethernet.udp_frame(self.port, identification, payload)
            identification += 1
            begin = ready_cycle if free is None else max(ready_cycle, free)
            free = begin + wire_cycles(len(frame))
            packets.append(Packet(key, frame, begin + data_cycles(len(frame))))
            sent_frames.append((key, header, payload))
        return packets, sent_frames, local_records

    # receive side, rings and feeder

    def feed(self, epoch, front, deliveries, outages, segments, decision_delay=0, rings=None, keep_data=True):
        """Rings and feeder of an epoch, one VDIF frame (two FFT frames) at a time."""
        params = self.params
        H = self.config.latency
        t0 = self.t0(epoch)
        local, remote = rings if rings is not None else (LocalRing(params), RemoteRing(params))
        local.hole = -1
        remote.table[:] = -1
        for name in remote.counts:
            remote.counts[name] = [0, 0]

        count = len(front[0].words)
        words = np.stack([front[0].words, front[1].words], axis=1)
        band_valid = np.stack([front[0].valid, front[1].valid], axis=1)
        write_cycle = epoch.begin + 10 * np.arange(1, count + 1, dtype=np.int64)
        written = ~inside_mask(write_cycle, outages.sram)
        written_upto = 0

        # local_hole moves when the crossing goes down, so earlier reads keep their words
        holes = local.outage_holes(write_cycle, outages.sram)

        # receive events; the receive path never waits for the SRAM crossing
        events = []
        for delivery in deliveries:
            if not epoch.begin <= delivery.commit < epoch.end:
                continue
            first_byte = delivery.commit - data_cycles(len(delivery.frame))
            if any(first_byte < b and delivery.commit >= a for a, b in outages.eth_rx):
                continue
            events.append((delivery.commit + decision_delay, delivery))
        events.sort(key=lambda item: item[0])

        delay = DelayModel()
        pending = sorted(segments, key=lambda item: item[0])
        first_fft = -(-(t0 - H) // FFT_SAMPLES)
        if self.fft_cycle(epoch, first_fft) < epoch.begin:
            first_fft += 1
        last_fft = (t0 + (epoch.end - 1 - epoch.begin) // 10 - H) // FFT_SAMPLES - 1

        out = FeedResult(first_fft=first_fft)
        records = {}
        event_index = 0
        checked = {}
        previous = None
        for f in range(first_fft, last_fft + 1):
            frame = f // 2
            n_check = self.n_frame(epoch, frame)
            if frame not in checked:
                if previous is not None:
                    for band in range(2):
                        remote.clear(band, previous)
                while event_index < len(events) and events[event_index][0] < n_check:
                    decision, delivery = events[event_index]
                    event_index += 1
                    self._receive(epoch, remote, decision, delivery, records, out.rx_log, outages)
                if n_check >= epoch.begin:
                    accepted = []
                    for band in range(2):
                        ok = remote.check(band, frame)
                        accepted.append(ok)
                        if not ok:
                            out.lost_log.append((frame, band))
                else:
                    accepted = [False, False]
                checked[frame] = accepted
                previous = frame

            # local words are written up to the end of this FFT frame's reads
            processing = self.fft_cycle(epoch, f)
            stop = int(np.searchsorted(write_cycle, processing + 10 * FFT_SAMPLES, side="right"))
            if stop > written_upto:
                part = slice(written_upto, stop)
                local.write(written_upto, words[part], band_valid[part], written[part])
                written_upto = stop

            while pending and pending[0][0] < processing:
                _, slot, segment = pending.pop(0)
                delay.arm(slot, segment, f if delay.next_frame is None else delay.next_frame)
            model = delay.frame(f)

            read_cycle = processing + 10 * np.arange(FFT_SAMPLES, dtype=np.int64)
            served = ~inside_mask(read_cycle, outages.sram)
            u = FFT_SAMPLES * f + model.integer_delay - t0 + np.arange(FFT_SAMPLES)
            hole = local.hole_seen(read_cycle, holes)
            local_words, local_good = local.read(u, served, hole)
            local_lost = local.lost(u, served, hole)
            t = FFT_SAMPLES * f + np.arange(FFT_SAMPLES)
            half = slice((f % 2) * FFT_SAMPLES, (f % 2 + 1) * FFT_SAMPLES)
            for band in range(2):
                remote_words, remote_good = remote.read(band, frame, checked[frame][band], None)
                remote_words = remote_words[half]
                remote_good = remote_good[half] & served
                lgood = local_good[:, band]
                out.local_good[band].append(lgood.all())
                out.local_lost[band].append(bool(local_lost[:, band].any()))
                out.remote_good[band].append(remote_good.all())
                if keep_data:
                    local_codes = split_word(local_words[:, band].astype(np.int64))
                    remote_codes = split_word(remote_words.astype(np.int64))
                    lin, rin, lg, rg = feed_frame(model, band, local_codes, lgood, remote_codes, remote_good)
                    out.inputs[band].append((lin, rin, lg, rg))
            out.models.append(model)

        while event_index < len(events):
            decision, delivery = events[event_index]
            event_index += 1
            if decision < epoch.end:
                self._receive(epoch, remote, decision, delivery, records, out.rx_log, outages)
        out.records = records
        out.local = local
        out.remote = remote
        return out

    def fft_cycle(self, epoch, f):
        return epoch.begin + 10 * (FFT_SAMPLES * f + self.config.latency - self.t0(epoch))

    def _receive(self, epoch, remote, decision, delivery, records, rx_log, outages):
        frame_bytes = delivery.frame
        if delivery.kind == "runt" or len(frame_bytes) < ethernet.MIN_FRAME_BYTES:
            rx_log.append((decision, "bad_fcs", delivery.key))
            return
        verdict, payload = ethernet.receive(frame_bytes, self.port)
        if verdict == "fcs":
            rx_log.append((decision, "bad_fcs", delivery.key))
            return
        if verdict == "arp":
            return
        if verdict != "accept":
            rx_log.append((decision, "other", delivery.key))
            return
        parsed = vdif.parse_frame(payload)
        header = parsed.header
        if header.thread == vdif.PCAL_THREAD:
            records[header.second] = (parsed.pcal_bins(), header.invalid, decision)
            rx_log.append((decision, "record", delivery.key))
            return
        frame = header.second * self.params.FRAMES_PER_SECOND + header.frame
        outcome = remote.receive(header.thread, frame, parsed.words, header.invalid,
                                 self.feed_frame_at(epoch, decision), crossing_up=not inside(decision, outages.sram))
        rx_log.append((decision, outcome, delivery.key, header.thread))

    # filter banks, correlators and periods

    def back_end(self, epoch, feed, masks=None):
        """Banks of the periods that end within the epoch.

        Returns (banks of both bands, opening frame, finished generation, finished mask bits) for
        each, with the mask taken at the deciding cycle of the opening frame.
        """
        if masks is None:
            masks = MaskHost()
        config = self.config
        params = self.params
        frames = len(feed.models)
        banks_out = []
        if frames == 0:
            return []
        spectra = []
        for band in range(2):
            stack = feed.inputs[band]
            lin_re = np.stack([item[0][0] for item in stack])
            lin_im = np.stack([item[0][1] for item in stack])
            rin_re = np.stack([item[1][0] for item in stack])
            rin_im = np.stack([item[1][1] for item in stack])
            lgood = np.stack([item[2] for item in stack])
            rgood = np.stack([item[3] for item in stack])
            L_re, L_im, L_good = Engine.local().run(lin_re, lin_im, lgood)
            R_re, R_im, R_good = Engine.remote().run(rin_re, rin_im, rgood)
            spectra.append((L_re, L_im, L_good, R_re, R_im, R_good))

        correlators = [Correlator(config.period, params.SAMPLES_PER_SECOND, *config.requant_shifts[b])
                       for b in range(2)]
        finished = []
        for index, model in enumerate(feed.models):
            f = feed.first_fft + index
            if correlators[0].opens(f):
                closed = masks.open_period(self.fft_cycle(epoch, f) + D_OPEN)
            done = []
            for band in range(2):
                L_re, L_im, L_good, R_re, R_im, R_good = spectra[band]
                bits = masks.store.band_bits(band)
                result = correlators[band].spectrum(f, L_re[index], L_im[index], R_re[index], R_im[index],
                                                    model.fractional_delay, L_good[index], R_good[index],
                                                    mask=bits if any(bits) else None)
                done.append(result)
            if done[0] is not None:
                finished.append((done, f, *closed))
        return finished

    def swap_cycle(self, epoch, period_start):
        frame = (period_start + self.config.period) * self.params.FRAMES_PER_SECOND
        return self.n_frame(epoch, frame)


@dataclass
class FeedResult:
    first_fft: int = 0
    inputs: list = field(default_factory=lambda: [[], []])
    local_good: list = field(default_factory=lambda: [[], []])
    local_lost: list = field(default_factory=lambda: [[], []])
    remote_good: list = field(default_factory=lambda: [[], []])
    models: list = field(default_factory=list)
    rx_log: list = field(default_factory=list)
    lost_log: list = field(default_factory=list)
    records: dict = field(default_factory=dict)
    local: object = None
    remote: object = None
