"""Figurine-CSE at its ports: the RE link, registers, commands and status packets.

The packet rules come from the Figurine-CSE interface. The arithmetic of each
search is left to the unit models, which this model only calls.
"""

# Beat kinds on the RE link
KIND_IDLE = 0
KIND_HEADER = 1
KIND_RE = 2
KIND_CONFIG = 3
KIND_COMMAND = 4

# Symbol types
SYMBOL_OTHER = 0
SYMBOL_PSS = 1
SYMBOL_SSS = 2
SYMBOL_PBCH = 3

# Commands
START_PSS = 1
START_SSS = 2
START_PBCH = 3
ABORT = 4
READ = 5

# Status packet types
RESET_DONE = 1
PSS_RESULT = 2
SSS_RESULT = 3
PBCH_STREAM = 4
ERROR = 5
REG_VALUE = 6

# Error codes
BAD_KIND = 1
BAD_CONFIG = 2
BUSY = 3
SAMPLE_GAP = 4
OVERRUN = 5
CUT = 6
RE_COUNT = 7
ABORTED = 8

# Status order when several packets wait at once
PACKET_PRIORITY = [RESET_DONE, ERROR, REG_VALUE, PSS_RESULT, SSS_RESULT, PBCH_STREAM]

RES_PER_SYMBOL = 72
FOLD_CYCLES = 240
SHORT_FOLD_CYCLES = 192
SOFT_BEATS = 240
SAMPLES_PER_HALF_FRAME = 9600
POSITIONS = 4800

UNITS = ("pss", "sss", "pbch")
ABORT_BIT = {"pss": 1, "sss": 2, "pbch": 4}

# address: (name, bits, reset, lowest, highest)
CONFIG_REGISTERS = {
    0x00: ("NCO_FREQ", 16, 0, 0, 0xFFFF),
    0x01: ("PSS_HALFFRAMES", 8, 1, 1, 255),
    0x02: ("PSS_SHIFT", 5, 0, 0, 24),
    0x03: ("SSS_NID2", 2, 0, 0, 2),
    0x04: ("SSS_FRAMES", 8, 1, 1, 128),
    0x05: ("SSS_SHIFT", 4, 0, 0, 15),
    0x06: ("CELL_ID", 9, 0, 0, 503),
    0x07: ("PBCH_PORTS", 2, 0, 0, 3),
    0x08: ("LLR_SHIFT", 4, 0, 0, 15),
    0x09: ("STREAM_SHIFT", 3, 0, 0, 4),
}
ADDRESS = {spec[0]: address for address, spec in CONFIG_REGISTERS.items()}

CAPABILITY = 0x10
PSS_SAMPLE_CYCLES = 0x11
PBCH_FOLD_CYCLES = 0x12
STATE = 0x13
READ_ONLY = (CAPABILITY, PSS_SAMPLE_CYCLES, PBCH_FOLD_CYCLES, STATE)

# Unit configuration, copied at each start
UNIT_REGISTERS = {
    "pss": ("NCO_FREQ", "PSS_HALFFRAMES", "PSS_SHIFT"),
    "sss": ("SSS_NID2", "SSS_FRAMES", "SSS_SHIFT"),
    "pbch": ("CELL_ID", "PBCH_PORTS", "LLR_SHIFT", "STREAM_SHIFT"),
}

FULL = 0xFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Beat builders

def idle_beat():
    return 0


def config_beat(address, value):
    return (KIND_CONFIG << 36) | ((address & 0xFF) << 28) | (value & 0xFFFFFF)


def command_beat(opcode, address=0):
    return (KIND_COMMAND << 36) | ((opcode & 0xF) << 32) | ((address & 0xFF) << 24)


def re_beat(i, q):
    return (KIND_RE << 36) | ((i & 0xFFF) << 12) | (q & 0xFFF)


def header_beat(kind, frame, subframe, symbol, target=0, core=0, last=0):
    return ((KIND_HEADER << 36) | ((last & 1) << 35) | ((kind & 7) << 32)
            | ((frame & 0x3FF) << 22) | ((subframe & 0xF) << 18)
            | ((symbol & 0xF) << 14) | ((target & 0x3FF) << 4) | ((core & 3) << 2))


def parse_header(word):
    kind = (word >> 32) & 7
    return {
        "last": (word >> 35) & 1,
        "type": kind if kind <= SYMBOL_PBCH else SYMBOL_OTHER,
        "frame": (word >> 22) & 0x3FF,
        "subframe": (word >> 18) & 0xF,
        "symbol": (word >> 14) & 0xF,
        "target": (word >> 4) & 0x3FF,
        "core": (word >> 2) & 3,
        "word": word & 0xFFFFFFFFF,
    }


