#!/usr/bin/env python3
"""Build tests/unit/front_tb.sv with Verilator and check the front end against model/front.py."""

import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import front
import ltf

BINS = 2048
UNIT = [(12, 509), (515, 1012), (1036, 1533), (1539, 2036)]
PILOTS = [512 + offset for offset in (-468, -400, -334, -266, 266, 334, 400, 468)] + [1536 + offset for offset in (-468, -226, 24, 468)] + [2036]
GAP_SLOTS = 130
TAG_LTF1, TAG_LTF2, TAG_DATA = 1, 2, 3


def in_unit(bin_index):
    return any(first <= bin_index <= last for first, last in UNIT)


def quantize(value):
    return (front.sat(round(value.real), 12), front.sat(round(value.imag), 12))


def channel(rng, bin_index):
    kind = bin_index % 8
    scale = rng.choice([30, 200, 700, 1400])
    a = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * scale for _ in range(4)]
    b = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * scale * rng.choice([0.2, 0.7, 1.0, 1.5, 3.0]) for _ in range(4)]
    if kind == 1:
        b = [value * complex(rng.uniform(-1.5, 1.5), rng.uniform(-1.5, 1.5)) + complex(rng.gauss(0, 1), rng.gauss(0, 1)) for value in a]
    elif kind == 2:
        a = [0j] * 4
    elif kind == 3:
        b = [0j] * 4
    elif kind == 4 and bin_index % 32 == 4:
        a = [0j] * 4
        b = [0j] * 4
    return a, b


def full_scale(rng):
    return [(rng.choice([-2048, 2047, rng.randint(-2048, 2047)]), rng.choice([-2048, 2047, rng.randint(-2048, 2047)])) for _ in range(4)]


# fields of tone_t from the most significant end
TONE_FIELDS = [("valid", 1), ("tag", 2), ("bin", 11), ("data", 96), ("in_unit", 1), ("pilot", 1),
               ("pilot_index", 5), ("unit_first", 1), ("unit_last", 1)]
TONE_BITS = sum(width for _, width in TONE_FIELDS)
BIN_SHIFT = TONE_BITS - 14


def tone_word(tag, bin_index, samples, pilot_index=None, valid=1):
    data = 0
    for chain, (i, q) in enumerate(samples):
        data |= ((i & 0xFFF) << 12 | (q & 0xFFF)) << (24 * chain)
    values = dict(valid=valid, tag=tag, bin=bin_index, data=data, in_unit=int(in_unit(bin_index)),
                  pilot=int(pilot_index is not None), pilot_index=pilot_index or 0, unit_first=0, unit_last=0)
    word = 0
    for name, width in TONE_FIELDS:
        word = word << width | (values[name] & ((1 << width) - 1))
    return word


# channel of this packet in the QR word, and the valid, next, marker and pilot bits of a record
CHANNEL_BIT = 233
VALID_BIT = 116
NEXT_BIT = 115
MARKER_BIT = 114
PILOT_BIT = 113
QR_ALL = (1 << 234) - 1
RECORD_ALL = (1 << 117) - 1
RECORD_FLAGS = sum(1 << bit for bit in (VALID_BIT, NEXT_BIT, MARKER_BIT, PILOT_BIT))
FIRST_BIN = UNIT[0][0]


