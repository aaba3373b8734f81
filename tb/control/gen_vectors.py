#!/usr/bin/env python3
"""Register table, dump contents, mask steps and the expected dump segments for tb_control."""
import struct
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from ddor_model import dump, regmap  # noqa: E402
from ddor_model.fit import FitResult  # noqa: E402
from ddor_model.mask import MaskStore, word_of  # noqa: E402

KIND = {"rw": 1, "ro": 2, "wo": 3}

# periods of the dump cases: start second, latency and period as the testbench writes them
START_SECOND = 1001
LATENCY = 3000
PERIOD = 2
STATION = 0x4B31
# event pulses that the testbench drives before the first swap, in header order:
# lost 0, late 0, early 0, duplicate 0, lost 1, late 1, early 1, duplicate 1, bad FCS
COUNTS = (3, 1, 2, 4, 5, 6, 7, 8, 9)
# segment_late from a frame run by a late segment, adc_lost_0 reported in the first frame of the next period
FLAGS = dump.FLAG_PPS_OFF | dump.FLAG_SEGMENT_LATE | dump.FLAG_ADC_LOST_0
# the bad FCS event and pps_missing in the swap cycle count in the second period, whose dump also
# carries phy_setup_1 and both ADC losses but not the start of a late segment alone; the third period
# carries phy_setup_0 and segment_late
SECOND_COUNTS = (0, 0, 0, 0, 0, 0, 0, 0, 1)
SECOND_FLAGS = dump.FLAG_PPS_MISSING | dump.FLAG_PHY_SETUP_1 | dump.FLAG_ADC_LOST_0 | dump.FLAG_ADC_LOST_1
THIRD_FLAGS = dump.FLAG_PHY_SETUP_0 | dump.FLAG_SEGMENT_LATE
TOTALS = (((12345, 12000), (12345, 11999)), ((25000, 24999), (25000, 0)), ((25000, 1), (24998, 24997)))

# masks in testbench order; a partial mask writes the words of channels 0 to 7 only
MASKS = ("A", "B", "C", "D1", "D2", "E", "F", "G", "H")
PARTIAL = ("D2", "H")


def first_period_second():
    first = START_SECOND - 1 if LATENCY else START_SECOND
    return first - first % PERIOD


def write_hex(path, values, digits):
    path.write_text("".join(f"{v & ((1 << 4 * digits) - 1):0{digits}x}\n" for v in values))


def mask_bits(rng, name):
    bits = [int.from_bytes(rng.bytes(16), "little") for _ in range(16)]
    if name == "A":
        bits[3] = (1 << 128) - 1
        bits[12] = 0
    if name == "B":
        bits = [(1 << 128) - 1] * 16
    if name == "C":
        bits[0] = 1
        bits[15] = 1 << 127
    return tuple(bits)


def mask_steps(rng):
    """Mask commands of the testbench through the model, with the state after every step."""
    masks = {name: mask_bits(rng, name) for name in MASKS}
    generations = {name: int(g) for name, g in zip(MASKS, rng.integers(1, 1 << 16, len(MASKS)))}
    store = MaskStore()
    checks = []
    finished = []

    def check():
        checks.append((store.mask_active_register(), store.mask_pending_register(), store.active_bits))

    def load(name):
        channels = range(8) if name in PARTIAL else range(16)
        for channel in channels:
            for word in range(4):
                store.write(channel, word, word_of(masks[name], channel, word))

    def commit(name):
        load(name)
        store.commit(generations[name])
        check()

    def open_period():
        store.open_period()
        check()
        finished.append((store.finished_generation, store.finished_bits))

    check()
    commit("A")
    open_period()
    commit("B")
    open_period()
    commit("C")
    open_period()
    commit("D1")
    commit("D2")
    open_period()
    # a commit executed in the cycle before the deciding cycle, then one in the deciding cycle
    commit("E")
    open_period()
    load("F")
    open_period()
    store.commit(generations["F"])
    check()
    open_period()
    # a proc reset drops a pending commit, and a commit right after a reset is pending as usual
    commit("G")
    store.proc_reset()
    check()
    open_period()
    store.proc_reset()
    commit("H")
    open_period()
    assert store.mask_active_register() == generations["H"]
    return masks, generations, checks, finished


