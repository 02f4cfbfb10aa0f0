#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases (python3 model/gen_cases.py)."""

import cmath
import copy
import math
import os
import random
import sys

import back
import front
import mudet

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

SHORT_PERIOD = 15232
SAMPLE_LIMIT = 2047

EVENT_TONE = 0
EVENT_RESET = 1
EVENT_WAIT = 2
EVENT_END = 3
GAP_LIMIT = 0xFFFF

RING_WRITE = 1
RING_READ = 2
RING_RESET = 3
RING_BURST = 4
RING_WAIT = 5
RING_END = 0xFF

# minimum reset lengths (50 ns of clk at 0.893 ns, 30 ns of ring_clk)
CORE_RESET_CYCLES = 56
RING_RESET_LENGTH = 3

# Edges are counted from the cycle in which rst_n changes. Tones up to edge 41 after the fall are
# still accepted, and the first tone accepted after the rise is the one at edge 4.
RESET_ASSERT_CYCLES = 41
RESET_RELEASE_CYCLES = 3

LTF_P = ((1, -1), (1, 1))

BITS_PER_SYMBOL = {0: 2, 1: 1, 2: 2, 3: 4, 4: 6, 5: 8, 6: 10}

HALF_CENTRES = (512, 1536)
PILOT_OFFSETS = (24, 92, 158, 226, 266, 334, 400, 468)


def pilot_bins_2x996():
    bins = []
    for centre in HALF_CENTRES:
        for offset in PILOT_OFFSETS:
            bins += [centre - offset, centre + offset]
    return sorted(bins)


def pilot_value(cfg, index, user, number):
    """Pilot of data symbol number for one user, by the polarity and mapping rule of the tracker."""
    entry = cfg["pilots"][index]
    polarity = back.POLARITY[(number + cfg["polarity_offset"]) % 127]
    mapping = cfg["pilot_map"] >> ((entry["map_index"] + number) % 8) & 1
    return -1 if polarity ^ mapping ^ (entry["sign"] >> user & 1) else 1


def gray_level(bits):
    index = 0
    for bit in bits:
        index = (index << 1) | (bit ^ (index & 1))
    return 2 * index - ((1 << len(bits)) - 1)


def modulate(rng, modulation):
    count = BITS_PER_SYMBOL[modulation]
    bits = [rng.getrandbits(1) for _ in range(count)]
    if count == 1:
        return complex(gray_level(bits), 0)
    half = count // 2
    axis = (1 << half)
    scale = math.sqrt(2 * (axis * axis - 1) / 3)
    return complex(gray_level(bits[:half]), gray_level(bits[half:])) / scale


def quantize(value):
    def clip(part):
        integer = int(math.floor(abs(part) + 0.5)) * (1 if part >= 0 else -1)
        return max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT, integer))
    return clip(value.real), clip(value.imag)


def pack_tone(samples):
    word = 0
    for chain, (real, imag) in enumerate(samples):
        word |= (((real & 0xFFF) << 12) | (imag & 0xFFF)) << (24 * chain)
    return word


