import json
from dataclasses import dataclass, field, replace

import numpy as np

from . import dump as dump_format
from . import fit, host, signals
from .frontend import sample_valid
from .mask import MaskHost, bits_from_bins
from .network import Network, NetworkConfig, data_cycles, wire_cycles
from .params import SIMULATION
from .ring import LocalRing, RemoteRing
from .unit import (D_OPEN, EDGE_GUARD, LINK_LOST_FRAMES, RECEIVE_LIMIT, Epoch, FrontEndOutput, Outages,
                   TimingDependent, Unit)

DOMAINS = ("adc0", "adc1", "sram", "eth0_rx", "eth1_rx", "eth_tx", "proc")
PPS_WIDTH = 800
HOST_RESTART_DELAY = 20_000
TX_GUARD = 2_000

# mask commands: a command sent at a given time is executed about COMMAND_LATENCY cycles later,
# and one of the exact cases is sent DECISION_LEAD cycles ahead for the testbench to hold back
COMMAND_LATENCY = 1_000
DECISION_LEAD = 5_000
MASK_GUARD = 20_000

# dump transmission on port 1: the fit starts about DUMP_READOUT cycles after the deciding cycle,
# a segment takes SEGMENT_CYCLES on the wire and the transmitter holds up to TX_SEGMENTS segments
DUMP_READOUT = 8_200
SEGMENT_CYCLES = wire_cycles(14 + 20 + 8 + 1_440 + 4)
TX_SEGMENTS = 2
DUMP_SEGMENTS = 48


def fit_cycles(grid_half):
    """Longest fit for a grid of 2 grid_half + 1 points."""
    return (2 * grid_half + 1) * 919 + 34_000


@dataclass
class MaskCommand:
    """One host datagram of 64 mask_load words and an optional mask_commit."""
    unit: int
    send: int
    execute: int
    exact: bool
    bits: tuple
    generation: object
    offset: int = 0


@dataclass
class RegisterRead:
    """One host read of a status register, with the value the model expects."""
    unit: int
    send: int
    execute: int
    register: str
    value: int = 0


# registers that a scenario can read back, with the bits that are compared
READ_REGISTERS = {"mask_active": 0xFFFF, "mask_pending": 0x1FFFF, "dump_overrun": 0x7FFFFFFF}


@dataclass
class Pps:
    """PPS edges seen by one unit, on the scenario cycle axis."""
    cycles_per_second: int
    seconds: int
    glitches: list = field(default_factory=list)
    missing: list = field(default_factory=list)

    def edges(self):
        regular = [s * self.cycles_per_second for s in range(-1, self.seconds + 2) if s not in self.missing]
        return sorted(regular + list(self.glitches))

    def next_accepted(self, cycle):
        for s in range(-1, self.seconds + 2):
            edge = s * self.cycles_per_second
            if edge >= cycle and s not in self.missing:
                return edge
        return None

    def next_edge(self, cycle):
        return next((edge for edge in self.edges() if edge >= cycle), None)


def load_scenario(path):
    with open(path) as handle:
        return json.load(handle)


def scenario_params(scenario):
    overrides = scenario.get("params", {})
    return replace(SIMULATION, **overrides) if overrides else SIMULATION


