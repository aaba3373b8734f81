#!/usr/bin/env python3
import argparse
import math
import os
import re
import struct
from dataclasses import replace

import numpy as np

from ddor_model import fit, regmap
from ddor_model.dump import FIT_FLAG_SHIFT
from ddor_model.pfb import POINTS, signed_bin

# script commands, one value a line
END, LOCAL, REMOTE, CONFIG, FIT, WAIT, RESET, INPUTS = range(8)

WORD_MASK = (1 << 64) - 1
CHANNELS = fit.CHANNELS
KK = signed_bin(np.arange(POINTS))
TONES = tuple((5 * i) % 8 for i in range(CHANNELS))


def check_tables(rtl):
    """The arctangent table typed into the RTL and the generated weights must follow the model."""
    cordic = open(os.path.join(rtl, "fit", "fit_cordic.sv")).read()
    table = dict((int(step), int(value)) for step, value in re.findall(r"5'd(\d+):\s+arctan = 32'd(\d+);", cordic))
    if [table.get(i) for i in range(fit.CORDIC_STEPS)] != list(fit.ATAN):
        raise SystemExit("fit_cordic.sv arctangent table differs from the model")
    package = open(os.path.join(rtl, "ddor_tables_pkg.sv")).read()
    body = re.search(r"function automatic logic \[7:0\] FIT_WEIGHT\(.*?endfunction", package, re.S)
    weights = dict((int(m), int(w)) for m, w in re.findall(r"7'd(\d+): return 8'd(\d+);", body[0] if body else ""))
    for k in range(POINTS):
        if weights.get(abs(int(KK[k]))) != fit.WEIGHTS[k]:
            raise SystemExit("FIT_WEIGHT of bin %d differs from the model" % k)


# Clock edges that each testbench task takes, and the edges after its start at which the fit
# unit sees a record begin to be written and held whole. The model's pair decisions keep
# PAIR_MARGIN edges clear of these counts.
RESET_EDGES = 4
SETTING_EDGES = 2
LOCAL_EDGES, LOCAL_WRITTEN, LOCAL_HELD = 267, 3, 142
REMOTE_EDGES, REMOTE_WRITTEN, REMOTE_HELD = 258, 2, 259
TAP_EDGES = 8194
PAIR_MARGIN = 16
# a fit and its read-out take fewer edges than this
FIT_EDGES = 10_000_000


class Script:
    def __init__(self):
        self.lines = []
        self.local = []
        self.remote = []
        self.clock = 0
        self.fits = 0
        self.names = []

    def put(self, *values):
        self.lines += ["%016x" % (int(v) & WORD_MASK) for v in values]

    def reset(self):
        self.put(RESET)
        self.local = []
        self.remote = []
        self.clock += RESET_EDGES

    def wait(self, cycles):
        self.put(WAIT, cycles)
        self.clock += cycles

    def local_record(self, second, bins, invalid=(False, False)):
        self.put(LOCAL, second, int(invalid[0]), int(invalid[1]))
        self.put(*np.asarray(bins, dtype=np.int64).reshape(-1))
        self.local.append((self.clock + LOCAL_HELD, second, np.asarray(bins), invalid[0] or invalid[1],
                           self.clock + LOCAL_WRITTEN))
        self.clock += LOCAL_EDGES

    def remote_record(self, second, bins, invalid=False):
        entry = second % 2
        self.put(REMOTE, entry, second, int(not invalid))
        self.put(*np.asarray(bins, dtype=np.int64).reshape(-1))
        self.remote.append((self.clock + REMOTE_HELD, second, np.asarray(bins), invalid,
                            self.clock + REMOTE_WRITTEN))
        self.clock += REMOTE_EDGES

    def inputs(self, config, shift_sum):
        """Only the static inputs, so the settings memories keep what they hold."""
        self.put(INPUTS, sum(1 << i for i in range(CHANNELS) if config.enable[i]))
        self.put(config.grid_step, config.grid_half, shift_sum[0], shift_sum[1])
        self.current = (config, shift_sum)

    def config(self, config, shift_sum):
        self.clock += 9 * CHANNELS * SETTING_EDGES
        self.put(CONFIG, sum(1 << i for i in range(CHANNELS) if config.enable[i]))
        for i in range(CHANNELS):
            comb = (16 if config.comb_enable[i] else 0) | config.comb_offset[i]
            self.put(config.freq[i], config.first[i], config.last[i], comb, config.tone[i])
            self.put(*[(config.mask[i] >> (32 * j)) & 0xFFFFFFFF for j in range(4)])
        self.put(config.grid_step, config.grid_half, shift_sum[0], shift_sum[1])
        self.current = (config, shift_sum)

    def fit(self, name, banks, last_second, gap=0, expect=None, ignore=0, excluded=(0,) * CHANNELS):
        """excluded: the period's interference mask, 128 bits a channel, on fit_tap_excluded."""
        config, shift_sum = self.current
        calibration = fit.select_calibration(self.local, self.remote, last_second, take=self.clock + TAP_EDGES,
                                             margin=PAIR_MARGIN, take_span=0)
        shifts = [(shift_sum[0], 0), (shift_sum[1], 0)]
        # an excluded bin leaves the sums as a fit_mask bit does
        masked = replace(config, mask=tuple(m | x for m, x in zip(config.mask, excluded)))
        result = fit.fit(banks, shifts, masked, calibration, last_second)
        self.put(FIT, last_second, gap)
        self.put(*[(excluded[i] >> (32 * j)) & 0xFFFFFFFF for i in range(CHANNELS) for j in range(4)])
        words = np.stack([banks[0], banks[1]]).reshape(-1)
        self.put(*[int(w) & ((1 << 40) - 1) for w in words])
        self.clock += FIT_EDGES
        self.put(*expected_words(result, calibration))
        self.fits += 1
        self.names.append(name)
        if os.environ.get("FIT_VERBOSE"):
            print("%-14s g* %5d  used %04x  flags %02x  delay %d" % (name, result.peak_index, result.used,
                                                                   result.flags, result.delay))
        if expect is not None and result.flags & ~ignore != expect:
            raise SystemExit("case %s: model flags %#x, expected %#x" % (name, result.flags, expect))
        return result