class Channel:
    """4x2 channel per bin, smooth across bins from a few short taps."""

    def __init__(self, rng, gains, taps=4, spread=6.0):
        self.paths = []
        for chain in range(4):
            row = []
            for user in range(2):
                row.append([(complex(rng.gauss(0, 1), rng.gauss(0, 1)) * gains[user] / math.sqrt(2 * taps),
                             rng.uniform(0, spread)) for _ in range(taps)])
            self.paths.append(row)
        self.overrides = {}
        self.mix = None

    def at(self, tone_bin):
        if tone_bin in self.overrides:
            return self.overrides[tone_bin]
        matrix = []
        for chain in range(4):
            row = []
            for user in range(2):
                row.append(sum(gain * cmath.exp(-2j * math.pi * tone_bin * delay / mudet.BINS)
                               for gain, delay in self.paths[chain][user]))
            if self.mix:
                row[1] = self.mix[0] * row[0] + self.mix[1] * row[1]
            matrix.append(row)
        return matrix


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.block = mudet.Block()
        self.events = []
        self.ring = []
        self.cycle = 0
        self.last_cycle = 0
        self.reset_at = None
        self.reset_until = None
        self.trigger = None

    def next_trigger(self):
        return len(self.events) if self.trigger is None else self.trigger

    def settle_reset(self, cycle=None):
        if self.reset_at is not None and (cycle is None or cycle >= self.reset_at):
            self.block.reset()
            self.reset_at = None

    # ring requests, applied to the model when issued
    def write(self, address, value):
        self.settle_reset()
        self.ring.append((self.next_trigger(), RING_WRITE, address, value, 0))
        self.block.write(address, value)

    def read(self, address):
        expect = self.block.read(address)
        self.ring.append((self.next_trigger(), RING_READ, address, 0, expect))

    def ring_reset(self, length):
        self.ring.append((len(self.events), RING_RESET, 0, length, 0))

    def burst(self, start_event, until_event, address, value, reset_value):
        """Writes in every ring cycle from one tone event to another, across a reset."""
        self.ring.append((start_event, RING_BURST, address, value, reset_value))
        self.ring.append((until_event, RING_WAIT, 0, 0, 0))

    def write_pilots(self, bins, signs=None, maps=None):
        weights = back.pilot_weights(bins)
        for index in range(mudet.PILOTS):
            if index < len(bins):
                sign = signs[index] if signs else 0
                mapping = maps[index] if maps else index % 8
                entry = (1 << 31) | (sign << 16) | (mapping << 12) | bins[index]
                phase, slope = weights[index]
                word = ((slope & 0xFFF) << 16) | (phase & 0xFFF)
            else:
                entry = 0
                word = 0
            self.write(mudet.ADDRESS_PILOT + 2 * index, entry)
            self.write(mudet.ADDRESS_PILOT + 2 * index + 1, word)

    def write_ranges(self, ranges):
        for index in range(4):
            if index < len(ranges):
                first, last = ranges[index]
                self.write(mudet.ADDRESS_RANGE + index, mudet.range_word(1, first, last))
            else:
                self.write(mudet.ADDRESS_RANGE + index, 0)

    # tone events in cycle order
    def add_event(self, kind, cycle, tag=0, tone_bin=0, data=0):
        while cycle - self.last_cycle > GAP_LIMIT:
            self.last_cycle += GAP_LIMIT
            self.events.append((EVENT_WAIT, GAP_LIMIT, 0, 0, 0))
        gap = cycle - self.last_cycle
        assert gap >= 1 or not self.events, "events must advance"
        self.events.append((kind, gap, tag, tone_bin, data))
        self.last_cycle = cycle

    def tone(self, cycle, tag, tone_bin, data):
        event = len(self.events)
        self.add_event(EVENT_TONE, cycle, tag, tone_bin, data)
        self.settle_reset(cycle)
        if self.reset_until is not None and self.reset_at is None and cycle < self.reset_until:
            return
        self.block.tone(cycle, event, tag, tone_bin, data)

    def reset(self, cycle, length):
        self.add_event(EVENT_RESET, cycle, 0, 0, length)
        self.reset_at = cycle + RESET_ASSERT_CYCLES
        self.reset_until = cycle + length + RESET_RELEASE_CYCLES
        return self.reset_until

    def finish(self, tail=1000):
        self.settle_reset()
        self.add_event(EVENT_END, self.last_cycle + tail)
        self.ring.append((len(self.events), RING_END, 0, 0, 0))
        self.save()

    # symbols
    def symbol(self, start, tag, tones, edit=None):
        """Sends the tones (bin -> sample words) from start, one every slot, through edit."""
        schedule = [(start + mudet.SLOT_CYCLES * tone_bin, tag, tone_bin, tones[tone_bin])
                    for tone_bin in range(len(tones))]
        if edit:
            schedule = edit(schedule)
        for cycle, tone_tag, tone_bin, data in sorted(schedule, key=lambda item: item[0]):
            self.tone(cycle, tone_tag, tone_bin, data)

    def save(self):
        os.makedirs(CASES, exist_ok=True)
        command = "python3 model/gen_cases.py"
        with open(os.path.join(CASES, self.name + "_tones.hex"), "w") as stream:
            stream.write("// generated by %s: kind, gap, tag, bin, data\n" % command)
            for kind, gap, tag, tone_bin, data in self.events:
                word = (kind << 125) | (gap << 109) | (tag << 107) | (tone_bin << 96) | data
                stream.write("%032x\n" % word)
        with open(os.path.join(CASES, self.name + "_llr.hex"), "w") as stream:
            stream.write("// generated by %s: lead, event, last event, base, late, first, valid, bin, llr\n" % command)
            for item in self.block.expected:
                word = (item["lead"] << 192) | (item["event"] << 176) | (item["last_event"] << 160) | (item["base"] << 144)
                word |= (int(item["late"]) << 141) | (int(item["first"]) << 140) | (item["valid"] << 138) | (item["bin"] << 120) | item["data"]
                stream.write("%052x\n" % word)
        with open(os.path.join(CASES, self.name + "_ring.hex"), "w") as stream:
            stream.write("// generated by %s: event, operation, address, data, expected\n" % command)
            for trigger, operation, address, data, expect in self.ring:
                word = (trigger << 80) | (operation << 72) | (address << 64) | (data << 32) | expect
                stream.write("%024x\n" % word)


class Packet:
    """Signals of one packet: channel, users, noise, phase drift and timing slope."""

    def __init__(self, case, gains=(300.0, 150.0), noise=4.0, drift=(0.03, -0.02), slope=(2e-4, -1.5e-4)):
        self.case = case
        self.rng = case.rng
        self.channel = Channel(self.rng, gains)
        self.noise = noise
        self.drift = drift
        self.slope = slope
        self.phase = [self.rng.uniform(-0.3, 0.3), self.rng.uniform(-0.3, 0.3)]
        self.boost = (1.0, 1.0)
        self.exact = {}
        self.steps = {}

    def step_phase(self, user, number):
        return sum(step[user] for start, step in self.steps.items() if start <= number)

    def set_exact(self, tone_bin, columns):
        """Integer columns (a, b) per chain that despread exactly, from noise-free HE-LTF tones."""
        self.exact[tone_bin] = columns
        self.channel.overrides[tone_bin] = [[complex(*columns[0][chain]), complex(*columns[1][chain])]
                                            for chain in range(4)]

    def noise_sample(self):
        return complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))

    def ltf(self, index, count=mudet.BINS):
        tones = []
        for tone_bin in range(count):
            sign = mudet.ltf.ltf_sign(tone_bin)
            samples = []
            if tone_bin in self.exact:
                columns = self.exact[tone_bin]
                for chain in range(4):
                    samples.append(tuple(sign * sum(columns[user][chain][part] * LTF_P[user][index] for user in range(2))
                                         for part in range(2)))
            else:
                matrix = self.channel.at(tone_bin)
                for chain in range(4):
                    value = sum(matrix[chain][user] * LTF_P[user][index] * sign for user in range(2))
                    samples.append(quantize(value + self.noise_sample()))
            tones.append(pack_tone(samples))
        return tones

    def data(self, number, count=mudet.BINS):
        cfg = self.case.block.cfg
        modulation = [m if m else 2 for m in cfg["modulation"]]
        tones = []
        for tone_bin in range(count):
            index = mudet.pilot_index(cfg, tone_bin)
            symbols = []
            for user in range(2):
                if index is None:
                    value = modulate(self.rng, modulation[user])
                else:
                    value = pilot_value(cfg, index, user, number)
                angle = self.phase[user] + self.drift[user] * number + self.slope[user] * (tone_bin - 1024)
                angle += self.step_phase(user, number)
                symbols.append(value * self.boost[user] * cmath.exp(1j * angle))
            matrix = self.channel.at(tone_bin)
            samples = []
            for chain in range(4):
                value = sum(matrix[chain][user] * symbols[user] for user in range(2))
                samples.append(quantize(value + self.noise_sample()))
            tones.append(pack_tone(samples))
        return tones


