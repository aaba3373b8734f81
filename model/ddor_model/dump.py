import struct
from dataclasses import dataclass, field

import numpy as np

from .fit import CHANNELS, FitResult

IDENTIFIER = 0x524F4444
VERSION = 2
HEADER_BYTES = 80
ACCUMULATOR_BYTES = 2 * 8 * 128 * 4 * 8
RECORD_BYTES = 2 * 8 * 8 * 2 * 4
FIT_BYTES = 32 + CHANNELS * 20
MASK_OFFSET = HEADER_BYTES + ACCUMULATOR_BYTES + 2 * RECORD_BYTES + FIT_BYTES
MASK_BYTES = 4 + CHANNELS * 16
DUMP_BYTES = MASK_OFFSET + MASK_BYTES
SEGMENT_HEADER_BYTES = 8
SEGMENT_PAYLOAD = 1440
SEGMENT_DATA = SEGMENT_PAYLOAD - SEGMENT_HEADER_BYTES

FLAG_ADC_RESTART_0 = 1 << 0
FLAG_ADC_RESTART_1 = 1 << 1
FLAG_LINK_LOST = 1 << 2
FLAG_PPS_OFF = 1 << 3
FLAG_PPS_MISSING = 1 << 4
FLAG_SEGMENT_LATE = 1 << 5
FLAG_PHY_SETUP_0 = 1 << 11
FLAG_PHY_SETUP_1 = 1 << 12
FLAG_ADC_LOST_0 = 1 << 13
FLAG_ADC_LOST_1 = 1 << 14
# the five fit flags sit in bits 10:6
FIT_FLAG_SHIFT = 6
FIT_FLAG_BITS = 0x1F


@dataclass
class BandCounters:
    total: int = 0
    valid: int = 0
    lost: int = 0
    late: int = 0
    early: int = 0
    duplicate: int = 0


@dataclass
class Dump:
    station: int
    sequence: int
    start_second: int
    period: int
    flags: int = 0
    bands: list = field(default_factory=lambda: [BandCounters(), BandCounters()])
    bad_fcs: int = 0
    accumulators: np.ndarray = field(default_factory=lambda: np.zeros((2, 8, 128, 4), dtype=np.int64))
    local_record: np.ndarray = field(default_factory=lambda: np.zeros((2, 8, 8, 2), dtype=np.int64))
    remote_record: np.ndarray = field(default_factory=lambda: np.zeros((2, 8, 8, 2), dtype=np.int64))
    fit: FitResult = field(default_factory=FitResult)
    mask_generation: int = 0
    mask_bits: tuple = (0,) * CHANNELS

    @property
    def all_flags(self):
        return self.flags | (self.fit.flags << FIT_FLAG_SHIFT)


def _u32(value):
    return struct.pack("<I", value & 0xFFFFFFFF)


def encode(dump):
    out = bytearray()
    out += _u32(IDENTIFIER)
    out += _u32(VERSION | (dump.station & 0xFFFF) << 16)
    out += _u32(dump.sequence)
    out += _u32(dump.start_second & 0x3FFFFFFF)
    out += _u32(dump.period)
    out += _u32(dump.all_flags)
    out += _u32(dump.fit.cal_second & 0x3FFFFFFF)
    for band in dump.bands:
        out += _u32(band.total) + _u32(band.valid)
    for band in dump.bands:
        out += _u32(band.lost) + _u32(band.late) + _u32(band.early) + _u32(band.duplicate)
    out += _u32(dump.bad_fcs)
    assert len(out) == HEADER_BYTES

    out += np.asarray(dump.accumulators, dtype="<i8").tobytes()
    for record in (dump.local_record, dump.remote_record):
        out += np.asarray(record, dtype="<i4").tobytes()

    fit = dump.fit
    out += struct.pack("<qQ", fit.delay, fit.peak_power)
    out += struct.pack("<i", fit.peak_index) + _u32(fit.peak_phase) + _u32(fit.weight_sum) + _u32(fit.used)
    for i in range(CHANNELS):
        out += struct.pack("<iiiiI", fit.sums[i][0], fit.sums[i][1], fit.freqs[i], fit.phases[i], fit.weights[i])

    out += _u32(dump.mask_generation & 0xFFFF)
    for bits in dump.mask_bits:
        out += int(bits).to_bytes(16, "little")
    assert len(out) == DUMP_BYTES
    return bytes(out)


