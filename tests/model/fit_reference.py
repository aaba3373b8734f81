import math
import statistics

import reference as ref

CORDIC_ANGLES = [round(2 ** 32 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(24)]
TONE_COS = (32768, 23170, 0, -23170, -32768, -23170, 0, 23170)

CAL_STALE, CAL_NONE, CAL_INVALID, FIT_INVALID, GRID_EDGE = (1 << b for b in (6, 7, 8, 9, 10))


def div(a, b):
    return (2 * a + b) // (2 * b)


def norm(x, n):
    return max(0, x.bit_length() - n)


def vector(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 31
    for i in range(24):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    return z % (1 << 32), x


def rotate(x, y, p):
    p %= 1 << 32
    if 1 << 30 <= p < 3 << 30:
        x, y, p = -x, -y, (p - (1 << 31)) % (1 << 32)
    z = ref.wrap(p, 32)
    for i in range(24):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
    return x, y


def alias_fraction(kk):
    def power(f):
        s = math.sin(math.pi * f / 80e6)
        if abs(s) < 1e-12:
            return 1e10 if abs(math.sin(10 * math.pi * f / 80e6)) < 1e-9 else 0.0
        return (math.sin(10 * math.pi * f / 80e6) / s) ** 10
    nu = 62.5e3 * kk
    return power(nu) / sum(power(nu + 8e6 * m) for m in range(10))


DROOP_TAPS = (-287, 1102, -3306, 9004, -3306, 1102, -287)


def zone_power(kk):
    """Summed CIC power of the ten zones at bin kk, 1 at the channel centre."""
    total = 0.0
    for m in range(10):
        x = math.pi * (62.5e3 * kk + 8e6 * m) / 80e6
        total += 1.0 if abs(math.sin(x)) < 1e-12 else (math.sin(10 * x) / (10 * math.sin(x))) ** 10
    return total


def quantizer_efficiency():
    t = statistics.NormalDist().inv_cdf(1 - 0.32 / 2)
    return 2 * (1 + 2 * math.exp(-t * t / 2)) ** 2 / (math.pi * (0.68 + 9 * 0.32))


ETA = 0.88115


def bin_weights():
    h = DROOP_TAPS
    droop = [(h[3] + 2 * sum(h[3 + j] * math.cos(2 * math.pi * j * ref.signed_bin(k) / 128) for j in (1, 2, 3))) ** 2
             / 4096 ** 2 for k in range(128)]
    profile = [d * zone_power(ref.signed_bin(k)) for k, d in enumerate(droop)]
    mean = sum(profile) / 128
    value = [alias_fraction(ref.signed_bin(k)) / (ETA * p / mean + 1 - ETA) for k, p in enumerate(profile)]
    return [ref.round_table(255 * v / max(value)) for v in value]


def tone(bins, m):
    re = im = 0
    for n in range(8):
        e = (m * n) % 8
        c, s = TONE_COS[e], TONE_COS[(e - 2) % 8]
        re += int(bins[n][0]) * c + int(bins[n][1]) * s
        im += int(bins[n][1]) * c - int(bins[n][0]) * s
    return re, im


def tone_phase(bins, m):
    re, im = tone(bins, m)
    t = norm(max(abs(re), abs(im)), 28)
    return vector(re >> t, im >> t)[0]


def used_bins(config, i):
    bins = []
    for k in range(128):
        kk = ref.signed_bin(k)
        if not config.first[i] <= kk <= config.last[i]:
            continue
        if config.mask[i] >> k & 1:
            continue
        if config.comb_enable[i] and k % 16 == config.comb_offset[i]:
            continue
        bins.append(k)
    return bins


def fit(banks, shifts, config, calibration, last_second):
    weights = bin_weights()
    result = {'flags': 0, 'used': 0, 'delay': 0, 'peak_index': 0, 'peak_power': 0, 'peak_phase': 0,
              'weight_sum': 0, 'cal_second': 0, 'sums': [(0, 0)] * 16, 'freqs': [0] * 16, 'phases': [0] * 16,
              'weights': [0] * 16}

    if calibration is None:
        result['flags'] |= CAL_NONE
    else:
        result['cal_second'] = calibration.second
        if calibration.second != last_second:
            result['flags'] |= CAL_STALE
        if calibration.local_invalid or calibration.remote_invalid:
            result['flags'] |= CAL_INVALID

    sums, centroid, total, square, taking = {}, {}, {}, {}, []
    for i in range(16):
        band, channel = divmod(i, 8)
        v_re = v_im = m = w = n = 0
        for k in used_bins(config, i):
            weight = weights[k]
            v_re += weight * int(banks[band][channel][k][0])
            v_im += weight * int(banks[band][channel][k][1])
            m += weight * ref.signed_bin(k)
            w += weight
            n += weight * weight
        sums[i], centroid[i], total[i], square[i] = (v_re, v_im), m, w, n
        if config.enable[i] and w > 0:
            taking.append(i)

    if not taking:
        result['flags'] |= FIT_INVALID
        return result
    exponent = {b: shifts[b][0] + shifts[b][1] for b in (0, 1)}
    e0 = min(exponent[i // 8] for i in taking)
    scaled = {i: tuple(v << (exponent[i // 8] - e0) for v in sums[i]) for i in taking}
    largest = max(abs(v) for i in taking for v in scaled[i])
    if largest == 0:
        result['flags'] |= FIT_INVALID
        return result
    r = norm(largest, 28)

    calibrated, freqs = {}, {}
    for i in taking:
        u_re, u_im = (v >> r for v in scaled[i])
        cal = 0
        if calibration is not None:
            band, channel = divmod(i, 8)
            local = tone_phase(calibration.local[band][channel], config.tone[i])
            remote = tone_phase(calibration.remote[band][channel], config.tone[i])
            cal = (local - remote) % (1 << 32)
        x, y = rotate(u_re, u_im, -cal)
        calibrated[i] = (x >> 1, y >> 1)
        freqs[i] = config.freq[i] + div(centroid[i] * 256, total[i])

    half, step = config.grid_half, config.grid_step
    best, best_power, best_sum = None, -1, None
    for g in range(-half, half + 1):
        tau = g * step
        s_re = s_im = 0
        for i in taking:
            x, y = rotate(*calibrated[i], (freqs[i] * tau) >> 15)
            s_re += x
            s_im += y
        power = (s_re >> 10) ** 2 + (s_im >> 10) ** 2
        if power > best_power:
            best, best_power, best_sum = g, power, (s_re, s_im)
    tau_peak = best * step
    phi = vector(best_sum[0] >> 4, best_sum[1] >> 4)[0]
    if half > 0 and abs(best) == half:
        result['flags'] |= GRID_EDGE

    phases, quality = {}, {}
    for i in taking:
        x, y = rotate(*calibrated[i], ((freqs[i] * tau_peak) >> 15) - phi)
        z, a = vector(x, y)
        phases[i] = ref.wrap(z, 32)
        quality[i] = div((a >> 14) ** 2 * (1 << 16), square[i])
    u = norm(max(quality.values()), 16)
    weight_of = {i: quality[i] >> u for i in taking}

    s0 = sum(weight_of[i] for i in taking)
    s1 = sum(weight_of[i] * freqs[i] for i in taking)
    s2 = sum(weight_of[i] * freqs[i] ** 2 for i in taking)
    t0 = sum(weight_of[i] * phases[i] for i in taking)
    t1 = sum(weight_of[i] * freqs[i] * phases[i] for i in taking)
    num, den = s0 * t1 - s1 * t0, s0 * s2 - s1 * s1
    if den <= 0:
        correction = 0
        result['flags'] |= FIT_INVALID
    else:
        correction = div(-num * (1 << 15), den)

    result.update(delay=ref.wrap(tau_peak + correction, 64), peak_index=best, peak_power=best_power,
                  peak_phase=phi, weight_sum=s0, used=sum(1 << i for i in taking))
    result['sums'] = [calibrated.get(i, (0, 0)) for i in range(16)]
    result['freqs'] = [freqs.get(i, 0) for i in range(16)]
    result['phases'] = [phases.get(i, 0) for i in range(16)]
    result['weights'] = [weight_of.get(i, 0) for i in range(16)]
    return result
