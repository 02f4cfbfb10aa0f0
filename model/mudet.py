"""Register writes take effect in the model when their ring request is issued. A case never
issues one within a few microseconds of a packet start, so the block has performed it by then.
"""

import back
import front
import ltf

SLOT_CYCLES = 7
BINS = 2048
PILOTS = 32

TAG_IGNORE = 0
TAG_LTF1 = 1
TAG_LTF2 = 2
TAG_DATA = 3

ADDRESS_ID = 0x00
ADDRESS_STATUS = 0x01
ADDRESS_RANGE = 0x04
ADDRESS_MODULATION = 0x08
ADDRESS_LOOP_GAIN = 0x09
ADDRESS_LLR_SCALE = 0x0A
ADDRESS_PILOT_SEQUENCE = 0x0B
ADDRESS_PILOT = 0x40

ID_VALUE = 0x4D554401
STATUS_SLOT = 1
STATUS_ORDER = 2

UNIT_2X996 = [(12, 509), (515, 1012), (1036, 1533), (1539, 2036)]


def range_word(enable, first, last):
    return (int(enable) << 31) | (last << 16) | first


def reset_registers():
    registers = {}
    for index, (first, last) in enumerate(UNIT_2X996):
        registers[ADDRESS_RANGE + index] = range_word(1, first, last)
    registers[ADDRESS_MODULATION] = 0x66
    registers[ADDRESS_LOOP_GAIN] = 0x00401040
    registers[ADDRESS_LLR_SCALE] = 0x01000100
    registers[ADDRESS_PILOT_SEQUENCE] = 0
    for index in range(2 * PILOTS):
        registers[ADDRESS_PILOT + index] = 0
    return registers


REGISTER_MASKS = {ADDRESS_RANGE + index: 0x87FF07FF for index in range(4)}
REGISTER_MASKS[ADDRESS_MODULATION] = 0x77
REGISTER_MASKS[ADDRESS_LOOP_GAIN] = 0x00FFFFFF
REGISTER_MASKS[ADDRESS_LLR_SCALE] = 0xFFFFFFFF
REGISTER_MASKS[ADDRESS_PILOT_SEQUENCE] = 0xFF7F
for _index in range(PILOTS):
    REGISTER_MASKS[ADDRESS_PILOT + 2 * _index] = 0x800377FF
    REGISTER_MASKS[ADDRESS_PILOT + 2 * _index + 1] = 0x0FFF0FFF


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def config_from_registers(registers):
    ranges = []
    for index in range(4):
        word = registers[ADDRESS_RANGE + index]
        ranges.append((word >> 31 & 1, word & 0x7FF, word >> 16 & 0x7FF))
    modulation = registers[ADDRESS_MODULATION]
    gains = registers[ADDRESS_LOOP_GAIN]
    scale = registers[ADDRESS_LLR_SCALE]
    sequence = registers[ADDRESS_PILOT_SEQUENCE]
    pilots = []
    for index in range(PILOTS):
        entry = registers[ADDRESS_PILOT + 2 * index]
        weights = registers[ADDRESS_PILOT + 2 * index + 1]
        pilots.append(dict(
            enable=entry >> 31 & 1,
            bin=entry & 0x7FF,
            map_index=entry >> 12 & 7,
            sign=entry >> 16 & 3,
            phase_weight=signed(weights, 12),
            slope_weight=signed(weights >> 16, 12)))
    return dict(
        ranges=ranges,
        modulation=[modulation & 7, modulation >> 4 & 7],
        phase_gain=gains & 0xFF,
        frequency_gain=gains >> 8 & 0xFF,
        slope_gain=gains >> 16 & 0xFF,
        llr_scale=[scale & 0xFFFF, scale >> 16 & 0xFFFF],
        polarity_offset=sequence & 0x7F,
        pilot_map=sequence >> 8 & 0xFF,
        pilots=pilots)


def unit_bounds(cfg):
    enabled = [(first, last) for enable, first, last in cfg["ranges"] if enable]
    if not enabled:
        return None
    return enabled[0][0], enabled[-1][1]


def in_unit(cfg, tone_bin):
    return any(enable and first <= tone_bin <= last for enable, first, last in cfg["ranges"])


def pilot_index(cfg, tone_bin):
    if not in_unit(cfg, tone_bin):
        return None
    for index, pilot in enumerate(cfg["pilots"]):
        if pilot["enable"] and pilot["bin"] == tone_bin:
            return index
    return None


