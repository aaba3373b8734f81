import functools
import math
from dataclasses import dataclass, field

import numpy as np

from .pcal import LOCAL_SLOTS, REMOTE_ENTRIES, held_records
from .pfb import POINTS, signed_bin
from .tables import droop_taps, wrap

CHANNELS = 16
CORDIC_STEPS = 24
CORDIC_INPUT_BITS = 28
HALF_TURN = 1 << 31
TURN = 1 << 32
FREQ_FRACTION_BITS = 8
PHASE_SHIFT = 15
POWER_SHIFT = 10
WEIGHT_BITS = 16

ATAN = tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * TURN) for i in range(CORDIC_STEPS))
DFT_COS = (32768, 23170, 0, -23170, -32768, -23170, 0, 23170)
DFT_SIN = tuple(DFT_COS[(i - 2) % 8] for i in range(8))


def _cic_power(freq_hz, order=5):
    x = math.pi * freq_hz / 80e6
    if abs(math.sin(x)) < 1e-15:
        return 10.0 ** (2 * order)
    return (math.sin(10 * x) / math.sin(x)) ** (2 * order)


def alias_fraction(kk, order=5):
    """Share of the CIC output power at signed bin kk that comes from the channel itself."""
    nu = kk * 62.5e3
    total = sum(_cic_power(nu + 8e6 * m, order) for m in range(10))
    return _cic_power(nu, order) / total


# small-signal efficiency of the 2-bit quantizer, as the weight table is defined with it
QUANTIZER_EFFICIENCY = 0.88115
WEIGHT_MAX = 255


def expected_power(order=5):
    """Power of each natural bin after the droop compensator and the 2-bit quantizer, mean 1.

    The channel's own and aliased noise pass the droop response, and the quantizer keeps the
    efficiency's share of that profile and adds the rest as white noise.
    """
    kk = signed_bin(np.arange(POINTS))
    response = np.exp(-2j * np.pi * np.outer(kk / POINTS, np.arange(7))) @ (np.array(droop_taps(order)) / 4096)
    zones = np.array([sum(_cic_power(int(k) * 62.5e3 + 8e6 * m, order) for m in range(10)) for k in kk])
    profile = np.abs(response) ** 2 * zones / _cic_power(0.0, order)
    return QUANTIZER_EFFICIENCY * profile / profile.mean() + 1 - QUANTIZER_EFFICIENCY


def exact_bin_weights(order=5):
    """Alias share over the expected bin power, before scaling and rounding."""
    share = np.array([alias_fraction(int(kk), order) for kk in signed_bin(np.arange(POINTS))])
    return share / expected_power(order)


@functools.lru_cache(maxsize=None)
def bin_weights(order=5):
    """Bin weights in natural bin order, the largest scaled to 255."""
    values = exact_bin_weights(order)
    return tuple(int(math.floor(WEIGHT_MAX * v / values.max() + 0.5)) for v in values)


WEIGHTS = bin_weights(5)

# the names of the former statistics option, until the statistics call bin_weights
power_weights = bin_weights
exact_power_weights = exact_bin_weights


def bit_length(value):
    return int(value).bit_length()


def div(a, b):
    """a / b rounded to nearest, halves toward +infinity (b > 0)."""
    return (2 * a + b) // (2 * b)