def make_dump(sequence, first_second, counts, flags, totals, accumulators, fit_words, mask):
    record = dump.Dump(STATION, sequence, first_second, PERIOD)
    record.flags = flags
    for band in range(2):
        c = counts[4 * band:4 * band + 4]
        record.bands[band] = dump.BandCounters(totals[band][0], totals[band][1], *c)
    record.bad_fcs = counts[8]
    record.accumulators = accumulators
    words = np.array(fit_words[:512], dtype=np.uint32).view(np.int32).astype(np.int64)
    record.local_record = words[:256].reshape(2, 8, 8, 2)
    record.remote_record = words[256:].reshape(2, 8, 8, 2)
    record.mask_generation, record.mask_bits = mask
    fit_bytes = b"".join(struct.pack("<I", w) for w in fit_words[512:600])
    data = bytearray(dump.encode(record))
    data[dump.MASK_OFFSET - dump.FIT_BYTES:dump.MASK_OFFSET] = fit_bytes
    decoded = dump.decode(bytes(data))
    decoded.fit.flags = fit_words[600] >> 6 & 0x1F
    decoded.fit.cal_second = fit_words[601] & 0x3FFFFFFF
    assert isinstance(decoded.fit, FitResult)
    assert decoded.mask_generation == mask[0] and decoded.mask_bits == mask[1]
    payload = dump.encode(decoded)
    assert len(payload) == 68_276
    assert payload[dump.MASK_OFFSET - dump.FIT_BYTES:dump.MASK_OFFSET] == fit_bytes
    segments = dump.segments(payload, sequence)
    assert len(segments) == 48 and len(segments[-1]) == 8 + 972
    return b"".join(segments)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(20261221)

    table = []
    for register in regmap.REGISTERS:
        for index in range(register.count):
            for word in range(register.words):
                address = register.word_address(index, word)
                table.append(address << 68 | KIND[register.access] << 64 | regmap.reset_word(address) << 32
                             | register.word_mask(word))
    write_hex(out / "reg_table.hex", table, 20)
    write_hex(out / "reg_count.hex", [len(table)], 8)

    # two banks: the first and third dumps read one, the second dump the other
    banks = rng.integers(-(1 << 39), 1 << 39, size=(2, 2, 8, 128, 4), dtype=np.int64)
    banks[..., 2:] = np.abs(banks[..., 2:])
    write_hex(out / "accumulators.hex", [int(v) for v in banks.reshape(-1)], 10)

    fit_words = [int(v) for v in rng.integers(0, 1 << 32, size=602, dtype=np.int64)]
    write_hex(out / "fit.hex", fit_words, 8)

    masks, generations, checks, finished = mask_steps(rng)
    write_hex(out / "masks.hex", [word_of(masks[name], i, w) for name in MASKS for i in range(16) for w in range(4)], 8)
    write_hex(out / "generations.hex", [generations[name] for name in MASKS], 8)
    write_hex(out / "mask_checks.hex", [v for active, pending, _ in checks for v in (active, pending)], 8)
    write_hex(out / "mask_active_bits.hex",
              [word_of(bits, i, w) for _, _, bits in checks for i in range(16) for w in range(4)], 8)

    # the first three openings after the first give the finished masks of the three dumps
    dump_masks = finished[1:4]
    write_hex(out / "dump_masks.hex", [word_of(bits, i, w) for _, bits in dump_masks for i in range(16)
                                       for w in range(4)], 8)
    first = first_period_second()
    streams = [
        make_dump(0, first, COUNTS, FLAGS, TOTALS[0], banks[0], fit_words, dump_masks[0]),
        make_dump(1, first + PERIOD, SECOND_COUNTS, SECOND_FLAGS, TOTALS[1], banks[1], fit_words, dump_masks[1]),
        make_dump(2, first + 2 * PERIOD, (0,) * 9, THIRD_FLAGS, TOTALS[2], banks[0], fit_words, dump_masks[2]),
    ]
    for index, stream in enumerate(streams):
        write_hex(out / f"dump_expected_{index}.hex", list(stream), 2)
    write_hex(out / "scenario.hex", [START_SECOND, LATENCY, PERIOD, STATION, *COUNTS, FLAGS,
                                     *(t for dump_totals in TOTALS for band in dump_totals for t in band),
                                     first + PERIOD - 1, len(streams[0]), len(checks)], 8)


if __name__ == "__main__":
    main()