class Packet:
    """One status packet, with a compare mask for each beat.

    Bits that the interface leaves open are masked out, so the bench checks
    only what is specified. `stream` holds the 240 soft-bit beats that follow
    a PBCH_STREAM packet. `lanes` marks a beat whose bits 3 to 0 must equal
    the correlator lane count that the first RESET_DONE reported, and
    `capture` a REG_VALUE payload that the bench keeps for a figure.
    """

    def __init__(self, kind, header, payload=(), masks=None):
        self.kind = kind
        self.header = header & 0xFFFFFF
        self.payload = list(payload)
        self.masks = masks or [FULL] * (1 + len(self.payload))
        self.stream = None
        self.lanes = [False] * (1 + len(self.payload))
        self.capture = None
        self.error_code = (header >> 16) & 0xFF if kind == ERROR else None

    def words(self):
        head = (self.kind << 28) | (len(self.payload) << 24) | self.header
        return [head] + self.payload

    def __repr__(self):
        return "Packet(%d, %06x, %s)" % (self.kind, self.header,
                                         ["%08x" % w for w in self.payload])


def error_packet(code, detail=0):
    packet = Packet(ERROR, (code << 16) | (detail & 0x3FF))
    packet.masks[0] = 0xFFFF03FF
    return packet


def reset_done_packet():
    packet = Packet(RESET_DONE, 0)
    packet.masks[0] = 0xFF000000
    packet.lanes[0] = True
    return packet


def reg_value_packet(address, value, exact=True):
    packet = Packet(REG_VALUE, address & 0xFF, [value & 0xFFFFFF])
    packet.masks = [0xFF0000FF, 0x00FFFFFF if exact else 0]
    return packet


def pss_beat(root, rank, position, exponent, mantissa, valid):
    if not valid:
        return (root << 30) | (rank << 28)
    return ((root << 30) | (rank << 28) | (position << 15) | (exponent << 11)
            | (mantissa << 1) | 1)