class Stream:
    """Tones in slot 0 as tone_in passes them on, and what the front end must write for them."""

    def __init__(self):
        self.slots = []
        self.previous = None
        self.last_accepted = None
        self.ltf1 = set()
        self.measured = set()
        self.qrs = {}
        self.qr_writes = []
        self.records = []
        self.pilots = []
        self.markers = []

    def gap(self):
        for _ in range(GAP_SLOTS):
            self.slots.append(dict(word=0, start=0, order_error=0, pilot_due=0))

    # A tone on the grid starts a symbol when its bin is 0 or not higher than the previous bin, or
    # when its tag differs from the previous tag, accepted or dropped. It is in order when its bin
    # is 0 or the previous bin plus one with the same tag. A data tone is computed when the tone
    # accepted before it had the bin before it, and its record is valid when it is computed and
    # both HE-LTF tones of its bin were accepted in this packet.
    def symbol(self, tag, samples, lost=(), pilot_index=None):
        pilot_index = pilot_index or {}
        has_record = False
        last_record = None
        for bin_index in range(BINS):
            if bin_index in lost:
                self.slots.append(dict(word=0, start=0, order_error=0, pilot_due=0))
                continue
            start = self.previous is None or bin_index == 0 or bin_index <= self.previous[1] or tag != self.previous[0]
            in_order = bin_index == 0 or self.previous == (tag, bin_index - 1)
            self.previous = (tag, bin_index)
            if start and tag == TAG_LTF1:
                self.ltf1 = set()
                self.measured = set()
            index = pilot_index.get(bin_index)
            word = tone_word(tag, bin_index, samples[bin_index], index, valid=int(in_order))
            slot = dict(word=word, start=int(start), order_error=int(not in_order), pilot_due=0)
            self.slots.append(slot)
            if not in_order:
                continue

            computed = self.last_accepted == (bin_index - 1) % BINS
            self.last_accepted = bin_index
            if not in_unit(bin_index):
                continue
            if tag == TAG_LTF1:
                self.ltf1.add(bin_index)
            elif tag == TAG_LTF2:
                if bin_index in self.ltf1:
                    self.measured.add(bin_index)
                    self.qr_writes.append((bin_index, self.qrs[bin_index]["word"] | 1 << CHANNEL_BIT, QR_ALL))
                else:
                    self.qr_writes.append((bin_index, 0, 1 << CHANNEL_BIT))
            else:
                valid = computed and bin_index in self.measured
                pilot = int(index is not None)
                if valid:
                    record = front.normalize(self.qrs[bin_index], samples[bin_index])
                    bits = front.record_bits(record, pilot) | 1 << VALID_BIT
                    self.records.append([bin_index, bits, RECORD_ALL])
                    if pilot:
                        slot["pilot_due"] = 1
                        self.pilots.append(self.records[-1])
                else:
                    self.records.append([bin_index, pilot << PILOT_BIT, RECORD_FLAGS])

                # a record that does not follow the symbol's last one leaves a marker in the first
                # bin after that one, or in the unit's first bin, naming the bin after its own
                gap_first = last_record + 1 if has_record else FIRST_BIN
                if gap_first != bin_index:
                    self.markers.append((gap_first, (bin_index + 1) % BINS))
                has_record = True
                last_record = bin_index

                # the next bit tells that the next slot brings the next bin of the symbol
                if bin_index + 1 < BINS and in_unit(bin_index + 1) and bin_index + 1 not in lost:
                    self.records[-1][1] |= 1 << NEXT_BIT


def packet(rng, stream, losses):
    """One packet, HE-LTF 1, HE-LTF 2 and two data symbols, on a new channel. losses holds the
    bins lost in each symbol."""
    channels = {}
    ltf1 = {}
    ltf2 = {}
    for bin_index in range(BINS):
        sign = ltf.ltf_sign(bin_index)
        if bin_index % 16 == 5:
            ltf1[bin_index] = full_scale(rng)
            ltf2[bin_index] = full_scale(rng)
        else:
            a, b = channel(rng, bin_index)
            ltf1[bin_index] = [quantize(sign * (a[r] + b[r])) for r in range(4)]
            ltf2[bin_index] = [quantize(sign * (-a[r] + b[r])) for r in range(4)]
        channels[bin_index] = front.despread(ltf1[bin_index], ltf2[bin_index], sign)
        if in_unit(bin_index):
            stream.qrs[bin_index] = front.factorize(*channels[bin_index])

    stream.gap()
    stream.symbol(TAG_LTF1, ltf1, losses[0])
    stream.gap()
    stream.symbol(TAG_LTF2, ltf2, losses[1])
    pilot_index = {bin_index: index for index, bin_index in enumerate(PILOTS)}
    for lost in losses[2:]:
        samples = {}
        for bin_index in range(BINS):
            a, b = channels[bin_index]
            symbols = [complex(rng.choice(range(-31, 32, 2)), rng.choice(range(-31, 32, 2))) / math.sqrt(682) for _ in range(2)]
            if bin_index % 16 == 9:
                samples[bin_index] = full_scale(rng)
            else:
                samples[bin_index] = [quantize(complex(*a[r]) * symbols[0] + complex(*b[r]) * symbols[1]
                                               + complex(rng.gauss(0, 3), rng.gauss(0, 3))) for r in range(4)]
        stream.gap()
        stream.symbol(TAG_DATA, samples, lost, pilot_index)