def expected_words(result, calibration):
    words = []
    for record in ("local", "remote"):
        if calibration is None:
            words += [0] * 256
        else:
            words += [int(v) & 0xFFFFFFFF for v in np.asarray(getattr(calibration, record)).reshape(-1)]
    block = struct.pack("<qQ", result.delay, result.peak_power)
    block += struct.pack("<iIII", result.peak_index, result.peak_phase, result.weight_sum, result.used)
    for i in range(CHANNELS):
        block += struct.pack("<iiiiI", result.sums[i][0], result.sums[i][1], result.freqs[i],
                             result.phases[i], result.weights[i])
    words += list(struct.unpack("<88I", block))
    words.append(result.flags << FIT_FLAG_SHIFT)
    words.append(result.cal_second & 0x3FFFFFFF)
    return words


def record(rng, tone_phase, amplitude=2e7, noise=2e5):
    """Fold bins (2, 8, 8, 2) whose tone of each channel has the given phase in turns."""
    bins = np.zeros((2, 8, 8, 2), dtype=np.int64)
    n = np.arange(8)
    for b in range(2):
        for c in range(8):
            i = 8 * b + c
            tone = amplitude * np.exp(2j * np.pi * (tone_phase[i] + TONES[i] * n / 8))
            value = tone + 0.3 * amplitude * np.exp(2j * np.pi * (0.37 * i + 3 * n / 8)) \
                + noise * (rng.standard_normal(8) + 1j * rng.standard_normal(8))
            bins[b, c, :, 0] = np.round(value.real)
            bins[b, c, :, 1] = np.round(value.imag)
    return bins


def banks_for(rng, freq, delay, cal, amplitude, noise, scale=(1, 1)):
    """Cross spectra of both bands whose phase follows delay (samples) and cal (turns)."""
    banks = []
    for b in range(2):
        bank = np.zeros((8, POINTS, 4), dtype=np.int64)
        for c in range(8):
            i = 8 * b + c
            turns = -(freq[i] / 256.0 + KK) * delay / 128.0 + cal[i] + 0.11
            value = amplitude[i] * np.exp(2j * np.pi * turns) \
                + noise * (rng.standard_normal(POINTS) + 1j * rng.standard_normal(POINTS))
            value *= scale[b]
            bank[c, :, 0] = np.round(value.real)
            bank[c, :, 1] = np.round(value.imag)
            power = np.minimum(np.abs(value) ** 2 / 1e3, 1e11)
            bank[c, :, 2] = np.round(power + 4e9)
            bank[c, :, 3] = np.round(power + 5e9)
        banks.append(np.clip(bank, -(1 << 39), (1 << 39) - 1))
    return banks