class CseModel:
    """The block at the ports, driven one event at a time.

    Inputs are RE beats, sample blocks and the two resets. Every status packet
    that the block must send is appended to `packets` in the order of the
    events that cause it.
    """

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.packets = []
        self.hold_streams = False
        self.core_reset()

    # Resets

    def core_reset(self):
        self.registers = {spec[0]: spec[2] for spec in CONFIG_REGISTERS.values()}
        self.running = {unit: False for unit in UNITS}
        self.config = {unit: {} for unit in UNITS}
        self.symbol = None
        self.pss_samples = []
        self.pss_needed = 0
        self.sss_symbols = []
        self.pbch = None
        self.sample_cycles_seen = False
        self.fold_cycles = 0
        self.pbch_full_copy = False
        self.emit(reset_done_packet())

    def rf_reset(self):
        if self.running["pss"]:
            self.running["pss"] = False
            self.pss_samples = []
            self.emit(error_packet(SAMPLE_GAP))

    # Output

    def emit(self, packet):
        self.packets.append(packet)

    def take_packets(self):
        packets, self.packets = self.packets, []
        return packets

    # RE link

    def beat(self, word):
        kind = (word >> 36) & 0xF

        if kind == KIND_RE:
            if self.symbol is None:
                self.emit(error_packet(RE_COUNT))
                return
            self.symbol[2].append((signed(word >> 12, 12), signed(word, 12)))
            if len(self.symbol[2]) == RES_PER_SYMBOL:
                header, unit, res = self.symbol
                self.symbol = None
                if unit is not None:
                    self.deliver(unit, header, res)
            return

        if kind == KIND_IDLE:
            return

        if self.symbol is not None:
            if self.symbol[1] == "pbch" and self.pbch is not None:
                self.pbch.symbol_cut()
            self.symbol = None
            self.emit(error_packet(RE_COUNT))

        if kind == KIND_HEADER:
            header = parse_header(word)
            self.symbol = (header, self.route(header), [])
        elif kind == KIND_CONFIG:
            self.write((word >> 28) & 0xFF, word & 0xFFFFFF)
        elif kind == KIND_COMMAND:
            self.command((word >> 32) & 0xF, (word >> 24) & 0xFF)
        else:
            self.emit(error_packet(BAD_KIND))

    def route(self, header):
        if header["type"] in (SYMBOL_PSS, SYMBOL_SSS) and self.running["sss"]:
            return "sss"
        if header["type"] == SYMBOL_PBCH and self.running["pbch"]:
            return "pbch"
        return None

    # Registers

    def write(self, address, value):
        if address not in CONFIG_REGISTERS:
            if address in READ_ONLY:
                self.emit(error_packet(BAD_CONFIG))
            return
        name, bits, _, lowest, highest = CONFIG_REGISTERS[address]
        field = value & ((1 << bits) - 1)
        if lowest <= field <= highest:
            self.registers[name] = field
        else:
            self.emit(error_packet(BAD_CONFIG))

    def read(self, address):
        if address in CONFIG_REGISTERS:
            return reg_value_packet(address, self.registers[CONFIG_REGISTERS[address][0]])
        if address == CAPABILITY:
            packet = reg_value_packet(address, self.lanes)
            packet.masks[1] = 0x00FFFFF0
            packet.lanes[1] = True
            return packet
        if address == STATE:
            state = sum(1 << n for n, unit in enumerate(UNITS) if self.running[unit])
            return reg_value_packet(address, state)
        if address == PSS_SAMPLE_CYCLES:
            from model.pss_corr import sample_cycles
            return reg_value_packet(address, sample_cycles(self.lanes) if self.sample_cycles_seen else 0)
        if address == PBCH_FOLD_CYCLES:
            return reg_value_packet(address, self.fold_cycles)
        return reg_value_packet(address, 0)

    # Commands

    def command(self, opcode, address):
        if opcode in (START_PSS, START_SSS, START_PBCH):
            unit = UNITS[opcode - START_PSS]
            if self.running[unit]:
                self.emit(error_packet(BUSY))
            else:
                self.start(unit)
        elif opcode == ABORT:
            self.abort()
        elif opcode == READ:
            self.emit(self.read(address))
        else:
            self.emit(error_packet(BAD_KIND))

    def start(self, unit):
        self.running[unit] = True
        self.config[unit] = {name: self.registers[name] for name in UNIT_REGISTERS[unit]}
        if unit == "pss":
            self.pss_samples = []
            self.pss_needed = self.config["pss"]["PSS_HALFFRAMES"] * SAMPLES_PER_HALF_FRAME
        elif unit == "sss":
            self.sss_symbols = []
        else:
            from model.pbch import PbchCombiner
            config = self.config["pbch"]
            self.pbch = PbchCombiner(config["CELL_ID"], config["PBCH_PORTS"],
                                     config["LLR_SHIFT"], config["STREAM_SHIFT"],
                                     hold_streams=self.hold_streams)

    def abort(self):
        stopped = 0
        for unit in UNITS:
            if self.running[unit]:
                stopped |= ABORT_BIT[unit]
                self.running[unit] = False
        if self.pbch is not None and stopped & ABORT_BIT["pbch"]:
            for event in self.pbch.abort():
                self.pbch_event(event)
            self.pbch = None
        self.pss_samples = []
        self.sss_symbols = []
        if stopped:
            self.emit(error_packet(ABORTED, stopped))

    # Units

    def samples(self, block):
        """Feed 1.92 Msps samples, (I, Q) pairs, that the block takes."""
        if not self.running["pss"]:
            return 0
        room = self.pss_needed - len(self.pss_samples)
        taken = list(block[:room])
        self.pss_samples.extend(taken)
        if len(self.pss_samples) == self.pss_needed:
            self.finish_pss()
        return len(taken)

    def finish_pss(self):
        from model.front_end import front_end
        from model.pss_corr import root_energies
        from model.pss_accum import pss_search
        config = self.config["pss"]
        decimated = front_end(self.pss_samples, signed(config["NCO_FREQ"], 16))
        energies = root_energies(decimated)
        candidates = pss_search(energies, config["PSS_HALFFRAMES"], config["PSS_SHIFT"])
        payload = [pss_beat(*entry) for entry in candidates]
        self.running["pss"] = False
        self.pss_samples = []
        self.sample_cycles_seen = True
        self.emit(Packet(PSS_RESULT, 0, payload))

    def deliver(self, unit, header, res):
        if unit == "sss":
            self.sss_symbol(header, res)
            return
        from model.pbch import slot_of
        ring, slot = slot_of(header["target"])
        held = self.pbch.slots[ring][slot]
        dropped = held is not None and held["frame"] == header["target"] and held["complete"]
        if header["core"] == 1:
            waiting = self.pbch.waiting
            self.pbch_full_copy = waiting is not None and waiting["target"] == header["target"]
        for event in self.pbch.symbol(header, res):
            self.pbch_event(event)
        if header["core"] == 3 and not dropped:
            self.fold_cycles = FOLD_CYCLES if self.pbch_full_copy else SHORT_FOLD_CYCLES

    def pbch_stream_done(self):
        """With held streams: the running stream has gone, and the next may start."""
        for event in self.pbch.stream_done():
            self.pbch_event(event)

    def sss_symbol(self, header, res):
        from model.sss import pair_symbols, sss_detect
        config = self.config["sss"]
        self.sss_symbols.append((header["type"], header["subframe"], res))
        observations = pair_symbols(self.sss_symbols)
        if len(observations) < 2 * config["SSS_FRAMES"]:
            return
        group, subframe, frequency, metric = sss_detect(
            observations, config["SSS_NID2"], config["SSS_FRAMES"], config["SSS_SHIFT"])
        self.running["sss"] = False
        self.sss_symbols = []
        cell = 3 * group + config["SSS_NID2"]
        payload = (group << 24) | (subframe << 23) | (frequency << 20) | (metric & 0xFFFF)
        self.emit(Packet(SSS_RESULT, cell, [payload]))

    def pbch_event(self, event):
        if event[0] == "stream":
            _, first_frame, ports_code, beats = event
            packet = Packet(PBCH_STREAM, ((ports_code & 3) << 10) | (first_frame & 0x3FF))
            packet.masks[0] = 0xFF000FFF
            packet.stream = list(beats)
            self.emit(packet)
        else:
            _, code, frame = event
            self.emit(error_packet(code, frame))