class System:
    """Two units joined by the network, for one scenario."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.params = scenario_params(scenario)
        params = self.params
        self.cps = params.CYCLES_PER_SECOND
        self.seconds = int(scenario["seconds"])
        self.total_cycles = self.seconds * self.cps
        self.start_second = int(scenario.get("start_second", 1000))
        self.latency = int(scenario.get("latency", 8192))
        self.period = int(scenario.get("period", 1))
        signal = scenario.get("signal", {})
        self.sky_freqs = tuple(signal.get("sky_freq_hz", (8.40e9, 8.44e9)))
        self.delay_poly = tuple(signal.get("delay", (1.0e-6, 0.0)))
        self.signal_seed = int(signal.get("seed", 1))
        self.psd_ratio = float(signal.get("psd_ratio", 0.05))

        self.events = scenario.get("events", [])
        self.outages = [self._outages(unit) for unit in range(2)]
        self.pps = [self._pps(unit) for unit in range(2)]
        self.configs = [self._config(unit) for unit in range(2)]
        self.units = [Unit(u, self.configs[u], params, self.outages[u], self.pps[u]) for u in range(2)]
        self.epochs = [self._epochs(unit) for unit in range(2)]
        self.port1_off = [self._port1_off(unit) for unit in range(2)]
        self.phy_setup = [self._phy_setup(unit) for unit in range(2)]
        self.mask_commands = [self._mask_commands(unit) for unit in range(2)]
        self.reads = [self._reads(unit) for unit in range(2)]

    # scenario parsing

    def cycles(self, seconds):
        return int(round(float(seconds) * self.cps))

    def _unit_events(self, unit, domain=None):
        return [e for e in self.events if e.get("unit", 0) == unit and (domain is None or e.get("domain") == domain)]

    def _interval(self, event):
        a = self.cycles(event["at"])
        return a, a + int(event["cycles"])

    def _outages(self, unit):
        adc = tuple(tuple(self._interval(e) for e in self._unit_events(unit, f"adc{b}")) for b in range(2))
        return Outages(adc,
                       tuple(self._interval(e) for e in self._unit_events(unit, "sram")),
                       tuple(self._interval(e) for e in self._unit_events(unit, "eth0_rx")),
                       tuple(self._interval(e) for e in self._unit_events(unit, "eth_tx")))

    def _pps(self, unit):
        glitches = [self.cycles(e["at"]) for e in self._unit_events(unit, "pps_glitch")]
        missing = [int(e["second"]) for e in self._unit_events(unit, "pps_missing")]
        return Pps(self.cps, self.seconds, glitches, missing)

    def _config(self, unit):
        comb = tuple((-f) % 1e6 for f in self.sky_freqs)
        config = host.unit_config(unit, self.start_second, self.latency, self.period, self.sky_freqs, comb)
        f0 = self.start_second * self.params.FFT_PER_SECOND
        starts = self.scenario.get("segment_frames")
        if starts is None:
            segments = host.delay_segments(unit, f0, self.delay_poly, self.sky_freqs,
                                           count=int(self.scenario.get("segments", 1)),
                                           frames_per_segment=self.params.FFT_PER_SECOND)
        else:
            segments = [host.delay_segments(unit, f0 + int(frame), self.delay_poly, self.sky_freqs)[0]
                        for frame in starts]
        # slot 0 before the start, then alternate slots. A slot is refused while its segment is in force,
        # which lasts until the feeder reaches the next segment 10 * latency cycles after its second, so
        # segment i is written half a second after segment i - 1 has taken over.
        takeover = 10 * self.latency
        config.segments = [(-1 if i == 0 else self.cycles(i - 1) + takeover + self.cps // 2, i % 2, s)
                           for i, s in enumerate(segments)]
        return config

    def _epochs(self, unit):
        epochs = []
        begin = 0
        second = self.start_second
        for event in sorted(self._unit_events(unit, "proc"), key=lambda e: e["at"]):
            a, b = self._interval(event)
            epochs.append(Epoch(second, begin, a))
            edge = self.pps[unit].next_edge(b + HOST_RESTART_DELAY)
            if edge is None or edge >= self.total_cycles:
                return epochs
            begin = edge
            second = self.start_second + edge // self.cps
        epochs.append(Epoch(second, begin, self.total_cycles))
        return epochs

    def _port1_off(self, unit):
        """Intervals in which the port 1 transmitter takes no frame and loses none, so a dump waits.

        An entry [at, seconds] holds both units, [at, seconds, unit] one. A port without link would
        discard its queue instead, so the testbench holds the transmitter itself.
        """
        out = []
        for entry in self.scenario.get("port1_off", []):
            if len(entry) > 2 and int(entry[2]) != unit:
                continue
            a = self.cycles(entry[0])
            out.append((a, a + self.cycles(entry[1])))
        return sorted(out)

    def _phy_setup(self, unit):
        """Dump flag bits 11 and 12 per period start second, from entries [unit, port, scenario second]."""
        out = {}
        for entry in self.scenario.get("phy_setup_failed", []):
            if int(entry[0]) == unit:
                second = self.start_second + int(entry[2])
                out[second] = out.get(second, 0) | dump_format.FLAG_PHY_SETUP_0 << int(entry[1])
        return out

    def deciding_cycle(self, unit, second):
        """Deciding cycle of the period that opens at scenario second."""
        absolute = self.start_second + second
        if absolute % self.period:
            raise ValueError(f"no period opens at scenario second {second}")
        frame = absolute * self.params.FFT_PER_SECOND
        for epoch in self.epochs[unit]:
            g = self.units[unit].fft_cycle(epoch, frame)
            if epoch.begin <= g < epoch.end:
                return g + D_OPEN
        raise ValueError(f"unit {unit} does not run at scenario second {second}")

    def _mask_commands(self, unit):
        out = []
        for entry in self.scenario.get("masks", []):
            if int(entry.get("unit", 0)) != unit:
                continue
            bits = bits_from_bins(entry.get("bins", {}))
            generation = int(entry["generation"]) & 0xFFFF if entry.get("commit", True) else None
            if "decision" in entry:
                second, offset = entry["decision"]
                if int(offset) not in (-1, 0):
                    raise ValueError("a decision offset is -1 or 0")
                execute = self.deciding_cycle(unit, int(second)) + int(offset)
                out.append(MaskCommand(unit, execute - DECISION_LEAD, execute, True, bits, generation, int(offset)))
            else:
                send = self.cycles(entry["at"])
                if send < 0:
                    raise ValueError("a mask command is sent after the start PPS")
                out.append(MaskCommand(unit, send, send + COMMAND_LATENCY, False, bits, generation))
        return sorted(out, key=lambda command: command.execute)

    def _reads(self, unit):
        """Register reads from entries {"unit", "at", "register"}, each a datagram of its own."""
        out = []
        for entry in self.scenario.get("reads", []):
            if int(entry.get("unit", 0)) != unit:
                continue
            if entry["register"] not in READ_REGISTERS:
                raise ValueError(f"no read of {entry['register']} in a scenario")
            send = self.cycles(entry["at"])
            if send < 0:
                raise ValueError("a register read is sent after the start PPS")
            out.append(RegisterRead(unit, send, send + COMMAND_LATENCY, entry["register"]))
        return sorted(out, key=lambda read: read.send)

    def _read_values(self, u):
        """Register values at each read, from the mask commands, resets and openings before it."""
        resets = [self._interval(e)[0] for e in self._unit_events(u, "proc")]
        for read in self.reads[u]:
            if read.register == "dump_overrun":
                # a proc reset clears the counter
                cleared = max([a for a in resets if a < read.execute], default=-1)
                read.value = sum(1 for item in self.dumps[u] if item["delivery"] == "cut"
                                 and cleared < item["cut_cycle"] < read.execute)
                continue
            masks = self.mask_host(u)
            for x in self.masks[u].deciding:
                if x < read.execute:
                    masks.open_period(x)
            masks.advance(read.execute)
            if read.register == "mask_active":
                read.value = masks.store.mask_active_register()
            else:
                read.value = masks.store.mask_pending_register()

    def mask_host(self, unit):
        masks = MaskHost()
        for command in self.mask_commands[unit]:
            masks.command(command.execute, command.bits, command.generation)
        for event in self._unit_events(unit, "proc"):
            masks.reset(self._interval(event)[0])
        return masks

    def network(self, direction):
        config = self.scenario.get("network", {}).get(direction, {})
        fpsec = self.params.FRAMES_PER_SECOND

        def key(selector):
            if selector[0] == "data":
                return ("data", int(selector[1]), (self.start_second + int(selector[2])) * fpsec + int(selector[3]))
            return ("pcal", self.start_second + int(selector[1]))

        values = dict(seed=int(config.get("seed", 1)),
                      latency=int(config.get("latency", 16_000)),
                      variation=int(config.get("variation", 0)),
                      loss=float(config.get("loss", 0.0)),
                      duplicate=float(config.get("duplicate", 0.0)),
                      reorder=float(config.get("reorder", 0.0)),
                      duplicate_delay=int(config.get("duplicate_delay", 6_000)),
                      reorder_delay=int(config.get("reorder_delay", 3_000)))
        for name in ("lose", "duplicates", "reorders", "bad_fcs"):
            values[name] = [key(s) for s in config.get(name, [])]
        values["shifts"] = [(key(selector), int(cycles)) for selector, cycles in config.get("shifts", [])]
        values["link_down"] = [(self.cycles(a), self.cycles(b)) for a, b in config.get("link_down", [])]
        values["holds"] = [(self.cycles(a), self.cycles(length)) for a, length in config.get("holds", [])]
        values["runts"] = [self.cycles(t) for t in config.get("runts", [])]
        values["shorts"] = [self.cycles(t) for t in config.get("shorts", [])]
        return NetworkConfig(**values)

    # run

    def adc_samples(self):
        scene = signals.quasar_scenario(seed=self.signal_seed, delay=self.delay_poly, psd_ratio=self.psd_ratio,
                                        sky_freq_hz=self.sky_freqs)
        return scene.generate(self.total_cycles)

    def run(self, adc=None, check=True):
        if adc is None:
            adc = self.adc_samples()
        self.adc = adc
        self.front = [[self.units[u].front_end(epoch, adc[u]) for epoch in self.epochs[u]] for u in range(2)]
        self.sent = [[], []]
        self.packets = [[], []]
        self.local_records = [{}, {}]
        for u in range(2):
            for epoch, front in zip(self.epochs[u], self.front[u]):
                packets, sent, records = self.units[u].transmit(epoch, front)
                self.packets[u] += packets
                self.sent[u] += sent
                self.local_records[u].update({s: (r[0], r[1], r[2]) for s, r in records.items()})

        self.deliveries = [None, None]
        for u in range(2):
            make_short = lambda index, u=u: self._short_frame(1 - u, index)
            config = self.network(f"{1 - u}to{u}")
            self.deliveries[u] = Network(config, make_short).carry(self.packets[1 - u])

        self.problems = []
        self.dumps = [[], []]
        self.masks = [self.mask_host(u) for u in range(2)]
        for u in range(2):
            rings = (LocalRing(self.params), RemoteRing(self.params))
            if self.scenario.get("stale_start"):
                self._stale(u, rings)
            self.initial_image = getattr(self, "initial_image", [None, None])
            self.initial_image[u] = self._image(rings)
            for e, epoch in enumerate(self.epochs[u]):
                feed = self.units[u].feed(epoch, self.front[u][e], self.deliveries[u], self.outages[u],
                                          self.configs[u].segments, rings=rings)
                if check:
                    self._check_variants(u, e, epoch, feed)
                self.dumps[u] += self._dumps(u, epoch, feed)
            self._dump_delivery(u)
            self._read_values(u)
        if check:
            self._check_masks()
            self._check_edges()
        if self.problems:
            raise TimingDependent("\n".join(self.problems))
        return self

    def _short_frame(self, sender, index):
        from . import ethernet
        unit = self.units[sender]
        return ethernet.udp_frame(unit.port, 0x8000 + index, bytes(range(64)))

    def _stale(self, unit, rings):
        """Stale words that would pass if only the tags were checked."""
        local, remote = rings
        rng = np.random.default_rng([unit, 77])
        local.data[:] = rng.integers(0, 1 << 32, local.data.shape, dtype=np.uint64).astype(np.uint32)
        local.valid[:] = True
        # blocks alternate between the tag of index -1 and tag 0 of the first pass
        local.tag[:] = np.where((np.arange(local.length) // 256) % 2 == 0, 63, 0)
        remote.data[:] = rng.integers(0, 1 << 32, remote.data.shape, dtype=np.uint64).astype(np.uint32)
        remote.valid[:] = True
        first = self.start_second * self.params.SAMPLES_PER_SECOND - self.latency
        t = first + (2 * np.arange(remote.samples // 2) - first) % remote.samples
        for band in range(2):
            # the tags of the samples that the feeder reads first, so only the table stops them
            remote.tag[band] = (t // remote.samples) % 128

    def _image(self, rings):
        local, remote = rings
        words = [local.word(a) for a in range(local.length)]
        words += [remote.word(b, a) for b in range(2) for a in range(remote.samples // 2)]
        return words

    # dumps

    def _dumps(self, u, epoch, feed):
        unit = self.units[u]
        params = self.params
        finished = unit.back_end(epoch, feed, self.masks[u])
        out = []
        for sequence, (banks, first_fft, generation, bits) in enumerate(finished):
            start = banks[0].start_second
            swap = unit.swap_cycle(epoch, start)
            status = self._status(u, epoch, feed, start, swap)
            # a proc reset ends the epoch and clears both record stores
            local = [(r[2], s, r[0], r[1]) for s, r in self.local_records[u].items()
                     if epoch.begin <= r[2] <= epoch.end]
            remote = [(item[0], item[2][1], *feed.records[item[2][1]][:2]) for item in feed.rx_log
                      if item[1] == "record"]
            last_second = start + self.configs[u].period - 1
            calibration = fit.select_calibration(local, remote, last_second, take=swap)
            shifts = self.configs[u].requant_shifts
            result = fit.fit([banks[0].words, banks[1].words], shifts, self.configs[u].fit, calibration, last_second,
                             interference=bits)
            record = dump_format.Dump(self.configs[u].station_id, sequence, start, self.configs[u].period,
                                      mask_generation=generation, mask_bits=bits)
            record.flags = status["flags"] | self.phy_setup[u].get(start, 0)
            for b in range(2):
                record.bands[b] = dump_format.BandCounters(banks[b].total, banks[b].valid, status["lost"][b],
                                                           status["late"][b], status["early"][b],
                                                           status["duplicate"][b])
            record.bad_fcs = status["bad_fcs"]
            record.accumulators = np.stack([banks[0].words, banks[1].words])
            if calibration is not None:
                record.local_record = calibration.local
                record.remote_record = calibration.remote
            record.fit = result
            payload = dump_format.encode(record)
            compare_fit = calibration is None or not (calibration.local_invalid or calibration.remote_invalid)
            out.append(dict(unit=u, sequence=sequence, start_second=start, swap_cycle=swap,
                            deciding_cycle=unit.fft_cycle(epoch, first_fft) + D_OPEN, epoch_end=epoch.end,
                            dump=record, payload=payload, compare_fit=compare_fit, status=status))
        return out

    def _transmit_time(self, u, begin, need):
        """Cycle at which the port 1 transmitter of unit u has run for need cycles from begin."""
        cycle = begin
        for a, b in self.port1_off[u]:
            if b <= cycle:
                continue
            if cycle + need <= a:
                break
            if a > cycle:
                need -= a - cycle
            cycle = b
        return cycle + need

    def _dump_delivery(self, u):
        """What the host receives of each dump: "whole", "cut" (a prefix of its segments) or "late".

        A dump is cut at the next deciding cycle when it cannot have handed its last segment to the
        transmitter by then, which happens only while the port 1 transmitter is held off. Where the
        bounds of the dump's timing straddle that cycle the outcome is timing-dependent.
        """
        decidings = self.masks[u].deciding
        fit_longest = fit_cycles(self.configs[u].fit.grid_half)
        for item in self.dumps[u]:
            start = item["deciding_cycle"] + DUMP_READOUT
            earliest = self._transmit_time(u, start, (DUMP_SEGMENTS - TX_SEGMENTS) * SEGMENT_CYCLES)
            latest = self._transmit_time(u, start + fit_longest, DUMP_SEGMENTS * SEGMENT_CYCLES)
            following = [x for x in decidings if item["deciding_cycle"] < x < item["epoch_end"]]
            item["delivery"] = "whole"
            if following:
                cut = following[0]
                if latest + MASK_GUARD <= cut:
                    pass
                elif earliest >= cut + MASK_GUARD:
                    item["delivery"] = "cut"
                    item["cut_cycle"] = cut
                else:
                    self.problems.append(f"unit {u}: dump {item['sequence']} may or may not leave before the "
                                         f"deciding cycle {cut} (between {earliest} and {latest})")
            elif latest > min(item["epoch_end"], self.total_cycles):
                item["delivery"] = "late"

    def _check_masks(self):
        for u in range(2):
            decidings = self.masks[u].deciding
            resets = [self._interval(e) for e in self._unit_events(u, "proc")]
            for command in self.mask_commands[u]:
                if command.exact:
                    if command.execute - command.offset not in decidings:
                        raise ValueError(f"unit {u}: no opening at cycle {command.execute}")
                    continue
                for x in decidings:
                    if abs(command.execute - x) < MASK_GUARD:
                        self.problems.append(f"unit {u}: mask command at {command.execute} is near the "
                                             f"deciding cycle {x}")
                for a, b in resets:
                    if a - MASK_GUARD < command.execute < b + MASK_GUARD:
                        self.problems.append(f"unit {u}: mask command at {command.execute} is near a proc reset")
            for command in self.mask_commands[u]:
                if any(a - MASK_GUARD < command.send and command.execute < b + MASK_GUARD
                       for a, b in self.port1_off[u]):
                    self.problems.append(f"unit {u}: mask command at {command.send} while port 1 is held off")

            # a read must see one value, so it keeps clear of every event that changes it
            changes = list(decidings) + [c.execute for c in self.mask_commands[u]]
            changes += [item["cut_cycle"] for item in getattr(self, "dumps", [[], []])[u] if "cut_cycle" in item]
            for read in self.reads[u]:
                if any(abs(read.execute - x) < MASK_GUARD for x in changes):
                    self.problems.append(f"unit {u}: read of {read.register} at {read.execute} is near a "
                                         f"mask command, an opening or a cut-off")
                if any(a - MASK_GUARD < read.execute < b + MASK_GUARD for a, b in resets):
                    self.problems.append(f"unit {u}: read of {read.register} at {read.execute} is near a proc reset")
                if any(a - MASK_GUARD < read.send < b + MASK_GUARD for a, b in self.port1_off[u]):
                    self.problems.append(f"unit {u}: read of {read.register} at {read.send} while port 1 is held off")

    def _status(self, u, epoch, feed, start, swap):
        unit = self.units[u]
        params = self.params
        period = self.configs[u].period
        previous_swap = unit.swap_cycle(epoch, start - period)
        status = dict(lost=[0, 0], late=[0, 0], early=[0, 0], duplicate=[0, 0], bad_fcs=0, flags=0)
        fps = params.FRAMES_PER_SECOND
        lost_frames = [set(), set()]
        for frame, band in feed.lost_log:
            if start <= frame // fps < start + period:
                status["lost"][band] += 1
                lost_frames[band].add(frame)
        for item in feed.rx_log:
            decision, outcome = item[0], item[1]
            if not previous_swap <= decision < swap:
                continue
            if outcome in ("late", "early", "duplicate"):
                band = item[3] if len(item) > 3 else 0
                status[outcome][band] += 1
            elif outcome == "bad_fcs":
                status["bad_fcs"] += 1

        flags = 0
        if all(_longest_run(lost_frames[b]) >= LINK_LOST_FRAMES for b in range(2)):
            flags |= dump_format.FLAG_LINK_LOST
        for b in range(2):
            if any(previous_swap <= r < swap for r in feed_restarts(self.front[u], epoch, b, self.epochs[u])):
                flags |= dump_format.FLAG_ADC_RESTART_0 << b
        for cycle in self.pps[u].glitches:
            if previous_swap <= cycle < swap and cycle >= epoch.begin:
                flags |= dump_format.FLAG_PPS_OFF
        for second in self.pps[u].missing:
            cycle = second * self.cps + 2
            if previous_swap <= cycle < swap and cycle >= epoch.begin:
                flags |= dump_format.FLAG_PPS_MISSING
        first_fft = feed.first_fft
        for index, model in enumerate(feed.models):
            f = first_fft + index
            if not start <= (128 * f) // params.SAMPLES_PER_SECOND < start + period:
                continue
            if model.late_segment:
                flags |= dump_format.FLAG_SEGMENT_LATE
            for b in range(2):
                if feed.local_lost[b][index]:
                    flags |= dump_format.FLAG_ADC_LOST_0 << b
        status["flags"] = flags
        return status

    # timing-dependence checks

    def _check_variants(self, u, e, epoch, feed):
        unit = self.units[u]
        nominal = _summary(self, u, epoch, feed)
        for grow, delay in ((-EDGE_GUARD, 0), (EDGE_GUARD, RECEIVE_LIMIT)):
            outages = self.outages[u].shifted(grow)
            front = self._variant_front(u, e, epoch, outages)
            rings = (LocalRing(self.params), RemoteRing(self.params))
            variant = unit.feed(epoch, front, self.deliveries[u], outages, self.configs[u].segments,
                                decision_delay=delay, rings=rings, keep_data=False)
            other = _summary(self, u, epoch, variant)
            for name in nominal:
                if nominal[name] != other[name]:
                    self.problems.append(f"unit {u}: {name} changes when edges move by {grow} cycles "
                                         f"and decisions by {delay}")

    def _variant_front(self, u, e, epoch, outages):
        unit = self.units[u]
        out = []
        for b in range(2):
            front = self.front[u][e][b]
            mask, restarts = unit.band_valid(epoch, b, len(front.band_valid), outages)
            out.append(FrontEndOutput(front.words, sample_valid(mask), front.code_re, front.code_im, mask, restarts))
        return out

    def _check_edges(self):
        params = self.params
        frame_cycles = 10 * 256
        for u in range(2):
            swaps = [d["swap_cycle"] for d in self.dumps[u]]
            for b in range(2):
                for a, _ in self.outages[u].adc[b]:
                    phase = (a - self.epochs[u][0].begin) % frame_cycles
                    if phase < EDGE_GUARD + 96 or phase > frame_cycles - EDGE_GUARD - 10:
                        self.problems.append(f"unit {u}: adc{b} outage at {a} is near a frame boundary")
            marks = list(self.pps[u].glitches) + [s * self.cps + 2 for s in self.pps[u].missing]
            for epoch_front, epoch in zip(self.front[u], self.epochs[u]):
                for b in range(2):
                    marks += epoch_front[b].restarts
            for mark in marks:
                if any(abs(mark - s) < EDGE_GUARD for s in swaps):
                    self.problems.append(f"unit {u}: event at {mark} is near a swap cycle")
            for a, b in self.outages[u].eth_tx:
                epoch = self.epochs[u][0]
                phase = (a - epoch.begin) % frame_cycles
                if phase < TX_GUARD:
                    self.problems.append(f"unit {u}: eth_tx reset at {a} begins {phase} cycles after a frame")
                # a dump in transmission may be lost, so the dumps of that second are optional
                for item in self.dumps[u]:
                    if item["swap_cycle"] <= b and a < item["swap_cycle"] + self.cps:
                        item["optional"] = True
            for epoch in self.epochs[u][:-1]:
                for item in self.dumps[u]:
                    if item["swap_cycle"] <= epoch.end < item["swap_cycle"] + self.cps:
                        item["optional"] = True
            for a, b in list(self.outages[u].sram) + list(self.outages[u].eth_rx):
                for delivery in self.deliveries[u]:
                    begin = delivery.commit - data_cycles(len(delivery.frame))
                    for edge in (a, b):
                        if begin - EDGE_GUARD <= edge <= delivery.commit + RECEIVE_LIMIT + EDGE_GUARD and \
                                not (a + EDGE_GUARD <= begin and delivery.commit + RECEIVE_LIMIT <= b - EDGE_GUARD):
                            self.problems.append(f"unit {u}: frame {delivery.key} meets a reset edge at {edge}")


def feed_restarts(fronts, epoch, band, epochs):
    index = epochs.index(epoch)
    return fronts[index][band].restarts


def _longest_run(frames):
    best = run = 0
    previous = None
    for frame in sorted(frames):
        run = run + 1 if previous is not None and frame == previous + 1 else 1
        best = max(best, run)
        previous = frame
    return best


def _summary(system, u, epoch, feed):
    """What the dumps of a feed depend on, apart from the sample values."""
    unit = system.units[u]
    period = system.configs[u].period
    summary = {}
    for b in range(2):
        summary[f"local good band {b}"] = list(feed.local_good[b])
        summary[f"remote good band {b}"] = list(feed.remote_good[b])
        summary[f"local lost band {b}"] = list(feed.local_lost[b])
    summary["frames lost"] = sorted(feed.lost_log)
    periods = {}
    fps = system.params.FRAMES_PER_SECOND
    for item in feed.rx_log:
        decision, outcome = item[0], item[1]
        # the end of an epoch clears everything, so late decisions there are not seen
        if decision >= epoch.end - 2 * RECEIVE_LIMIT or outcome not in ("late", "early", "duplicate", "bad_fcs"):
            continue
        second = (system.start_second * system.params.SAMPLES_PER_SECOND
                  + (decision - epoch.begin) // 10 - system.latency) // system.params.SAMPLES_PER_SECOND
        periods.setdefault((second, outcome), 0)
        periods[(second, outcome)] += 1
    summary["receive outcomes"] = sorted((k[0], k[1], v) for k, v in periods.items())
    samples = system.params.SAMPLES_PER_SECOND
    summary["records"] = sorted((s, (system.start_second * samples + (r[2] - epoch.begin) // 10 - system.latency)
                                 // samples) for s, r in feed.records.items())
    return summary