def send_packet(case, start, packet, data_symbols, period=SHORT_PERIOD, edits=None, next_config=None,
                count=mudet.BINS, guard=0):
    """HE-LTF 1, HE-LTF 2 and the data symbols, one symbol period apart. Returns the next free cycle.

    next_config writes the registers of the next packet while this one runs, from its HE-LTF 2 on.
    A symbol holds bins 0 to count - 1, and guard cycles are added before data symbol 0 and after
    the packet.
    """
    edits = edits or {}
    case.symbol(start, mudet.TAG_LTF1, packet.ltf(0, count), edits.get("ltf1"))
    if next_config:
        case.trigger = len(case.events)
        next_config()
        case.trigger = None
    case.symbol(start + period, mudet.TAG_LTF2, packet.ltf(1, count), edits.get("ltf2"))
    for number in range(data_symbols):
        case.symbol(start + (2 + number) * period + guard, mudet.TAG_DATA, packet.data(number, count), edits.get(number))
    return start + (2 + data_symbols) * period + 2 * guard


def latency_tail(ranges, count=mudet.BINS):
    """Cycles after the last tone of a symbol of count bins until its last LLR has left, with margin."""
    first = ranges[0][0]
    last = ranges[-1][1]
    return max(0, mudet.SLOT_CYCLES * (2 * last - first - (count - 1))) + 200


def case_workload():
    case = Case("workload", 1)
    pilots = pilot_bins_2x996()
    case.write_pilots(pilots)
    case.write(mudet.ADDRESS_PILOT_SEQUENCE, 0x5A00 | 37)
    packet = Packet(case, gains=(320.0, 200.0))
    send_packet(case, 0, packet, 4)
    case.finish(latency_tail(mudet.UNIT_2X996))
    return case


# The other runs give user 0 QPSK to 1024-QAM and user 1 BPSK, 64-QAM to 1024-QAM, so these
# pairs complete every modulation for both users.
MODULATION_PAIRS = [(0, 2), (1, 3), (5, 0)]
SMALL_UNITS = [
    [(40, 65)],
    [(6, 126), (130, 250)],
    [(300, 541)],
]
SMALL_BINS = 560


def small_pilots(ranges, count):
    bins = []
    for first, last in ranges:
        step = (last - first) // (count + 1)
        bins += [first + step * (index + 1) for index in range(count)]
    return bins


def configure_small(case, number):
    pair = MODULATION_PAIRS[number]
    ranges = SMALL_UNITS[number]
    case.write_ranges(ranges)
    case.write(mudet.ADDRESS_MODULATION, pair[0] | pair[1] << 4)
    case.write(mudet.ADDRESS_LLR_SCALE, (0x0100 + 0x20 * number) | (0x00C0 + 0x30 * number) << 16)
    case.write(mudet.ADDRESS_PILOT_SEQUENCE, (0x11 * (number + 1)) << 8 | ((number + 1) * 19) % 127)
    case.write(mudet.ADDRESS_LOOP_GAIN, (64 - 8 * number) | (16 + number) << 8 | (64 + 4 * number) << 16)
    pilots = small_pilots(ranges, 2 if ranges[0][1] - ranges[0][0] > 60 else 1)
    case.write_pilots(pilots, signs=[(index + number) % 4 for index in range(len(pilots))])


# Every ordered pair of modulations follows, one packet each, on symbols cut after bin 48 so that
# the 36 packets stay short. The detector reads a bin 7 (b_last - b_first) + 21 cycles after its
# tone, at most 245 cycles here, and the next symbol writes it 343 cycles after the tone.
SHORT_BINS = 49
SHORT_UNITS = [
    [(8, 40), None, None, None],
    [None, (8, 40), None, None],
    [None, None, (8, 40), None],
    [None, None, None, (8, 40)],
    [(8, 20), None, (24, 40), None],
    [None, (8, 20), None, (24, 40)],
    [(8, 14), (16, 22), (26, 32), (34, 40)],
]
SHORT_PILOTS = [12, 30, 38]
SHORT_SCALES = [0x0010, 0x0030, 0x0080, 0x0200, 0xFFFF]


MODULATION_ORDERED = [(user0, user1) for user0 in range(1, 7) for user1 in range(1, 7)]
SWEEP_PACKETS = [29, 35]

# The data of the weaker user arrives 32 dB above its HE-LTF, so that its row saturates.
BOOST_PACKETS = [31, 33]


def configure_pairs(case, number):
    """Unit, modulations and LLR scales of a short packet, and before the first one its pilots."""
    if number == 0:
        for index in range(4):
            if index < len(SHORT_PILOTS):
                case.write(mudet.ADDRESS_PILOT + 2 * index, (1 << 31) | (index << 12) | SHORT_PILOTS[index])
                phase, slope = back.pilot_weights(SHORT_PILOTS)[index]
                case.write(mudet.ADDRESS_PILOT + 2 * index + 1, ((slope & 0xFFF) << 16) | (phase & 0xFFF))
            else:
                case.write(mudet.ADDRESS_PILOT + 2 * index, 0)
        case.write(mudet.ADDRESS_LOOP_GAIN, 128 | 24 << 8 | 128 << 16)
    unit = SHORT_UNITS[number % len(SHORT_UNITS)]
    for index in range(4):
        word = mudet.range_word(1, *unit[index]) if unit[index] else 0
        if case.block.registers[mudet.ADDRESS_RANGE + index] != word:
            case.write(mudet.ADDRESS_RANGE + index, word)
    user0, user1 = MODULATION_ORDERED[number]
    case.write(mudet.ADDRESS_MODULATION, user0 | user1 << 4)
    offset = 126 if number % 4 == 1 else number * 37 % 127
    case.write(mudet.ADDRESS_PILOT_SEQUENCE, (number * 0x35 & 0xFF) << 8 | offset)
    if number in SWEEP_PACKETS:
        scale = 0x0100 | 0x4000 << 16
    else:
        scale = SHORT_SCALES[number % len(SHORT_SCALES)] | SHORT_SCALES[(number + 2) % len(SHORT_SCALES)] << 16
    case.write(mudet.ADDRESS_LLR_SCALE, scale)


