#!/usr/bin/env python3
"""Writes the testbench's case files under tests/cases from the top-level model."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from model.cse_model import *  # noqa: E402,F403

# Sequencer opcodes, as in the testbench
OP_RE = 0x01
OP_WAIT = 0x02
OP_SAMPLES = 0x03
OP_WAIT_SAMPLES = 0x04
OP_SYNC = 0x05
OP_ST_READY = 0x06
OP_SB_READY = 0x07
OP_CORE_RESET = 0x08
OP_CORE_RESET_LATER = 0x09
OP_RF_RESET = 0x0A
OP_WAIT_BEAT = 0x0B
OP_WAIT_STATUS = 0x0C
OP_RE_GAPS = 0x0D
OP_BLOCK = 0x0E
OP_QUIET = 0x0F
OP_LABEL = 0x11
OP_ALIGN_SAMPLES = 0x12
OP_LIMIT = 0x13
OP_FIGURE = 0x14
OP_WAIT_OFFER = 0x15
OP_END = 0xFF

READY_ON = 0
READY_OFF = 1
READY_RANDOM = 2
READY_STALLS = 3
READY_HOLD_AT = 4

FLAG_ORDERED = 1
FLAG_LANES = 2
FLAG_CAPTURE = 4

FIGURE_SAMPLE_CYCLES = 0
FIGURE_LANES = 1
FIGURE_FOLD_CYCLES = 2

# Status keys for OP_WAIT_STATUS: the packet type, or 8 + code for an error
def error_key(code):
    return 8 + code


class Case:
    """One bench run: the sequencer ops, the samples and the expected outputs.

    Every input is given to the model at the point where the bench sends it,
    and the packets that the model returns are expected in the current phase.
    A SYNC op waits until every packet and stream of its phase has come.
    """

    def __init__(self, name, lanes=4):
        self.name = name
        self.model = CseModel(lanes)
        self.ops = []
        self.sample_words = []
        self.entries = []
        self.soft = []
        self.phase = 0
        self.ordered = None
        self.held_errors = None
        self.captures = 0
        self.stream_hook = None
        self.collect()

    # Expectations

    def collect(self):
        for packet in self.model.take_packets():
            if packet.kind == ERROR and self.held_errors is not None:
                if packet.error_code in self.held_errors:
                    continue
                self.held_errors.add(packet.error_code)
            if packet.kind == PBCH_STREAM and self.stream_hook is not None:
                self.stream_hook(packet)
            if self.ordered is not None:
                self.ordered.append(packet)
            else:
                self.expect(packet)

    def begin_order(self):
        self.ordered = []

    def end_order(self):
        """Expect the held packets in the fixed order of types.

        The first one is already on the port when the others arrive, so it
        keeps its place.
        """
        packets, self.ordered = self.ordered, None
        rest = sorted(packets[1:], key=lambda packet: PACKET_PRIORITY.index(packet.kind))
        for packet in packets[:1] + rest:
            self.expect(packet, ordered=True)

    def expect(self, packet, ordered=False):
        for n, word in enumerate(packet.words()):
            flags = 0
            aux = 0
            if ordered and n == 0:
                flags |= FLAG_ORDERED
            if packet.lanes[n]:
                flags |= FLAG_LANES
            if packet.capture is not None and n == 1:
                flags |= FLAG_CAPTURE
                aux = packet.capture
            self.entries.append((flags, aux, self.phase, packet.masks[n], word))
        if packet.kind == PBCH_STREAM:
            self.soft.extend(packet.stream)

    # RE link

    def op(self, code, argument=0):
        self.ops.append((code << 56) | argument)

    def beat(self, word):
        self.op(OP_RE, word & ((1 << 40) - 1))
        self.model.beat(word)
        self.collect()

    def config(self, address, value):
        if isinstance(address, str):
            address = ADDRESS[address]
        self.beat(config_beat(address, value))

    def command(self, opcode, address=0):
        self.beat(command_beat(opcode, address))

    def read(self, address):
        if isinstance(address, str):
            address = ADDRESS[address]
        self.command(READ, address)

    def read_figure(self, address, figure):
        """READ a timing register and print its value as a figure."""
        slot = self.captures
        self.captures += 1
        self.model.beat(command_beat(READ, address))
        packets = self.model.take_packets()
        assert len(packets) == 1 and packets[0].kind == REG_VALUE
        packets[0].capture = slot
        self.op(OP_RE, command_beat(READ, address))
        self.expect(packets[0])
        self.sync()
        self.op(OP_FIGURE, (figure << 8) | slot)

    def symbol(self, header, res):
        self.beat(header)
        for i, q in res:
            self.beat(re_beat(i, q))

    # Samples

    def samples(self, block, period=16):
        for i, q in block:
            self.sample_words.append(((i & 0xFFF) << 12) | (q & 0xFFF))
        self.op(OP_SAMPLES, (period << 48) | len(block))
        self.model.samples(list(block))
        self.collect()

    def samples_ignored(self, block, period=16):
        """Samples that the block must ignore (in reset or with no search)."""
        for i, q in block:
            self.sample_words.append(((i & 0xFFF) << 12) | (q & 0xFFF))
        self.op(OP_SAMPLES, (period << 48) | len(block))

    def wait_samples(self):
        self.op(OP_WAIT_SAMPLES)

    # Control

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def quiet(self, cycles):
        self.op(OP_QUIET, cycles)

    def sync(self, label=None, watchdog=200000):
        if label:
            text = label.encode()[:7].ljust(7, b"\0")
            self.op(OP_LABEL, int.from_bytes(text, "big"))
        self.op(OP_SYNC, (self.phase << 32) | watchdog)
        self.phase += 1
        assert self.phase < 256

    def st_ready(self, mode, param=0):
        self.op(OP_ST_READY, (mode << 8) | param)

    def sb_ready(self, mode, param=0):
        self.op(OP_SB_READY, (mode << 8) | ((param & 0xFF) | ((param >> 8) << 16)))

    def hold_status(self):
        self.st_ready(READY_OFF)
        self.held_errors = set()

    def release_status(self):
        self.st_ready(READY_ON)
        self.held_errors = None

    def re_gaps(self, probability):
        self.op(OP_RE_GAPS, probability)

    def core_reset(self, hold=6):
        self.op(OP_CORE_RESET, hold)
        self.model.core_reset()
        self.collect()

    def rf_reset(self, hold):
        self.op(OP_RF_RESET, hold)
        self.model.rf_reset()
        self.collect()

    def wait_status(self, key, count):
        self.op(OP_WAIT_STATUS, (key << 32) | count)

    def limit(self, cycles):
        self.op(OP_LIMIT, cycles)

    # Files

    def write(self, root):
        self.op(OP_END)
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        note = "// generated by tests/gen_cases.py for the run %s\n" % self.name

        def dump(file_name, digits, words):
            with open(os.path.join(folder, file_name), "w") as out:
                out.write(note)
                out.write("%0*x\n" % (digits, len(words)))
                for word in words:
                    out.write("%0*x\n" % (digits, word))

        dump("ops.hex", 16, self.ops)
        dump("samples.hex", 6, self.sample_words)
        dump("status.hex", 24, [(flags << 88) | (aux << 80) | (phase << 64) | (mask << 32) | word
                                for flags, aux, phase, mask, word in self.entries])
        dump("soft.hex", 16, self.soft)
        return folder


# Runs

def run_registers(case):
    case.sync("reset")

    # Reset values
    for address in list(CONFIG_REGISTERS) + list(READ_ONLY) + [0x0A, 0x0F, 0x14, 0x80, 0xFF]:
        case.read(address)
    case.sync("defaults")

    # Writes, with bits above each field ignored
    writes = {
        "NCO_FREQ": 0xA5F00D, "PSS_HALFFRAMES": 0x3A07, "PSS_SHIFT": 0x2018,
        "SSS_NID2": 0xFC02, "SSS_FRAMES": 0x4780, "SSS_SHIFT": 0x7E9,
        "CELL_ID": 0xE1F7, "PBCH_PORTS": 0x5, "LLR_SHIFT": 0xDC, "STREAM_SHIFT": 0x3C,
    }
    for name, value in writes.items():
        case.config(name, value)
        case.read(name)
    case.sync("write")

    # Refused values keep the old one
    refused = [("PSS_HALFFRAMES", 0), ("PSS_HALFFRAMES", 0x100), ("PSS_SHIFT", 25),
               ("PSS_SHIFT", 31), ("SSS_NID2", 3), ("SSS_FRAMES", 0), ("SSS_FRAMES", 129),
               ("SSS_FRAMES", 255), ("CELL_ID", 504), ("CELL_ID", 511),
               ("STREAM_SHIFT", 5), ("STREAM_SHIFT", 7)]
    for name, value in refused:
        case.config(name, value)
        case.read(name)
        case.sync()
    for address in READ_ONLY:
        case.beat(config_beat(address, 1))
        case.read(address)
        case.sync()
    case.sync("refuse")

    # Edge values accepted
    for name, value in [("PSS_HALFFRAMES", 255), ("PSS_HALFFRAMES", 1), ("PSS_SHIFT", 24),
                        ("SSS_FRAMES", 128), ("SSS_FRAMES", 1), ("CELL_ID", 503),
                        ("STREAM_SHIFT", 4), ("NCO_FREQ", 0x8000), ("SSS_NID2", 0)]:
        case.config(name, value)
        case.read(name)
    case.sync("limits")

    # Unknown kinds and opcodes
    for kind in range(5, 16):
        case.beat(kind << 36 | 0x123456789 & ((1 << 36) - 1))
        case.sync()
    for opcode in [0] + list(range(6, 16)):
        case.command(opcode)
        case.sync()
    case.sync("kind")

    # Repeats of a waiting error are merged, other codes are not
    case.hold_status()
    case.beat(7 << 36)
    case.beat(12 << 36)
    case.config("SSS_NID2", 3)
    case.command(9)
    case.config("CELL_ID", 0x3FF)
    case.wait(200)
    case.release_status()
    case.sync("merge")

    # Stray REs and short symbols
    case.beat(re_beat(5, -5))
    case.sync()
    case.symbol(header_beat(SYMBOL_OTHER, 3, 1, 2), [(n, -n) for n in range(72)])
    case.beat(re_beat(1, 1))
    case.sync()
    case.beat(header_beat(SYMBOL_OTHER, 3, 1, 3))
    for n in range(10):
        case.beat(re_beat(n, n))
    case.read("CELL_ID")
    case.sync()
    case.beat(header_beat(SYMBOL_OTHER, 3, 1, 4))
    for n in range(71):
        case.beat(re_beat(n, 0))
    case.beat(header_beat(SYMBOL_OTHER, 3, 1, 5))
    for n in range(72):
        case.beat(re_beat(0, n))
    case.read("SSS_NID2")
    case.sync("re count")

    # The highest-priority packet waits on the port, then lower ones queue
    # behind it in reverse order of priority.
    case.hold_status()
    case.begin_order()
    case.beat(6 << 36)
    case.wait(50)
    case.read("CELL_ID")
    case.wait(50)
    case.config("PSS_SHIFT", 30)
    case.wait(100)
    case.end_order()
    case.release_status()
    case.sync("order")


RUNS = {
    "registers": run_registers,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("--lanes", type=int, default=4)
    arguments = parser.parse_args()

    for name in arguments.runs or RUNS:
        case = Case(name, arguments.lanes)
        RUNS[name](case)
        case.quiet(2000)
        folder = case.write(arguments.out)
        print("%s: %d ops, %d samples, %d status beats, %d soft-bit beats"
              % (folder, len(case.ops), len(case.sample_words), len(case.entries), len(case.soft)))


if __name__ == "__main__":
    main()