def decode(data):
    if len(data) != DUMP_BYTES:
        raise ValueError(f"dump is {len(data)} bytes, expected {DUMP_BYTES}")
    words = struct.unpack_from("<20I", data, 0)
    if words[0] != IDENTIFIER or words[1] & 0xFFFF != VERSION:
        raise ValueError("not a dump of this version")
    fit = FitResult()
    dump = Dump(station=words[1] >> 16, sequence=words[2], start_second=words[3], period=words[4])
    all_flags = words[5]
    dump.flags = all_flags & ~(FIT_FLAG_BITS << FIT_FLAG_SHIFT)
    fit.flags = (all_flags >> FIT_FLAG_SHIFT) & FIT_FLAG_BITS
    fit.cal_second = words[6]
    dump.bands = [BandCounters(words[7 + 2 * b], words[8 + 2 * b], *words[11 + 4 * b:15 + 4 * b]) for b in (0, 1)]
    dump.bad_fcs = words[19]
    offset = HEADER_BYTES
    dump.accumulators = np.frombuffer(data, dtype="<i8", count=2 * 8 * 128 * 4, offset=offset) \
        .reshape(2, 8, 128, 4).astype(np.int64)
    offset += ACCUMULATOR_BYTES
    records = []
    for _ in range(2):
        records.append(np.frombuffer(data, dtype="<i4", count=256, offset=offset).reshape(2, 8, 8, 2).astype(np.int64))
        offset += RECORD_BYTES
    dump.local_record, dump.remote_record = records
    fit.delay, fit.peak_power = struct.unpack_from("<qQ", data, offset)
    fit.peak_index, fit.peak_phase, fit.weight_sum, fit.used = struct.unpack_from("<iIII", data, offset + 16)
    offset += 32
    fit.sums, fit.freqs, fit.phases, fit.weights = [], [], [], []
    for i in range(CHANNELS):
        s_re, s_im, freq, phase, weight = struct.unpack_from("<iiiiI", data, offset + 20 * i)
        fit.sums.append((s_re, s_im))
        fit.freqs.append(freq)
        fit.phases.append(phase)
        fit.weights.append(weight)
    dump.fit = fit
    dump.mask_generation = struct.unpack_from("<I", data, MASK_OFFSET)[0] & 0xFFFF
    dump.mask_bits = tuple(int.from_bytes(data[MASK_OFFSET + 4 + 16 * i:MASK_OFFSET + 20 + 16 * i], "little")
                           for i in range(CHANNELS))
    return dump


def segments(data, sequence):
    """UDP payloads of one dump, each a segment header and up to 1,432 bytes."""
    count = -(-len(data) // SEGMENT_DATA)
    return [struct.pack("<IHH", sequence & 0xFFFFFFFF, index, count)
            + data[index * SEGMENT_DATA:(index + 1) * SEGMENT_DATA] for index in range(count)]


def reassemble(payloads):
    """Dump bytes from its segments in any order; raises on a gap or a mix of dumps."""
    parts = {}
    key = None
    for payload in payloads:
        sequence, index, count = struct.unpack_from("<IHH", payload, 0)
        if key is None:
            key = (sequence, count)
        elif key != (sequence, count):
            raise ValueError("segments of different dumps")
        parts[index] = payload[SEGMENT_HEADER_BYTES:]
    if key is None or sorted(parts) != list(range(key[1])):
        raise ValueError("dump incomplete")
    return b"".join(parts[i] for i in range(key[1]))