def generate(seed, folder):
    rng = random.Random(seed)
    stream = Stream()

    # a packet without loss, then one on a new channel that loses tones. HE-LTF 1 loses bins 100,
    # 508 and 1020 (outside the unit), so that the bins after them are dropped too, and HE-LTF 2
    # loses bin 300. Data symbol 0 loses 42 before a pilot and 700, and data symbol 1 loses bin 0,
    # so that bin 1 starts it dropped, bin 10 before the unit's first bin and 2035 before its last.
    packet(rng, stream, [(), (), (), ()])
    packet(rng, stream, [(100, 508, 1020), (300,), (42, 700), (0, 10, 2035)])

    os.makedirs(folder, exist_ok=True)

    def write(name, values, digits):
        with open(os.path.join(folder, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    write("tones.hex", [slot["word"] for slot in stream.slots], (TONE_BITS + 3) // 4)
    write("flags.hex", [slot["start"] << 2 | slot["order_error"] << 1 | slot["pilot_due"] for slot in stream.slots], 1)
    write("qr.hex", [word for _, word, _ in stream.qr_writes], 59)
    write("qr_masks.hex", [mask for _, _, mask in stream.qr_writes], 59)
    write("qr_bins.hex", [bin_index for bin_index, _, _ in stream.qr_writes], 3)
    write("records.hex", [word for _, word, _ in stream.records], 30)
    write("record_masks.hex", [mask for _, _, mask in stream.records], 30)
    write("record_bins.hex", [bin_index for bin_index, _, _ in stream.records], 3)
    write("pilots.hex", [word for _, word, _ in stream.pilots], 30)
    write("pilot_bins.hex", [bin_index for bin_index, _, _ in stream.pilots], 3)
    write("markers.hex", [address << 11 | resume for address, resume in stream.markers], 6)
    counts = [len(stream.slots), len(stream.qr_writes), len(stream.records), len(stream.pilots), len(stream.markers)]
    write("counts.hex", counts, 8)
    invalid = sum(1 for _, _, mask in stream.records if mask == RECORD_FLAGS)
    print("front stimulus: %d QR words, %d records (%d not valid), %d pilot records, %d markers"
          % (counts[1], counts[2], invalid, counts[3], counts[4]))


def build(lanes, folder, models):
    rtl = os.path.join(ROOT, "rtl")
    sources = [os.path.join(rtl, name) for name in (
        "mudet_pkg.sv", "mudet_schedule_pkg.sv", "mudet_round_shift.sv", "mudet_multiply.sv", "mudet_lane.sv",
        "mudet_rf.sv", "mudet_ltf_table.sv", "mudet_train.sv", "mudet_tbuf.sv", "mudet_qr.sv", "mudet_group_flags.sv", "mudet_seq.sv",
        "mudet_rsqrt.sv", "mudet_rsqrt_table.sv", "mem_2048x39.sv", "clock_gate.sv")]
    sources += [os.path.join(models, name) for name in sorted(os.listdir(models)) if name.endswith(".v")]
    sources.append(os.path.join(ROOT, "tests", "unit", "front_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "front_tb", "+define+MUDET_LANES=%d" % lanes, "--Mdir", os.path.join(folder, "obj")] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5, 6])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "front", "unit"))
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)
    generate(arguments.seed, arguments.out)
    models = os.path.join(arguments.out, "models")
    subprocess.run([sys.executable, os.path.join(ROOT, "tests", "sim_models.py"), models], check=True)
    failed = False
    for lanes in arguments.lanes:
        folder = os.path.join(arguments.out, "lanes%d" % lanes)
        os.makedirs(folder, exist_ok=True)
        build(lanes, folder, models)
        result = subprocess.run([os.path.join(folder, "obj", "Vfront_tb")], cwd=arguments.out, capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        print("\n".join(lines[-12:]))
        # verilator prints its own report after $finish, so the verdict is not the last line
        verdicts = [line for line in lines if line.startswith("FRONT ")]
        if result.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("FRONT PASS"):
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