def power_up_config(**inputs):
    """Settings memories as the register map's reset values leave them."""
    def reset(name):
        return regmap.BY_NAME[name].reset

    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value

    comb = reset("fit_comb")
    values = dict(freq=(signed(reset("fit_freq"), 24),) * CHANNELS,
                  first=(signed(reset("fit_first"), 7),) * CHANNELS,
                  last=(signed(reset("fit_last"), 7),) * CHANNELS,
                  comb_enable=(bool(comb >> 4),) * CHANNELS, comb_offset=(comb & 15,) * CHANNELS,
                  mask=(reset("fit_mask"),) * CHANNELS, tone=(reset("fit_tone"),) * CHANNELS)
    values.update(inputs)
    return fit.FitConfig(**values)


def default_mask(i):
    """A few masked bins in most bytes, placed so that no byte reads the same in reverse bit order."""
    return sum(1 << k for k in range(POINTS) if (5 * k + 3 * i) % 11 == 0)


def base_config(**changes):
    freq = tuple(int(256 * (300 * i + 37 * (i % 3))) for i in range(CHANNELS))
    values = dict(enable=(True,) * CHANNELS, freq=freq, first=(-64,) * CHANNELS, last=(63,) * CHANNELS,
                  comb_enable=(True,) * CHANNELS, comb_offset=tuple((3 * i) % 16 for i in range(CHANNELS)),
                  mask=tuple(default_mask(i) for i in range(CHANNELS)), tone=TONES,
                  grid_step=1 << 22, grid_half=24)
    values.update(changes)
    return fit.FitConfig(**values)