def sweep_columns(rng):
    """Exact columns whose norms and Gram determinants cover every base-4 digit of the rsqrt input.

    User 1 is the stronger user, so that the r22 field of a small determinant weighs user 1's LLRs.
    """
    columns = []
    zero = (0, 0)
    for digit in range(0, 11):
        weak = 1 << digit
        for fraction in (1.0, 1.6):
            value = min(2047, int(weak * fraction))
            strong = min(2047, 2 * value + 3)
            columns.append(([(value, 0), zero, zero, zero], [(0, 0), (strong, 1), zero, zero]))
    for gram in (256, 529, 1600, 4096, 6000, 10000, 14000, 40000, 200000):
        side = int(gram ** 0.5)
        rest = gram - side * side
        columns.append(([(1, 0), zero, zero, zero],
                        [(rng.randint(40, 900), 0), (side, 0), (int(rest ** 0.5), 0), zero]))
        columns.append(([zero, zero, zero, zero], [(side, 0), (int(rest ** 0.5), 0), zero, zero]))
    for scale in (1000, 1500, 2047):
        columns.append(([(scale, -scale), (scale, scale), zero, zero],
                        [zero, zero, (-scale, scale), (scale, scale)]))
    return columns


def case_modulations():
    case = Case("modulations", 2)
    configure_small(case, 0)
    start = 1
    count = len(MODULATION_PAIRS)
    period = mudet.SLOT_CYCLES * SMALL_BINS
    for number in range(count):
        gains = (300.0, 180.0) if number % 2 else (170.0, 310.0)
        packet = Packet(case, gains=gains)
        if number + 1 < count:
            following = lambda: configure_small(case, number + 1)
        else:
            following = lambda: configure_pairs(case, 0)
        start = send_packet(case, start, packet, 2, period=period, next_config=following, count=SMALL_BINS)

    # the last long symbol is still being detected when a short symbol would end its unit
    start += mudet.SLOT_CYCLES * 300
    rng = case.rng
    period = mudet.SLOT_CYCLES * SHORT_BINS
    for number in range(len(MODULATION_ORDERED)):
        gains = (310.0, 170.0) if number % 2 else (160.0, 300.0)
        drift = (rng.uniform(-0.4, 0.4), rng.uniform(-0.4, 0.4))
        packet = Packet(case, gains=gains, drift=drift)
        packet.phase = [rng.uniform(-1.4, 1.4), rng.uniform(-1.4, 1.4)]
        if number in BOOST_PACKETS:
            packet = Packet(case, gains=(30.0, 60.0), drift=(0.0, 0.0))
            packet.phase = [0.8, -0.8] if number == BOOST_PACKETS[0] else [-0.7, 2.2]
            packet.boost = (40.0, 1.0)
        if number in SWEEP_PACKETS:
            packet.phase = [0.8, -0.8]
            data_bins = [k for k in range(8, 41) if k not in SHORT_PILOTS]
            first = SWEEP_PACKETS.index(number) * len(data_bins)
            for tone_bin, columns in zip(data_bins, sweep_columns(rng)[first:]):
                packet.set_exact(tone_bin, columns)
        if number + 1 < len(MODULATION_ORDERED):
            following = lambda: configure_pairs(case, number + 1)
        else:
            following = lambda: configure_long(case)
        start = send_packet(case, start, packet, 2, period=period, next_config=following, count=SHORT_BINS)

    send_long_packet(case, start + period)
    case.finish()
    return case


# A packet of 130 data symbols of four tones each, on a unit of bins 2 and 3 with its pilot at bin
# 2, so that the pilot symbol count wraps after 127 symbols. The phase and frequency gains of 255
# are outside the stable range, so that the frequency term saturates.
LONG_SYMBOLS = 130
LONG_BINS = 4
LONG_PERIOD = 7 * mudet.SLOT_CYCLES


def configure_long(case):
    case.write(mudet.ADDRESS_RANGE, mudet.range_word(1, 2, 3))
    for index in range(1, 4):
        case.write(mudet.ADDRESS_RANGE + index, 0)
    case.write(mudet.ADDRESS_PILOT, (1 << 31) | 2)
    case.write(mudet.ADDRESS_PILOT + 1, back.pilot_weights([2])[0][0])
    case.write(mudet.ADDRESS_MODULATION, 0x64)
    case.write(mudet.ADDRESS_LOOP_GAIN, 255 | 255 << 8)
    case.write(mudet.ADDRESS_PILOT_SEQUENCE, 0xA500 | 100)


def send_long_packet(case, start):
    packet = Packet(case, gains=(250.0, 330.0), drift=(3.0, -2.9))
    case.symbol(start, mudet.TAG_LTF1, packet.ltf(0, LONG_BINS))
    case.symbol(start + LONG_PERIOD, mudet.TAG_LTF2, packet.ltf(1, LONG_BINS))

    # the QR word of bin 3 is written 35 cycles after its HE-LTF 2 tone
    first = start + LONG_PERIOD + 12 * mudet.SLOT_CYCLES
    for number in range(LONG_SYMBOLS):
        case.symbol(first + number * LONG_PERIOD, mudet.TAG_DATA, packet.data(number, LONG_BINS))


def configure(case, ranges, modulation, pilots, sequence=0):
    case.write_ranges(ranges)
    case.write(mudet.ADDRESS_MODULATION, modulation[0] | modulation[1] << 4)
    case.write(mudet.ADDRESS_PILOT_SEQUENCE, sequence)
    case.write_pilots(pilots)


def case_pilot_last():
    case = Case("pilot_last", 3)
    ranges = [(60, 180), (190, 300)]
    configure(case, ranges, (3, 4), [60, 100, 150, 220, 260, 300], 0x3C00 | 90)
    packet = Packet(case, gains=(260.0, 240.0))
    send_packet(case, 1, packet, 2)
    case.finish(latency_tail(ranges))
    return case