def cordic_vector(x, y):
    """Phase of (x, y) in 2^-32 turn and the magnitude times the CORDIC gain."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, HALF_TURN
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return z % TURN, x


def cordic_rotate(x, y, phase):
    """(x, y) turned by +phase (2^-32 turn), times the CORDIC gain."""
    phase %= TURN
    if (1 << 30) <= phase < 3 << 30:
        x, y, phase = -x, -y, (phase - HALF_TURN) % TURN
    z = wrap(phase, 32)
    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return x, y


def normalize_shift(values, bits=CORDIC_INPUT_BITS):
    peak = max((abs(v) for v in values), default=0)
    return max(0, bit_length(peak) - bits)


def tone(bins, index):
    """Tone index of the 8 fold bins ((8, 2) ints) by the 8-point DFT."""
    re = im = 0
    for n in range(8):
        e = (index * n) % 8
        b_re, b_im = int(bins[n][0]), int(bins[n][1])
        re += b_re * DFT_COS[e] + b_im * DFT_SIN[e]
        im += b_im * DFT_COS[e] - b_re * DFT_SIN[e]
    return re, im


def tone_phase(bins, index):
    re, im = tone(bins, index)
    shift = normalize_shift((re, im))
    return cordic_vector(re >> shift, im >> shift)[0]


@dataclass
class FitConfig:
    """Host registers of the fit, one entry per channel 8 b + c."""
    enable: tuple = (False,) * CHANNELS
    freq: tuple = (0,) * CHANNELS
    first: tuple = (-64,) * CHANNELS
    last: tuple = (63,) * CHANNELS
    comb_enable: tuple = (False,) * CHANNELS
    comb_offset: tuple = (0,) * CHANNELS
    mask: tuple = (0,) * CHANNELS
    tone: tuple = (0,) * CHANNELS
    grid_step: int = 0
    grid_half: int = 0

    def used_bins(self, i):
        kk = signed_bin(np.arange(POINTS))
        k = np.arange(POINTS)
        used = (kk >= self.first[i]) & (kk <= self.last[i])
        used &= np.array([(self.mask[i] >> int(n)) & 1 == 0 for n in k])
        if self.comb_enable[i]:
            used &= (k & 15) != self.comb_offset[i]
        return used


@dataclass
class Calibration:
    second: int
    local: np.ndarray
    remote: np.ndarray
    local_invalid: bool = False
    remote_invalid: bool = False


# A pair copy runs from the cycle that finds its entry to the cycle that checks it, both included.
PAIR_COPY_CYCLES = 514
# Record cycles of the system model are those of the frame commits, and the receive path stores a
# record up to 700 cycles later, so a decision this close to a copy's edges is timing-dependent.
PAIR_MARGIN = 1_000
# cycles from the swap cycle, where the model takes the pair, to fit_start, where the RTL does
TAKE_SPAN = 9_000


def _timing_dependent(message):
    from .unit import TimingDependent
    raise TimingDependent(message)


def select_calibration(local_arrivals, remote_arrivals, last_second, take=math.inf, margin=PAIR_MARGIN,
                       take_span=TAKE_SPAN):
    """The pair that the fit takes at cycle take, or None.

    Both argument lists hold records as held_records takes them, with bins (2, 8, 8, 2). The local
    store keeps the four latest seconds and the receive store one record per parity of the second.
    While both hold a record of a second later than the stored pair, one copy at a time starts,
    and it becomes the stored pair only if both records stay held for all PAIR_COPY_CYCLES of it.
    The fit takes the stored pair if it is not after last_second. Raises TimingDependent when a
    decision lies within margin cycles of a cycle that the specification leaves free, or a copy
    ends between take and take + take_span.
    """
    windows = []
    for local in held_records(local_arrivals, LOCAL_SLOTS):
        for remote in held_records(remote_arrivals, REMOTE_ENTRIES):
            begin, end = max(local.begin, remote.begin), min(local.end, remote.end)
            if local.second == remote.second and begin < end:
                windows.append((begin, end, local, remote))

    kept = []
    free = -math.inf
    while True:
        floor = kept[-1][1].second if kept else -math.inf
        starts = sorted((max(begin, free), begin, end, local, remote) for begin, end, local, remote in windows
                        if local.second > floor and max(begin, free) < end)
        if not starts or starts[0][0] >= take + take_span + margin:
            break
        start, _, end, local, remote = starts[0]
        if len(starts) > 1 and starts[1][0] - start < margin:
            _timing_dependent(f"pairs of seconds {local.second} and {starts[1][3].second} are found together")
        if start > free and start - free < margin:
            _timing_dependent(f"the pair of second {local.second} is found as the previous copy ends")
        finish = start + PAIR_COPY_CYCLES
        if abs(end - finish) < margin:
            _timing_dependent(f"a record of the pair of second {local.second} is replaced as its copy ends")
        if end >= finish and take - margin < finish < take + take_span + margin:
            _timing_dependent(f"the pair of second {local.second} is stored as the fit takes its pair")
        free = finish
        if end >= finish:
            kept.append((finish, local, remote))

    stored = [(local, remote) for finish, local, remote in kept if finish <= take]
    stored = stored[-1] if stored else None
    if stored is None or stored[0].second > last_second:
        return None
    local, remote = stored
    return Calibration(local.second, local.bins, remote.bins, local.invalid, remote.invalid)


FLAG_CAL_STALE = 1
FLAG_CAL_NONE = 2
FLAG_CAL_INVALID = 4
FLAG_FIT_INVALID = 8
FLAG_GRID_EDGE = 16


@dataclass
class FitResult:
    delay: int = 0
    peak_index: int = 0
    peak_power: int = 0
    peak_phase: int = 0
    weight_sum: int = 0
    used: int = 0
    flags: int = 0
    cal_second: int = 0
    sums: list = field(default_factory=lambda: [(0, 0)] * CHANNELS)
    freqs: list = field(default_factory=lambda: [0] * CHANNELS)
    phases: list = field(default_factory=lambda: [0] * CHANNELS)
    weights: list = field(default_factory=lambda: [0] * CHANNELS)

    def delay_seconds(self, sample_rate=8e6):
        return self.delay / TURN / sample_rate


def channel_sums(banks, config, interference=None, bin_table=WEIGHTS):
    """Weighted sums V, centroid numerator m, weight sum w and square sum n per channel.

    interference is the period's interference mask, 16 ints with bit k of channel i excluding natural
    bin k (None is clear).
    """
    sums = []
    for i in range(CHANNELS):
        band, c = divmod(i, 8)
        used = config.used_bins(i) if config.enable[i] else np.zeros(POINTS, dtype=bool)
        if interference is not None and interference[i]:
            used = used & ~np.array([(int(interference[i]) >> k) & 1 for k in range(POINTS)], dtype=bool)
        weights = np.where(used, np.array(bin_table, dtype=np.int64), 0)
        cross = np.asarray(banks[band])[c]
        v_re = int((weights * cross[:, 0]).sum())
        v_im = int((weights * cross[:, 1]).sum())
        kk = signed_bin(np.arange(POINTS))
        sums.append((v_re, v_im, int((weights * kk).sum()), int(weights.sum()), int((weights * weights).sum())))
    return sums


def fit(banks, shifts, config, calibration, last_second, interference=None, bin_table=WEIGHTS):
    """Group-delay fit of one dump.

    banks: per band the (8, 128, 4) accumulator words. shifts: per band the
    (local, remote) requantization shifts. calibration: a Calibration or None.
    interference: the period's interference mask, 16 ints, or None when clear.
    bin_table: the bin weights, other than WEIGHTS only for a CIC order that the RTL does not have.
    """
    result = FitResult()
    if calibration is None:
        result.flags |= FLAG_CAL_NONE
    else:
        result.cal_second = calibration.second
        if calibration.second != last_second:
            result.flags |= FLAG_CAL_STALE
        if calibration.local_invalid or calibration.remote_invalid:
            result.flags |= FLAG_CAL_INVALID

    # channel sums at a common scale
    sums = channel_sums(banks, config, interference, bin_table)
    active = [i for i in range(CHANNELS) if config.enable[i] and sums[i][3] > 0]
    if not active:
        result.flags |= FLAG_FIT_INVALID
        return result
    exponent = [shifts[b][0] + shifts[b][1] for b in (0, 1)]
    low = min(exponent[i // 8] for i in active)
    scaled = {i: (sums[i][0] << (exponent[i // 8] - low), sums[i][1] << (exponent[i // 8] - low)) for i in active}
    shift = normalize_shift([v for i in active for v in scaled[i]])
    if max(abs(v) for i in active for v in scaled[i]) == 0:
        result.flags |= FLAG_FIT_INVALID
        return result

    # calibration, centroid frequencies
    calibrated = {}
    freq = {}
    for i in active:
        band, c = divmod(i, 8)
        cal = 0
        if calibration is not None:
            cal = (tone_phase(calibration.local[band][c], config.tone[i])
                   - tone_phase(calibration.remote[band][c], config.tone[i])) % TURN
        x, y = cordic_rotate(scaled[i][0] >> shift, scaled[i][1] >> shift, -cal)
        calibrated[i] = (x >> 1, y >> 1)
        freq[i] = config.freq[i] + div(sums[i][2] << FREQ_FRACTION_BITS, sums[i][3])

    # delay grid
    best = None
    for g in range(-config.grid_half, config.grid_half + 1):
        tau = g * config.grid_step
        s_re = s_im = 0
        for i in active:
            x, y = cordic_rotate(calibrated[i][0], calibrated[i][1], (freq[i] * tau) >> PHASE_SHIFT)
            s_re += x
            s_im += y
        power = (s_re >> POWER_SHIFT) ** 2 + (s_im >> POWER_SHIFT) ** 2
        if best is None or power > best[1]:
            best = (g, power, s_re, s_im)
    g_peak, power, s_re, s_im = best
    tau_peak = g_peak * config.grid_step
    peak_phase = cordic_vector(s_re >> 4, s_im >> 4)[0]
    if config.grid_half > 0 and abs(g_peak) == config.grid_half:
        result.flags |= FLAG_GRID_EDGE

    # residual phases against the peak, and weights
    phase = {}
    strength = {}
    for i in active:
        x, y = cordic_rotate(calibrated[i][0], calibrated[i][1], ((freq[i] * tau_peak) >> PHASE_SHIFT) - peak_phase)
        z, magnitude = cordic_vector(x, y)
        phase[i] = wrap(z, 32)
        amplitude = magnitude >> 14
        strength[i] = div((amplitude * amplitude) << 16, sums[i][4])
    weight_shift = max(0, bit_length(max(strength.values())) - WEIGHT_BITS)
    weight = {i: strength[i] >> weight_shift for i in active}

    # weighted least squares on phase against frequency
    s0 = sum(weight[i] for i in active)
    s1 = sum(weight[i] * freq[i] for i in active)
    s2 = sum(weight[i] * freq[i] * freq[i] for i in active)
    t0 = sum(weight[i] * phase[i] for i in active)
    t1 = sum(weight[i] * freq[i] * phase[i] for i in active)
    numerator = s0 * t1 - s1 * t0
    denominator = s0 * s2 - s1 * s1
    correction = 0
    if denominator > 0:
        correction = div(-(numerator << PHASE_SHIFT), denominator)
    else:
        result.flags |= FLAG_FIT_INVALID

    result.delay = wrap(tau_peak + correction, 64)
    result.peak_index = g_peak
    result.peak_power = power
    result.peak_phase = peak_phase
    result.weight_sum = s0
    result.used = sum(1 << i for i in active)
    for i in active:
        result.sums[i] = calibrated[i]
        result.freqs[i] = freq[i]
        result.phases[i] = phase[i]
        result.weights[i] = weight[i]
    return result