def build(small):
    rng = np.random.default_rng(13)
    script = Script()
    script.reset()
    config = base_config()
    freq = config.freq
    cal = rng.uniform(0, 1, CHANNELS)
    remote_phase = rng.uniform(0, 1, CHANNELS)
    amplitude = np.full(CHANNELS, 3e6)

    # quasar: every channel, whole band less the comb bins, pair of the last second
    for s in (100, 101, 102):
        script.local_record(s, record(rng, (remote_phase + cal) % 1))
    script.remote_record(101, record(rng, remote_phase))
    script.remote_record(102, record(rng, remote_phase))

    # settings memories at power-up, every channel at the same frequency, so den is 0
    script.inputs(power_up_config(enable=config.enable, grid_step=1 << 22, grid_half=24), (6, 6))
    script.fit("power_up", banks_for(rng, freq, 0.0, cal, amplitude, 4e6), 102, expect=fit.FLAG_FIT_INVALID)

    script.config(config, (6, 6))
    delay = 9.5 * (1 << 22) / 2 ** 32
    script.fit("quasar", banks_for(rng, freq, delay, cal, amplitude, 4e6), 102, expect=0)

    # the tap with gaps, a mask and unequal band shifts
    mask = tuple((0xF0F0 << (i * 5)) & ((1 << 128) - 1) for i in range(CHANNELS))
    script.config(base_config(mask=mask), (4, 9))
    script.fit("masked", banks_for(rng, freq, -5.2 * (1 << 22) / 2 ** 32, cal, amplitude, 3e6, scale=(1, 32)),
               102, gap=3, expect=0)

    # DOR tones: a few channels, narrow bin ranges
    enable = tuple(i in (1, 4, 6, 9, 15) for i in range(CHANNELS))
    first = tuple(-3 + (i % 3) for i in range(CHANNELS))
    last = tuple(f + (i % 2) for i, f in enumerate(first))
    tone_config = base_config(enable=enable, first=first, last=last, comb_enable=(False,) * CHANNELS,
                              grid_step=3 << 21, grid_half=40)
    script.config(tone_config, (3, 5))
    script.fit("dor_tone", banks_for(rng, freq, 21 * (3 << 21) / 2 ** 32, cal, np.full(CHANNELS, 4e8), 5e6),
               102, expect=0)

    # the record of the last second is missing, so the older pair is taken
    script.local_record(103, record(rng, (remote_phase + cal) % 1))
    script.local_record(104, record(rng, (remote_phase + cal) % 1), invalid=(False, True))
    script.remote_record(103, record(rng, remote_phase))
    script.config(config, (6, 6))
    script.fit("stale", banks_for(rng, freq, 3e-3, cal, amplitude, 4e6), 104, expect=fit.FLAG_CAL_STALE)

    # the pair of a later second than the period is not taken
    remote_104 = record(rng, remote_phase)
    script.remote_record(104, remote_104)
    script.fit("later_pair", banks_for(rng, freq, 3e-3, cal, amplitude, 4e6), 103, expect=fit.FLAG_CAL_NONE)
    script.fit("invalid_pair", banks_for(rng, freq, 3e-3, cal, amplitude, 4e6), 104, expect=fit.FLAG_CAL_INVALID)

    # the stored pair outlives its local record in the store of four seconds
    for s in (105, 106, 107, 108):
        script.local_record(s, record(rng, (remote_phase + cal) % 1))
    script.remote_record(104, remote_104)
    script.fit("evicted_local", banks_for(rng, freq, 3e-3, cal, amplitude, 4e6), 108,
               expect=fit.FLAG_CAL_STALE | fit.FLAG_CAL_INVALID)

    # peak on the last grid point
    script.fit("grid_edge", banks_for(rng, freq, 26 * (1 << 22) / 2 ** 32, cal, amplitude, 1e6), 104,
               expect=fit.FLAG_GRID_EDGE | fit.FLAG_CAL_INVALID)

    # one channel: den is zero
    script.config(base_config(enable=tuple(i == 5 for i in range(CHANNELS))), (6, 6))
    script.fit("one_channel", banks_for(rng, freq, 3e-3, cal, amplitude, 4e6), 104,
               expect=fit.FLAG_FIT_INVALID | fit.FLAG_CAL_INVALID, ignore=fit.FLAG_GRID_EDGE)

    # no channel, all-zero sums
    script.config(base_config(enable=(False,) * CHANNELS), (6, 6))
    script.fit("no_channel", banks_for(rng, freq, 3e-3, cal, amplitude, 4e6), 104,
               expect=fit.FLAG_FIT_INVALID | fit.FLAG_CAL_INVALID)
    script.config(config, (6, 6))
    zero = [np.zeros((8, POINTS, 4), dtype=np.int64)] * 2
    script.fit("zero_sums", zero, 104, expect=fit.FLAG_FIT_INVALID | fit.FLAG_CAL_INVALID)

    # full-scale words and the widest band shift difference
    script.config(base_config(enable=tuple(i in (0, 2, 11) for i in range(CHANNELS)), grid_half=3), (0, 30))
    full = banks_for(rng, freq, 1e-3, cal, np.full(CHANNELS, 4e11), 1e9, scale=(1, 2.0 ** -30))
    script.fit("full_scale", full, 104, expect=fit.FLAG_CAL_INVALID)
    script.fit("one_band_dominant", banks_for(rng, freq, 1e-3, cal, np.full(CHANNELS, 4e11), 1e9), 104,
               expect=fit.FLAG_FIT_INVALID | fit.FLAG_CAL_INVALID)

    # proc reset clears every record; the first local record arrives right after it
    script.reset()
    script.local_record(200, record(rng, (remote_phase + cal) % 1))
    script.remote_record(200, record(rng, remote_phase))
    script.config(config, (6, 6))
    script.fit("after_reset", banks_for(rng, freq, -2e-3, cal, amplitude, 4e6), 200, expect=0)
    script.reset()
    script.fit("reset_no_pair", banks_for(rng, freq, -2e-3, cal, amplitude, 4e6), 200, expect=fit.FLAG_CAL_NONE)

    # a remote record older than the four latest local records finds no partner, the next one does
    for s in range(210, 215):
        script.local_record(s, record(rng, (remote_phase + cal) % 1))
    script.remote_record(210, record(rng, remote_phase))
    script.fit("older_than_four", banks_for(rng, freq, -2e-3, cal, amplitude, 4e6), 214,
               expect=fit.FLAG_CAL_NONE)
    script.remote_record(211, record(rng, remote_phase))
    script.fit("oldest_of_four", banks_for(rng, freq, -2e-3, cal, amplitude, 4e6), 214,
               expect=fit.FLAG_CAL_STALE)

    # the period's interference mask on the tap: a few bins of every channel, and channel 3 whole
    excluded = tuple((1 << POINTS) - 1 if i == 3 else sum(1 << ((7 * i + 11 * j) % POINTS) for j in range(9))
                     for i in range(CHANNELS))
    result = script.fit("interference", banks_for(rng, freq, -2e-3, cal, amplitude, 4e6), 214, gap=2,
                        expect=fit.FLAG_CAL_STALE, excluded=excluded)
    if result.used != 0xFFF7:
        raise SystemExit("case interference: channels %04x take part" % result.used)
    script.fit("all_excluded", banks_for(rng, freq, -2e-3, cal, amplitude, 4e6), 214,
               expect=fit.FLAG_CAL_STALE | fit.FLAG_FIT_INVALID, excluded=((1 << POINTS) - 1,) * CHANNELS)

    # Remote 220 is rewritten by 222 a hundred edges into its copy, so the pair of 220 is discarded
    # and the stored pair of 219 stays. Remote 221 has replaced 219 first, so 219 cannot be copied again.
    script.reset()
    for s in (219, 220):
        script.local_record(s, record(rng, (remote_phase + cal) % 1))
    script.remote_record(219, record(rng, remote_phase))
    script.wait(1000)
    script.remote_record(221, record(rng, remote_phase))
    script.wait(1000)
    script.remote_record(220, record(rng, remote_phase))
    script.wait(100)
    script.remote_record(222, record(rng, remote_phase))
    script.config(config, (6, 6))
    result = script.fit("replaced_in_copy", banks_for(rng, freq, -2e-3, cal, amplitude, 4e6), 222,
                        expect=fit.FLAG_CAL_STALE)
    if result.cal_second != 219:
        raise SystemExit("case replaced_in_copy: pair of %d" % result.cal_second)

    # rewritten 700 edges after it is held, the remote record of 224 has been copied whole
    script.local_record(224, record(rng, (remote_phase + cal) % 1))
    script.remote_record(224, record(rng, remote_phase))
    script.wait(700)
    script.remote_record(226, record(rng, remote_phase))
    result = script.fit("replaced_after_copy", banks_for(rng, freq, -2e-3, cal, amplitude, 4e6), 226,
                        expect=fit.FLAG_CAL_STALE)
    if result.cal_second != 224:
        raise SystemExit("case replaced_after_copy: pair of %d" % result.cal_second)

    # The entry of 228 is written again with the same second during its copy, which is discarded,
    # and the rewritten record is copied after it. The testbench writes a record at the rate the
    # copy reads it, so this copy could not be torn, and the case passes without the break check.
    script.local_record(228, record(rng, (remote_phase + cal) % 1))
    script.remote_record(228, record(rng, remote_phase))
    script.wait(50)
    script.remote_record(228, record(rng, remote_phase))
    result = script.fit("rewritten_in_copy", banks_for(rng, freq, -2e-3, cal, amplitude, 4e6), 228, expect=0)
    if result.cal_second != 228:
        raise SystemExit("case rewritten_in_copy: pair of %d" % result.cal_second)

    # largest words of either sign on every bin, so V comes within a factor of 1.6 of 2^54
    script.config(base_config(enable=tuple(i in (0, 5, 9, 14) for i in range(CHANNELS)), mask=(0,) * CHANNELS,
                              comb_enable=(False,) * CHANNELS, grid_half=3), (0, 30))
    largest = []
    for b in range(2):
        bank = np.zeros((8, POINTS, 4), dtype=np.int64)
        for c in range(8):
            bank[c, :, 0] = -(1 << 39) if c % 2 == b else (1 << 39) - 1
            bank[c, :, 1] = (1 << 39) - 1 if c < 4 else -(1 << 39)
            bank[c, :, 2:] = (1 << 39) - 1
        largest.append(bank)
    result = script.fit("largest_sums", largest, 226, expect=None)
    bound = max(abs(v) for v in fit.channel_sums(largest, script.current[0])[0][:2])
    if not (1 << 53) < bound < (1 << 54):
        raise SystemExit("case largest_sums: V reaches %d" % bound)

    if not small:
        # the largest grid
        script.local_record(300, record(rng, (remote_phase + cal) % 1))
        script.remote_record(300, record(rng, remote_phase))
        script.config(base_config(grid_step=1 << 20, grid_half=1023), (6, 6))
        script.fit("largest_grid", banks_for(rng, freq, 300 * (1 << 20) / 2 ** 32, cal, amplitude, 4e6), 300,
                   expect=0)

    script.put(END)
    return script


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--small", action="store_true", help="leave out the largest grid")
    args = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    check_tables(os.path.join(here, "..", "..", "rtl"))
    script = build(args.small)
    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, "script.hex"), "w") as out:
        out.write("\n".join(script.lines) + "\n")
    with open(os.path.join(args.folder, "cases.txt"), "w") as out:
        out.write("\n".join(script.names) + "\n")
    print("%d fits, %d script words" % (script.fits, len(script.lines)))


if __name__ == "__main__":
    main()
