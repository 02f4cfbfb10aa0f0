"""Bit-exact model of the pilot tracker and the detector (u_track, u_det)."""

import math

MOD_OFF, MOD_BPSK, MOD_QPSK, MOD_QAM16, MOD_QAM64, MOD_QAM256, MOD_QAM1024 = range(7)

# average energy of each constellation on its odd-integer grid
AVERAGE_ENERGY = {MOD_BPSK: 1, MOD_QPSK: 2, MOD_QAM16: 10, MOD_QAM64: 42, MOD_QAM256: 170, MOD_QAM1024: 682}

# bits per dimension
DIMENSION_BITS = {MOD_OFF: 0, MOD_BPSK: 1, MOD_QPSK: 1, MOD_QAM16: 2, MOD_QAM64: 3, MOD_QAM256: 4, MOD_QAM1024: 5}

REFERENCE_BIN = 1024
PHASE_ROUND = 1 << 13
PHASE_MASK = (1 << 24) - 1


def round_shift(value, shift):
    """Divide by 2**shift and round to nearest, ties away from zero."""
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def round_real(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def saturate_unsigned(value, width):
    return max(0, min((1 << width) - 1, value))


def polarity_sequence():
    """Pilot polarity of the OFDM PHY: scrambler x^7 + x^4 + 1 from all ones, 1 = -1."""
    state = [1] * 7
    bits = []
    for _ in range(127):
        out = state[6] ^ state[3]
        bits.append(out)
        state = [out] + state[:6]
    return bits


POLARITY = polarity_sequence()

SINE = [round_real(2048 * math.sin(2 * math.pi * i / 1024)) for i in range(256)]
COSINE = [round_real(2048 * math.cos(2 * math.pi * i / 1024)) for i in range(256)]


def phasor(index):
    """cos and sin of 2 pi index / 1024, scaled by 2048."""
    quadrant = (index >> 8) & 3
    i = index & 255
    c, s = COSINE[i], SINE[i]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


def grid_gain(modulation):
    """sqrt of the average energy, times 512: normalized value to grid units."""
    if modulation == MOD_OFF:
        return 0
    return round_real(512 * math.sqrt(AVERAGE_ENERGY[modulation]))


def cancel_ratio(strong_modulation, weak_modulation):
    """K_weak / K_strong, times 4096."""
    if strong_modulation == MOD_OFF or weak_modulation == MOD_OFF:
        return 0
    ratio = math.sqrt(AVERAGE_ENERGY[weak_modulation] / AVERAGE_ENERGY[strong_modulation])
    return round_real(4096 * ratio)


def phase_index(theta):
    return ((theta + PHASE_ROUND) & PHASE_MASK) >> 14


def bin_theta(phase, slope, k):
    """Phase of one user at bin k, 2^24 to a turn."""
    return (phase * 256 + slope * (k - REFERENCE_BIN)) & PHASE_MASK


def bin_phases(phase, slope, k):
    """Phase indices of both users and of their difference at bin k."""
    theta = [bin_theta(phase[u], slope[u], k) for u in range(2)]
    return phase_index(theta[0]), phase_index(theta[1]), phase_index(theta[1] - theta[0])


def slice_dimension(y, bits):
    """Nearest point index of a PAM dimension, y in grid units times 256."""
    levels = 1 << bits
    index = (y >> 9) + levels // 2
    return max(0, min(levels - 1, index))


def slice_point(y, modulation):
    bits = DIMENSION_BITS[modulation]
    if bits == 0:
        return 0, 0
    levels = 1 << bits
    point_i = 2 * slice_dimension(y[0], bits) - (levels - 1)
    if modulation == MOD_BPSK:
        return point_i, 0
    point_q = 2 * slice_dimension(y[1], bits) - (levels - 1)
    return point_i, point_q


def llr_dimension(y, weight, bits):
    """Max-log LLRs of one Gray PAM dimension, listed by position from the last bit (unit 0)."""
    result = [0] * 5
    if bits == 0:
        return result
    levels = 1 << bits
    scaled = round_shift(y * weight, 8)
    index = slice_dimension(y, bits)
    gray = index ^ (index >> 1)
    for unit in range(bits):
        if unit == bits - 1:
            boundary = 0
        else:
            half = 1 << (unit + 9)
            boundary = ((y >> (unit + 10)) << (unit + 10)) + half
            limit = (levels << 8) - half
            boundary = max(-limit, min(limit, boundary))
        distance = y - boundary
        sign = 1 if distance >= 0 else -1
        count = min((abs(distance) >> 9) + 1, 1 << unit)
        offset = sign * (boundary >> 8) + count - 1
        excess = sign * scaled - offset * weight
        assert excess >= 0
        excess = min(excess, 2047)
        magnitude = 4 * count * excess
        llr = min(31, (magnitude + 128) >> 8)
        result[unit] = -llr if (gray >> unit) & 1 else llr
    return result


def llr_user(y, weight, modulation):
    """Ten 6-bit LLRs of one user as an integer, b0 in bits 59:54."""
    bits = DIMENSION_BITS[modulation]
    if bits == 0:
        return 0
    in_phase = llr_dimension(y[0], weight, bits)
    quadrature = llr_dimension(y[1], weight, bits)
    values = [in_phase[bits - 1 - j] for j in range(bits)]
    if modulation != MOD_BPSK:
        values += [quadrature[bits - 1 - j] for j in range(bits)]
    word = 0
    for slot, value in enumerate(values):
        word |= (value & 63) << (54 - 6 * slot)
    return word


def derotate(value, rotation):
    """value times the conjugate of rotation, both (i, q)."""
    return (value[0] * rotation[0] + value[1] * rotation[1],
            value[1] * rotation[0] - value[0] * rotation[1])


def multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def unit_bounds(ranges):
    enabled = [(first, last) for enable, first, last in ranges if enable]
    if not enabled:
        return None
    return enabled[0][0], enabled[-1][1]


def in_unit(ranges, k):
    return any(enable and first <= k <= last for enable, first, last in ranges)


def pilot_weights(bins):
    """Least-squares phase and slope weights in the PILOT_WEIGHT format."""
    count = len(bins)
    phase_scale = (1 << 14) / (2 * math.pi)
    slope_scale = (1 << 23) / (2 * math.pi)
    offsets = [k - REFERENCE_BIN for k in bins]
    mean = sum(offsets) / count
    spread = sum((d - mean) ** 2 for d in offsets)
    if count >= 2 and spread > 0:
        weights = []
        for d in offsets:
            slope = (d - mean) / spread
            phase = 1 / count - mean * slope
            weights.append((round_real(phase * phase_scale), round_real(slope * slope_scale)))
        if all(abs(p) <= 2047 and abs(s) <= 2047 for p, s in weights):
            return weights
    phase = min(2047, round_real(phase_scale / count))
    return [(phase, 0) for _ in bins]


class Back:
    def __init__(self):
        self.cfg = None
        self.start_packet(None)

    def start_packet(self, cfg):
        self.cfg = cfg
        self.predicted = [0, 0]
        self.slope = [0, 0]
        self.frequency = [0, 0]
        self.symbol_index = 0
        self.parity = 0
        self.track = None

    def pilot_index(self, k):
        for index, entry in enumerate(self.cfg['pilots']):
            if entry['enable'] and entry['bin'] == k:
                return index
        return None

    def pilot_error(self, record, k, entry):
        cfg = self.cfg
        n = self.symbol_index
        polarity = POLARITY[(n + cfg['polarity_offset']) % 127]
        mapping = (cfg['pilot_map'] >> ((entry['map_index'] + n) % 8)) & 1
        negative = [polarity ^ mapping ^ ((entry['sign'] >> u) & 1) for u in range(2)]

        index0, index1, _ = bin_phases(self.predicted, self.slope, k)
        rotation = [phasor(index0), phasor(index1)]
        strong_user = record['order']
        weak_user = 1 - strong_user

        # the stronger user's share of the weak row is c times the strong row as received
        strong_error = derotate(record['strong'], rotation[strong_user])[1]
        weak_error = derotate(record['weak'], rotation[weak_user])[1]
        cancel_error = derotate(multiply(record['cancel'], record['strong']), rotation[weak_user])[1]
        weak_error = 256 * weak_error - cancel_error
        if negative[strong_user]:
            strong_error = -strong_error
        if negative[weak_user]:
            weak_error = -weak_error

        error = [0, 0]
        error[strong_user] = saturate(round_shift(strong_error, 11), 13)
        error[weak_user] = saturate(round_shift(weak_error, 19), 13)
        return error

    def update_loop(self, phase_sum, slope_sum):
        cfg = self.cfg
        phase = [0, 0]
        for u in range(2):
            a = phase_sum[u]
            b = slope_sum[u]
            phase_step = round_shift(a * cfg['phase_gain'], 16)
            frequency_step = round_shift(a * cfg['frequency_gain'], 9)
            slope_step = round_shift(b * cfg['slope_gain'], 17)
            phase[u] = (self.predicted[u] + phase_step) & 0xFFFF
            self.slope[u] = saturate(self.slope[u] + slope_step, 20)
            self.frequency[u] = saturate(self.frequency[u] + frequency_step, 24)
            self.predicted[u] = (phase[u] + round_shift(self.frequency[u], 8)) & 0xFFFF
        self.track = (phase, list(self.slope))
        return self.track

    def symbol(self, records, parity, pilot_bins=None):
        cfg = self.cfg
        if parity != self.parity:
            self.symbol_index += 1
            self.parity = parity
        bounds = unit_bounds(cfg['ranges'])
        if bounds is None:
            return []
        first, last = bounds

        if pilot_bins is None:
            pilot_bins = [k for k, r in records.items()
                          if r['pilot'] and r['parity'] == parity and in_unit(cfg['ranges'], k)]
        phase_sum = [0, 0]
        slope_sum = [0, 0]
        for k in sorted(pilot_bins):
            index = self.pilot_index(k)
            if index is None:
                continue
            entry = cfg['pilots'][index]
            error = self.pilot_error(records[k], k, entry)
            for u in range(2):
                phase_sum[u] = saturate(phase_sum[u] + error[u] * entry['phase_weight'], 24)
                slope_sum[u] = saturate(slope_sum[u] + error[u] * entry['slope_weight'], 24)
        phase, slope = self.update_loop(phase_sum, slope_sum)

        return [self.detect(records.get(k), k, parity, phase, slope) for k in range(first, last + 1)]

    def detect(self, record, k, parity, phase, slope):
        cfg = self.cfg
        if record is None:
            return k, 0, 0
        modulation = cfg['modulation']
        strong_user = record['order']
        weak_user = 1 - strong_user
        strong_modulation = modulation[strong_user]
        weak_modulation = modulation[weak_user]

        strong_gain = grid_gain(strong_modulation)
        weak_gain = grid_gain(weak_modulation)
        strong = [round_shift(v * strong_gain, 12) for v in record['strong']]
        weak = [round_shift(v * weak_gain, 12) for v in record['weak']]
        ratio = cancel_ratio(strong_modulation, weak_modulation)
        cancel = [round_shift(v * ratio, 12) for v in record['cancel']]
        weight = [0, 0]
        weight[strong_user] = saturate_unsigned(
            round_shift(record['r_strong'] ** 2 * cfg['llr_scale'][strong_user], 16), 16)
        weight[weak_user] = saturate_unsigned(
            round_shift(record['r_weak'] ** 2 * cfg['llr_scale'][weak_user], 16), 16)

        index0, index1, index_difference = bin_phases(phase, slope, k)
        rotation = [phasor(index0), phasor(index1)]
        difference = phasor(index_difference)
        cross = difference if strong_user else (difference[0], -difference[1])

        strong_y = [saturate(round_shift(v, 11), 18) for v in derotate(strong, rotation[strong_user])]
        weak_y = [round_shift(v, 11) for v in derotate(weak, rotation[weak_user])]
        cancel_rotated = [round_shift(v, 11) for v in multiply(cancel, cross)]
        point = slice_point(strong_y, strong_modulation)
        term = multiply(cancel_rotated, point)
        weak_y = [saturate(weak_y[d] - term[d], 18) for d in range(2)]

        llr = [0, 0]
        llr[strong_user] = llr_user(strong_y, weight[strong_user], strong_modulation)
        llr[weak_user] = llr_user(weak_y, weight[weak_user], weak_modulation)

        usable = in_unit(cfg['ranges'], k) and not record['pilot'] and record['parity'] == parity
        valid = 0
        data = 0
        for u in range(2):
            if usable and modulation[u] != MOD_OFF:
                valid |= 1 << u
                data |= llr[u] << (60 * u)
        return k, valid, data