def case_degenerate():
    case = Case("degenerate", 4)
    ranges = [(100, 400)]
    configure(case, ranges, (5, 6), [150, 250, 350], 0x0F00 | 5)
    packet = Packet(case, gains=(280.0, 220.0))
    rng = case.rng

    def column(scale):
        return [(int(rng.gauss(0, scale)), int(rng.gauss(0, scale))) for _ in range(4)]

    zero = [(0, 0)] * 4
    for tone_bin in range(110, 118):
        packet.set_exact(tone_bin, (zero, column(250)))
    for tone_bin in range(118, 126):
        packet.set_exact(tone_bin, (column(250), zero))
    for tone_bin in range(126, 134):
        strong = column(150)
        packet.set_exact(tone_bin, (strong, [(2 * i, 2 * q) for i, q in strong]))
    for tone_bin in range(134, 142):
        strong = column(200)
        packet.set_exact(tone_bin, ([(-q, i) for i, q in strong], strong))
    for tone_bin in range(142, 150):
        strong = column(200)
        packet.set_exact(tone_bin, (strong, [(i + rng.choice((-1, 0, 1)), q) for i, q in strong]))
    for tone_bin in range(151, 155):
        packet.set_exact(tone_bin, (zero, zero))
    for tone_bin in range(160, 170):
        strong = column(300)
        packet.set_exact(tone_bin, (strong, [(i // 40, q // 40) for i, q in strong]))
    send_packet(case, 1, packet, 1)
    case.finish(latency_tail(ranges))
    return case


def case_tone_errors():
    case = Case("tone_errors", 5)
    ranges = [(40, 300)]
    configure(case, ranges, (6, 1), [70, 140, 210, 280], 0x8100 | 3)
    case.tone(3, mudet.TAG_LTF1, 5, 0)
    case.read(mudet.ADDRESS_STATUS)
    case.write(mudet.ADDRESS_STATUS, 3)
    case.read(mudet.ADDRESS_STATUS)
    period = SHORT_PERIOD
    start = 4001
    data_start = start + 2 * period

    # A tone sent with tag 0 is lost, so the next one is dropped for its bin and the one after
    # that is accepted without its QR word.
    def lose(schedule, lost):
        return [(cycle, mudet.TAG_IGNORE if tone_bin in lost else tag, tone_bin, data)
                for cycle, tag, tone_bin, data in schedule]

    def ignored(schedule):
        extra = [(cycle + 3, mudet.TAG_IGNORE, 900, 0) for cycle, tag, tone_bin, data in schedule if tone_bin % 97 == 5]
        return lose(schedule, (77,)) + extra

    def off_slot(schedule):
        extra = [(cycle + 3, mudet.TAG_DATA, tone_bin + 1, data) for cycle, tag, tone_bin, data in schedule
                 if tone_bin in (100, 700)]
        return lose(schedule, (300,)) + extra

    def out_of_order(schedule):
        edited = []
        for cycle, tag, tone_bin, data in schedule:
            if tone_bin == 200:
                tone_bin = 205
            if tone_bin == 250:
                tag = mudet.TAG_LTF2
            edited.append((cycle, tag, tone_bin, data))
        return edited

    def status_check(clear):
        case.read(mudet.ADDRESS_STATUS)
        if clear:
            case.write(mudet.ADDRESS_STATUS, clear)
            case.read(mudet.ADDRESS_STATUS)

    packet = Packet(case, gains=(300.0, 200.0))
    case.symbol(start, mudet.TAG_LTF1, packet.ltf(0))
    case.symbol(start + period, mudet.TAG_LTF2, packet.ltf(1))
    case.symbol(data_start, mudet.TAG_DATA, packet.data(0), ignored)
    status_check(0)
    case.symbol(data_start + period, mudet.TAG_DATA, packet.data(1), off_slot)
    status_check(1)
    case.symbol(data_start + 2 * period, mudet.TAG_DATA, packet.data(2), out_of_order)
    status_check(2)
    case.symbol(data_start + 3 * period, mudet.TAG_DATA, packet.data(3), lambda schedule: lose(schedule, (208,)))
    status_check(0)
    case.finish(latency_tail(ranges))
    return case


def case_ring_reset():
    case = Case("ring_reset", 6)
    ranges = [(300, 541)]
    configure(case, ranges, (2, 6), [320, 400, 480, 530])
    packet = Packet(case, gains=(200.0, 300.0))
    start = 1
    period = SHORT_PERIOD
    case.symbol(start, mudet.TAG_LTF1, packet.ltf(0))
    case.symbol(start + period, mudet.TAG_LTF2, packet.ltf(1))
    last_data = packet.data(0)
    case.symbol(start + 2 * period, mudet.TAG_DATA, last_data, lambda schedule: schedule[:300])
    case.ring_reset(RING_RESET_LENGTH)
    case.symbol(start + 2 * period, mudet.TAG_DATA, last_data, lambda schedule: schedule[300:])
    case.finish(latency_tail(ranges))
    return case


def case_core_reset():
    case = Case("core_reset", 7)
    ranges = [(100, 600)]
    configure(case, ranges, (6, 4), [150, 300, 450, 580], 0x2200 | 64)
    packet = Packet(case, gains=(310.0, 180.0))
    start = 1
    period = SHORT_PERIOD
    case.symbol(start, mudet.TAG_LTF1, packet.ltf(0))
    case.symbol(start + period, mudet.TAG_LTF2, packet.ltf(1))
    cut = start + 2 * period + mudet.SLOT_CYCLES * 700 + 3
    last_data = packet.data(0)
    case.symbol(start + 2 * period, mudet.TAG_DATA, last_data, lambda schedule: schedule[:660])
    burst_index = len(case.events)
    case.symbol(start + 2 * period, mudet.TAG_DATA, last_data, lambda schedule: schedule[660:701])
    release = case.reset(cut, CORE_RESET_CYCLES)
    case.symbol(start + 2 * period, mudet.TAG_DATA, last_data,
                lambda schedule: [item for item in schedule[701:] if item[0] < cut + CORE_RESET_CYCLES])

    following = Packet(case, gains=(220.0, 260.0))
    first_tone = len(case.events)
    case.symbol(release, mudet.TAG_LTF1, following.ltf(0))
    case.burst(burst_index, first_tone + 40, mudet.ADDRESS_LOOP_GAIN, 0x00335577, 0x00401040)
    case.trigger = first_tone + 200
    case.write(mudet.ADDRESS_LOOP_GAIN, 0x00401040)
    case.trigger = None
    case.symbol(release + period, mudet.TAG_LTF2, following.ltf(1))
    case.symbol(release + 2 * period, mudet.TAG_DATA, following.data(0))
    case.finish(latency_tail(mudet.UNIT_2X996))
    return case


def case_reset_min():
    case = Case("reset_min", 8)
    ranges = [(200, 441)]
    configure(case, ranges, (4, 5), [220, 300, 380, 430], 0x0100 | 120)
    packet = Packet(case, gains=(240.0, 290.0))
    send_packet(case, 1, packet, 1)
    case.finish(latency_tail(ranges))
    return case


# The first tone of data symbol 0 follows HE-LTF 2, and a packet the packet before, by 0.8 us.
GUARD = 896


def spread_pilots(first, last, count=12):
    return [first + (last - first) * index // (count - 1) for index in range(count)]


def drop_bins(bins):
    def edit(schedule):
        return [item for item in schedule if item[2] not in bins]
    return edit


def wrong_bin(tone_bin, sent_bin):
    """Sends the tone of tone_bin in its slot with the bin sent_bin."""
    def edit(schedule):
        return [(cycle, tag, sent_bin if item_bin == tone_bin else item_bin, data)
                for cycle, tag, item_bin, data in schedule]
    return edit


def late_tone(late_bin):
    """Sends the tone of late_bin one slot late, in the slot of the next bin, which is not sent."""
    def edit(schedule):
        return [(cycle + mudet.SLOT_CYCLES * (tone_bin == late_bin), tag, tone_bin, data)
                for cycle, tag, tone_bin, data in schedule if tone_bin != late_bin + 1]
    return edit


def still_packet(case, gains=(300.0, 200.0)):
    """A packet without phase drift or slope, for units without pilots."""
    packet = Packet(case, gains=gains, drift=(0.0, 0.0), slope=(0.0, 0.0))
    packet.phase = [0.0, 0.0]
    return packet


def configure_repair(case, ranges, modulation, pilots=(), gains=0x00802080, sequence=0):
    case.write_ranges(ranges)
    case.write(mudet.ADDRESS_MODULATION, modulation)
    case.write(mudet.ADDRESS_LOOP_GAIN, gains)
    case.write(mudet.ADDRESS_PILOT_SEQUENCE, sequence)
    if pilots:
        case.write_pilots(list(pilots))
    for index in range(mudet.PILOTS):
        address = mudet.ADDRESS_PILOT + 2 * index
        if not pilots and case.block.registers[address]:
            case.write(address, 0)


def send_repair(case, start, packet, data_symbols, count, edits=None, next_config=None):
    period = mudet.SLOT_CYCLES * count
    return send_packet(case, start, packet, data_symbols, period=period, edits=edits,
                       next_config=next_config, count=count, guard=GUARD)


# Each part of a case draws from its own seed, so that its stimulus does not depend on the
# parts played before it. A part's configuration is written by the part before it, during
# that part's last packet.
def configure_symbol_start(case):
    configure_repair(case, [(41, 141)], 0x55, spread_pilots(43, 139), sequence=0x0F3F)


# the tone of bin 101 of data symbol 1 sent as bin 1500, bin 0 of data symbol 2 not sent, with a
# phase step in data symbol 3, then bin 0 of the next packet's HE-LTF 1
def send_symbol_start(case, start, next_config):
    case.rng.seed(11)
    packet = Packet(case, gains=(300.0, 200.0), drift=(0.0122, 0.0122), slope=(0.0, 0.0))
    packet.phase = [0.02, -0.03]
    packet.steps[3] = (0.0628, 0.0628)
    start = send_repair(case, start, packet, 4, 150, edits={1: wrong_bin(101, 1500), 2: drop_bins((0,))})
    packet = Packet(case, gains=(300.0, 200.0), drift=(0.0122, 0.0122), slope=(0.0, 0.0))
    packet.phase = [0.03, 0.01]
    return send_repair(case, start, packet, 1, 150, edits={"ltf1": drop_bins((0,))}, next_config=next_config)


def configure_word_validity(case):
    configure_repair(case, [(89, 289)], 0x55)


def send_word_validity(case, start, next_config):
    case.rng.seed(12)

    # a record not computed in data symbol 0 and its tone lost in data symbol 1
    def unit_56():
        configure_repair(case, [(56, 156)], 0x55)

    start = send_repair(case, start, still_packet(case), 2, 300, edits={0: drop_bins((274,)), 1: drop_bins((276,))},
                        next_config=unit_56)

    # bin 100 one slot late in data symbol 1, then bin 122 lost in two consecutive data symbols
    def unit_42():
        configure_repair(case, [(42, 142)], 0x55)

    start = send_repair(case, start, still_packet(case), 4, 160,
                        edits={1: late_tone(100), 2: drop_bins((122,)), 3: drop_bins((122,))},
                        next_config=unit_42)

    # a new channel, with HE-LTF 1 of bin 117 and HE-LTF 2 of bin 56 lost
    start = send_repair(case, start, still_packet(case), 1, 150, edits={"ltf1": drop_bins((117,)), "ltf2": drop_bins((56,))})

    # after a packet that ends with data symbol 0, bin 136 lost in HE-LTF 1 and in data symbol 0
    return send_repair(case, start, still_packet(case), 1, 150, edits={"ltf1": drop_bins((136,)), 0: drop_bins((136,))},
                       next_config=next_config)


# Both users' phase steps in data symbol 1, which loses the unit's last tone.
def configure_untracked_symbol(case):
    configure_repair(case, [(44, 144)], 0x55, spread_pilots(46, 142))


def send_untracked_symbol(case, start, next_config=None):
    case.rng.seed(14)
    packet = Packet(case, gains=(300.0, 200.0), drift=(0.0, 0.0), slope=(0.0, 0.0))
    packet.steps[1] = (0.0628, 0.0628)
    return send_repair(case, start, packet, 3, 150, edits={1: drop_bins((144,))}, next_config=next_config)


# In HE-LTF 1 the slot of bin 85 carries bin 600, far ahead of its own slot, in a unit without
# pilots.
def configure_wrong_training_bin(case):
    configure_repair(case, [(12, 700)], 0x44)


def send_wrong_training_bin(case, start, next_config):
    case.rng.seed(18)
    return send_repair(case, start, still_packet(case), 2, 701, edits={"ltf1": wrong_bin(85, 600)},
                       next_config=next_config)


def slot_bins(points):
    """From each (slot, bin) of points on, the slots carry that bin and the bins after it, with their samples."""
    def edit(schedule):
        samples = {tone_bin: data for cycle, tag, tone_bin, data in schedule}
        edited = []
        for slot, (cycle, tag, tone_bin, data) in enumerate(schedule):
            for first_slot, first_bin in points:
                if slot >= first_slot:
                    tone_bin = first_bin + slot - first_slot
            if tone_bin in samples:
                edited.append((cycle, tag, tone_bin, samples[tone_bin]))
        return edited
    return edit


# Runs of HE-LTF 1 tones in order, ahead of their slots, on bins 12 to 1900. In the first
# packet the slots of bins 85 and 86 carry bins 1430 and 1431, and the stream then returns to
# its slots, so that bins 85 to 87 alone lack HE-LTF 1. In the second, three forward jumps
# leave bins 29 to 364, 386 to 625 and 647 to 913 without HE-LTF 1. Each packet starts late
# enough after the data symbol before that its early tones meet the second stream condition.
TRAINING_RUN_RANGES = [(12, 1900)]
TRAINING_RUN_BINS = 1901


def configure_training_runs(case):
    configure_repair(case, TRAINING_RUN_RANGES, 0x44)


def send_training_runs(case, start, next_config):
    case.rng.seed(19)
    start = send_repair(case, start + mudet.SLOT_CYCLES * 2860, still_packet(case), 2, TRAINING_RUN_BINS,
                        edits={"ltf1": slot_bins([(85, 1430), (87, 87)])})
    return send_repair(case, start + mudet.SLOT_CYCLES * 860, still_packet(case), 2, TRAINING_RUN_BINS,
                       edits={"ltf1": slot_bins([(29, 364), (51, 625), (73, 913)])}, next_config=next_config)


# A packet measures every bin of bins 12 to 2036. In the next, the HE-LTF 1 and HE-LTF 2 tones
# of one bin in every 128 are lost, so that the channel of the packet before stays in their
# words, and the slots of bins 5 and 6 of HE-LTF 1 carry bins 1347 and 1348, whose group has
# the same place in its 32 groups as those bins.
WORD_RANGES = [(12, 2036)]
WORD_BINS = 2037
WORD_LOST = [128 * word + 70 for word in range(16)]


def configure_word_bins(case):
    configure_repair(case, WORD_RANGES, 0x44)


def send_word_bins(case, start):
    case.rng.seed(20)
    start = send_repair(case, start, still_packet(case), 0, WORD_BINS)
    lost = drop_bins(WORD_LOST)
    return send_repair(case, start, still_packet(case), 1, WORD_BINS,
                       edits={"ltf1": lambda schedule: lost(slot_bins([(5, 1347), (7, 7)])(schedule)), "ltf2": lost})


def case_lost_tones():
    case = Case("lost_tones", 11)
    configure_symbol_start(case)
    start = send_symbol_start(case, 1, lambda: configure_word_validity(case))
    start = send_word_validity(case, start, lambda: configure_untracked_symbol(case))
    start = send_untracked_symbol(case, start, lambda: configure_wrong_training_bin(case))
    start = send_wrong_training_bin(case, start, lambda: configure_training_runs(case))
    start = send_training_runs(case, start, lambda: configure_word_bins(case))
    send_word_bins(case, start)
    case.finish(latency_tail(WORD_RANGES, WORD_BINS))
    return case


# Short symbols of bins 0 to 98 back to back, so that the next symbol starts 7 cycles after the
# pilot on the unit's last bin.
def configure_pilot_unit_end(case):
    configure_repair(case, [(35, 98)], 0x55, gains=0x00802880, sequence=0xDD6C)
    case.write(mudet.ADDRESS_PILOT + 2 * 2, 0x80001062)
    case.write(mudet.ADDRESS_PILOT + 2 * 2 + 1, 1304)
    case.write(mudet.ADDRESS_PILOT + 2 * 5, 0x80004038)
    case.write(mudet.ADDRESS_PILOT + 2 * 5 + 1, 1304)


def send_pilot_unit_end(case, start, next_config):
    case.rng.seed(13)
    packet = Packet(case, gains=(300.0, 200.0), drift=(0.05, -0.04))
    return send_repair(case, start, packet, 3, 99, next_config=next_config)


# Data symbol 0 is derotated by phase 0, so the weaker user's pilot error before its rounding by
# 2^19 is a multiple of 2048, and only a tie lies next to a rounding step. One pilot with the
# largest weights carries a tie below zero, which must round away from zero, on bins 20 to 99
# with both users at 1024-QAM.
TIE_RANGES = [(20, 99)]
TIE_PILOT = 60


def configure_weak_tie(case):
    configure_repair(case, TIE_RANGES, 0x66)
    case.write(mudet.ADDRESS_PILOT, (1 << 31) | TIE_PILOT)
    case.write(mudet.ADDRESS_PILOT + 1, (2047 << 16) | 2047)


def weak_error_tie(record, negative):
    """The weaker user's error of a data symbol 0 pilot lies halfway between two values below zero."""
    rotation = back.phasor(0)
    error = 256 * back.derotate(record["weak"], rotation)[1]
    error -= back.derotate(back.multiply(record["cancel"], record["strong"]), rotation)[1]
    if negative:
        error = -error
    return -(4095 << 19) < error < 0 and error % (1 << 19) == 1 << 18


def pilot_moves(schedule, pilot_bin):
    """The schedule with chain 0 of the pilot sample moved, by steps of growing size."""
    position = next(index for index, item in enumerate(schedule) if item[2] == pilot_bin)
    cycle, tag, tone_bin, data = schedule[position]
    samples = mudet.split_chains(data)
    steps = [(real, imag) for real in range(-24, 25) for imag in range(-24, 25)]
    for real, imag in sorted(steps, key=lambda step: (abs(step[0]) + abs(step[1]), step)):
        moved = [(samples[0][0] + real, samples[0][1] + imag)] + samples[1:]
        if max(abs(part) for part in moved[0]) > SAMPLE_LIMIT:
            continue
        yield moved, schedule[:position] + [(cycle, tag, tone_bin, pack_tone(moved))] + schedule[position + 1:]


def tie_pilot(case, pilot_bin):
    """Moves chain 0 of the pilot sample by the smallest step that makes the weaker user's error a tie."""
    def edit(schedule):
        cfg = case.block.cfg
        qr = case.block.qr[pilot_bin]
        negative = pilot_value(cfg, mudet.pilot_index(cfg, pilot_bin), 1 - qr["order"], 0) < 0
        for moved, moved_schedule in pilot_moves(schedule, pilot_bin):
            if weak_error_tie(front.normalize(qr, moved), negative):
                return moved_schedule
        raise ValueError("no pilot sample of bin %d gives a tie" % pilot_bin)
    return edit


def send_weak_tie(case, start, next_config):
    case.rng.seed(17)
    packet = Packet(case, gains=(300.0, 200.0))
    return send_repair(case, start, packet, 1, 100, edits={0: tie_pilot(case, TIE_PILOT)}, next_config=next_config)


# User 1's column is mostly user 0's, so that the cancel coefficient is large, and only user 0's
# phase is off in data symbol 0.
def configure_weak_user_error(case):
    configure_repair(case, [(300, 700)], 0x52, [310 + 35 * index for index in range(12)])


def send_weak_user_error(case, start, next_config=None):
    case.rng.seed(15)
    packet = Packet(case, gains=(300.0, 300.0), drift=(0.0, 0.0), slope=(0.0, 0.0))
    packet.channel.mix = (0.9, 0.25)
    packet.phase = [math.radians(4.3), 0.0]
    return send_repair(case, start, packet, 1, 710, next_config=next_config)


# The phase table index of a user at a bin is theta, 2^24 to a turn, rounded up from half a
# step. Chain 0 of the first pilot sample is moved by the smallest step that puts theta one LSB
# below a rounding step at some data bin of data symbol 0, with both users at 1024-QAM.
INDEX_RANGES = [(400, 700)]
INDEX_PILOTS = spread_pilots(402, 698)


def configure_index_rounding(case):
    configure_repair(case, INDEX_RANGES, 0x66, INDEX_PILOTS)


def below_index_step(block):
    """Data bins and users of the symbol just detected whose theta lies one LSB below a rounding step."""
    cfg = block.cfg
    phase, slope = block.tracker.track
    first, last = mudet.unit_bounds(cfg)
    found = []
    for tone_bin in range(first, last + 1):
        if not mudet.in_unit(cfg, tone_bin) or mudet.pilot_index(cfg, tone_bin) is not None:
            continue
        for user in range(2):
            theta = back.bin_theta(phase[user], slope[user], tone_bin)
            if (theta + back.PHASE_ROUND + 1) % (1 << 14) == 0:
                found.append((tone_bin, user))
    return found


def index_step_pilot(case, pilot_bin):
    """Moves chain 0 of the pilot sample by the smallest step that puts a data bin below an index step."""
    def edit(schedule):
        for _, moved_schedule in pilot_moves(schedule, pilot_bin):
            block = copy.deepcopy(case.block)
            for cycle, tag, tone_bin, data in sorted(moved_schedule, key=lambda item: item[0]):
                block.tone(cycle, 0, tag, tone_bin, data)
            if below_index_step(block):
                return moved_schedule
        raise ValueError("no pilot sample of bin %d puts a data bin below an index step" % pilot_bin)
    return edit


def send_index_rounding(case, start):
    case.rng.seed(21)
    packet = Packet(case, gains=(300.0, 200.0))
    return send_repair(case, start, packet, 1, 710, edits={0: index_step_pilot(case, INDEX_PILOTS[0])})


def case_pilot_errors():
    case = Case("pilot_errors", 13)
    configure_pilot_unit_end(case)
    start = send_pilot_unit_end(case, 1, lambda: configure_weak_tie(case))
    start = send_weak_tie(case, start, lambda: configure_weak_user_error(case))
    start = send_weak_user_error(case, start, lambda: configure_index_rounding(case))
    send_index_rounding(case, start)
    case.finish(latency_tail(INDEX_RANGES, 710))
    return case


# rst_n falls so that the reset takes hold at the edge that drives the word of bin 136, and in
# the next packet one edge before it.
def case_reset_port():
    case = Case("reset_port", 16)
    ranges = [(126, 226)]
    count = 227
    period = mudet.SLOT_CYCLES * count
    latency = mudet.SLOT_CYCLES * (226 - 126) + 41
    configure_repair(case, ranges, 0x66)
    start = 1
    for lead in (43, 44):
        packet = still_packet(case)
        case.symbol(start, mudet.TAG_LTF1, packet.ltf(0, count))
        case.symbol(start + period, mudet.TAG_LTF2, packet.ltf(1, count))
        data_start = start + 2 * period + GUARD
        case.symbol(data_start, mudet.TAG_DATA, packet.data(0, count))
        release = case.reset(data_start + mudet.SLOT_CYCLES * 136 + latency - lead, CORE_RESET_CYCLES)

        # the registers are back at their reset values, so the unit is written again
        case.tone(release + 10, mudet.TAG_IGNORE, 0, 0)
        configure_repair(case, ranges, 0x66)
        start = release + 1000

    # A data symbol after the reset, with no packet start, gives no LLRs. The reset configuration
    # is active, so the unit is 2x996, and bins 126 to 226 still hold the QR words and records of
    # the packet before. Bins 2035 and 2036 follow bin 226, so that the unit's last tone is
    # accepted, and the run ends once the words of bins 126 to 226 would have left.
    def unit_end(schedule):
        return schedule[:count] + [(start + mudet.SLOT_CYCLES * (count + index), tag, tone_bin, data)
                                   for index, (cycle, tag, tone_bin, data) in enumerate(schedule[2035:2037])]

    case.symbol(start, mudet.TAG_DATA, still_packet(case).data(0), unit_end)
    case.finish(mudet.SLOT_CYCLES * (226 - 12) + 41 + 200)
    return case


def main():
    names = sys.argv[1:]
    builders = {name[5:]: function for name, function in globals().items() if name.startswith("case_")}
    for name in names or sorted(builders):
        case = builders[name]()
        llr = len(case.block.expected)
        print("%-16s %6d events %6d LLR words %4d ring requests" % (case.name, len(case.events), llr, len(case.ring)))


if __name__ == "__main__":
    main()