def split_chains(data):
    chains = []
    for chain in range(4):
        word = data >> (24 * chain) & 0xFFFFFF
        chains.append((signed(word >> 12, 12), signed(word, 12)))
    return chains


class Block:
    """Tone acceptance and symbol processing as seen at the ports."""

    def __init__(self):
        self.registers = reset_registers()
        self.status = 0
        self.ltf1 = {}
        self.qr = {}
        self.expected = []
        self.symbols = []
        self.symbol = None
        self.reset()

    def reset(self):
        self.cancel_symbol()
        self.registers = reset_registers()
        self.status = 0
        self.cfg = config_from_registers(self.registers)
        self.back = None
        self.grid = None
        self.previous = None
        self.data_symbol = None
        self.symbol = None

    def write(self, address, value):
        if address == ADDRESS_STATUS:
            self.status &= ~value
        elif address in REGISTER_MASKS:
            self.registers[address] = value & REGISTER_MASKS[address]

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_STATUS:
            return self.status
        return self.registers.get(address, 0)

    def tone(self, cycle, event, tag, tone_bin, data):
        if tag == TAG_IGNORE:
            return
        if self.grid is None:
            if tone_bin != 0:
                self.status |= STATUS_ORDER
                return
            self.grid = cycle % SLOT_CYCLES
        if cycle % SLOT_CYCLES != self.grid:
            self.status |= STATUS_SLOT
            return
        previous = self.previous
        self.previous = (tag, tone_bin)
        in_order = previous is not None and previous == (tag, tone_bin - 1)
        if tone_bin != 0 and not in_order:
            self.status |= STATUS_ORDER
            return
        self.accept(event, tag, tone_bin, data)

    def accept(self, event, tag, tone_bin, data):
        if tone_bin == 0:
            self.close_symbol()
            if tag == TAG_LTF1:
                self.start_packet()
            if tag == TAG_DATA and self.data_symbol is not None:
                self.data_symbol += 1
                self.open_symbol()
        if tag == TAG_LTF1:
            self.ltf1[tone_bin] = split_chains(data)
        elif tag == TAG_LTF2:
            sign = ltf.ltf_sign(tone_bin)
            a, b = front.despread(self.ltf1[tone_bin], split_chains(data), sign)
            self.qr[tone_bin] = front.factorize(a, b)
        elif tag == TAG_DATA and self.symbol is not None:
            self.data_tone(event, tone_bin, data)

    def start_packet(self):
        self.cfg = config_from_registers(self.registers)
        self.back = back.Back()
        self.back.start_packet(self.cfg)
        self.data_symbol = -1

    def open_symbol(self):
        bounds = unit_bounds(self.cfg)
        self.symbol = dict(
            number=self.data_symbol,
            parity=self.data_symbol % 2,
            records={},
            events={},
            bounds=bounds,
            last_event=None)

    def data_tone(self, event, tone_bin, data):
        symbol = self.symbol
        if symbol["bounds"] and tone_bin == symbol["bounds"][1]:
            symbol["last_event"] = event
        if not in_unit(self.cfg, tone_bin):
            return
        record = dict(front.normalize(self.qr[tone_bin], split_chains(data)))
        index = pilot_index(self.cfg, tone_bin)
        record["pilot"] = index is not None
        record["pilot_index"] = index
        record["parity"] = symbol["parity"]
        symbol["records"][tone_bin] = record
        symbol["events"][tone_bin] = event

    def close_symbol(self):
        symbol = self.symbol
        self.symbol = None
        if symbol is None or symbol["bounds"] is None:
            return
        if symbol["last_event"] is None:
            raise ValueError("data symbol %d lost the last tone of its unit" % symbol["number"])
        words = self.back.symbol(symbol["records"], symbol["parity"])
        first, last = symbol["bounds"]
        base = SLOT_CYCLES * (last - first)
        count = [0, 0]
        first_word = True
        for tone_bin, valid, llr in sorted(words):
            if not valid:
                continue
            for user in range(2):
                count[user] += valid >> user & 1
            self.expected.append(dict(
                event=symbol["events"][tone_bin],
                last_event=symbol["last_event"],
                base=base,
                first=first_word,
                valid=valid,
                bin=tone_bin,
                data=llr))
            first_word = False
        self.symbols.append(dict(number=symbol["number"], users=count))

    def cancel_symbol(self):
        """A reset keeps the words of a symbol whose unit has ended, for the part that leaves before it."""
        if self.symbol is not None and self.symbol["last_event"] is not None:
            self.close_symbol()
        self.symbol = None

    def finish(self):
        self.close_symbol()
