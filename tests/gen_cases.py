#!/usr/bin/env python3
"""Writes the testbench's case files under tests/cases from the top-level model."""

import argparse
import cmath
import math
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from model.cse_model import *  # noqa: E402,F403
from model import gen_pss_tables, pbch, pss_accum, sss  # noqa: E402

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
OP_RF_RESET_END = 0x16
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

    def __init__(self, name, lanes):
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
        self.symbol_gap = 0
        self.expected_packets = {}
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
        self.expected_packets.setdefault(packet.kind, []).append(packet)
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

    def symbol(self, header, res, re_gap=0):
        self.beat(header)
        for i, q in res:
            self.beat(re_beat(i, q))
            if re_gap:
                self.wait(re_gap)
        if self.symbol_gap:
            self.wait(self.symbol_gap)

    # Samples

    def samples(self, block, period=16):
        self.samples_ignored(block, period)
        self.feed_samples(block)

    def samples_ignored(self, block, period=16):
        """Samples that the model does not see: in reset, with no search, or fed later."""
        for i, q in block:
            self.sample_words.append(((i & 0xFFF) << 12) | (q & 0xFFF))
        self.op(OP_SAMPLES, (period << 48) | len(block))

    def feed_samples(self, block):
        self.model.samples(list(block))
        self.collect()

    def wait_samples(self):
        self.op(OP_WAIT_SAMPLES)

    # Control

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def quiet(self, cycles):
        self.op(OP_QUIET, cycles)

    def sync(self, label=None, watchdog=200000):
        if label:
            assert len(label) <= 7, label
            text = label.encode().ljust(7, b"\0")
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

    def model_packets_of(self, kind):
        return self.expected_packets.get(kind, [])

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


# Test signals

SAMPLE_RATE = 1.92e6
NCO_STEP_HZ = SAMPLE_RATE / 65536


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def pss_samples(count, cells, noise, offset_hz, seed):
    """1.92 Msps samples with a PSS symbol of each cell in every half-frame.

    A cell is (root, start, amplitude, every): the 128-sample symbol body
    begins at sample `start` of each half-frame, or only once at sample
    `start` when `every` is false. The whole signal is turned by offset_hz,
    as a carrier offset would.
    """
    rng = random.Random(seed)
    signal = [complex(rng.gauss(0, noise), rng.gauss(0, noise)) for _ in range(count)]
    for root, start, amplitude, every in cells:
        wave = gen_pss_tables.pss_time(gen_pss_tables.ROOTS[root], 128)
        peak = max(abs(value) for value in wave)
        bases = range(-SAMPLES_PER_HALF_FRAME, count, SAMPLES_PER_HALF_FRAME) if every else [0]
        for base in bases:
            for t, value in enumerate(wave):
                n = base + start + t
                if 0 <= n < count:
                    signal[n] += amplitude * value / peak
    step = 2 * math.pi * offset_hz / SAMPLE_RATE
    return [(clip12((value * cmath.exp(1j * step * n)).real),
             clip12((value * cmath.exp(1j * step * n)).imag))
            for n, value in enumerate(signal)]


def pss_peak_position(start):
    """Grid position of the energy peak of a PSS body starting at sample `start`."""
    return (start // 2 + 65) % POSITIONS


def carrier_samples(count, amplitude, nco):
    """A carrier at the offset that NCO_FREQ = nco removes, in exact phase steps."""
    samples = []
    for n in range(count):
        angle = 2 * math.pi * ((n * nco) & 0xFFFF) / 65536
        samples.append((clip12(amplitude * math.cos(angle)), clip12(amplitude * math.sin(angle))))
    return samples


def peak_rules_used(samples, halfframes, shift, nco=0):
    """Which top-four rules the last half-frame of a search exercises.

    The counts come from watching the model's tracker: a better value that
    replaces kept neighbours, an equal value next to a kept one, a neighbour
    found across the 4799-to-0 wrap, and energies clamped to 1023.
    """
    from model import front_end, pss_corr
    energies = pss_corr.root_energies(front_end.front_end(samples, nco))
    used = {"replaced": 0, "tie": 0, "wrap": 0, "clamped": 0}
    original = pss_accum.Tracker.offer

    def offer(tracker, position, exponent, mantissa):
        value = mantissa << exponent
        near = [entry for entry in tracker.entries
                if pss_accum.circular_distance(entry[1], position) <= pss_accum.NEAR]
        if value and near and all(entry[0] < value for entry in near):
            used["replaced"] += 1
        if value and any(entry[0] == value and abs(entry[1] - position) == 1 for entry in near):
            used["tie"] += 1
        if value and any(abs(entry[1] - position) > pss_accum.NEAR for entry in near):
            used["wrap"] += 1
        return original(tracker, position, exponent, mantissa)

    pss_accum.Tracker.offer = offer
    try:
        pss_accum.pss_search(energies, halfframes, shift)
    finally:
        pss_accum.Tracker.offer = original
    last = energies[(halfframes - 1) * POSITIONS:halfframes * POSITIONS]
    used["clamped"] = sum(1 for energy in last for value in energy if value >> shift > 1023)
    return used


def sss_pair(case, frame, subframe, nid2, group, rng, label=None, phase_step=0.0,
             amplitude=700.0, noise=250.0, re_gap=0):
    """An SSS symbol and the PSS symbol after it, in the order the modem sends them.

    `label` is the subframe that the headers give, which differs from the true
    one when the modem's frame timing is off by half a frame.
    """
    label = subframe if label is None else label
    channel = sss.ramp_channel(rng.uniform(-math.pi, math.pi), rng.uniform(-0.02, 0.02))
    sss_res, pss_res = sss.received_pair(nid2, group, subframe, amplitude, channel,
                                         phase_step, noise, rng)
    case.symbol(header_beat(SYMBOL_SSS, frame, label, 5), sss_res, re_gap)
    case.symbol(header_beat(SYMBOL_PSS, frame, label, 6), pss_res)


def other_symbol(case, frame, subframe, symbol, rng, kind=SYMBOL_OTHER):
    res = [(rng.randint(-600, 600), rng.randint(-600, 600)) for _ in range(RES_PER_SYMBOL)]
    case.symbol(header_beat(kind, frame, subframe, symbol), res)


class PbchCell:
    """A cell's PBCH as received: coded bits per 40 ms period, port gains and noise."""

    def __init__(self, cell_id, ports, seed, amplitude=300.0, noise=40.0, gains=None):
        self.cell_id = cell_id
        self.ports = ports
        self.rng = random.Random(seed)
        self.amplitude = amplitude
        self.noise = noise
        self.gains = gains or [cmath.exp(1j * self.rng.uniform(-math.pi, math.pi)) * (1 - 0.15 * port)
                               for port in range(ports)]
        self.periods = {}

    def bits(self, frame):
        period = (frame & 0x3FF) // 4
        if period not in self.periods:
            self.periods[period] = [self.rng.randint(0, 1) for _ in range(pbch.STREAM_LLRS)]
        return self.periods[period]

    def copy(self, frame):
        """The four core symbols of one copy for target `frame`, as 72 (I, Q) REs each."""
        grids = pbch.pbch_reference_copy(self.cell_id, self.ports, frame & 0x3FF, self.bits(frame))
        symbols = []
        for core in range(4):
            res = []
            for index in range(RES_PER_SYMBOL):
                value = sum(complex(*grids[port][core][index]) * self.gains[port]
                            for port in range(self.ports))
                value = value * self.amplitude + complex(self.rng.gauss(0, self.noise),
                                                         self.rng.gauss(0, self.noise))
                res.append((clip12(value.real), clip12(value.imag)))
            symbols.append(res)
        return symbols

    def check_stream(self, packet, stream_shift=0):
        """The stream that starts on a 40 ms boundary must give back the coded bits."""
        first = packet.header & 0x3FF
        if first % 4:
            return False
        bits = self.bits(first)
        for index in range(pbch.STREAM_LLRS):
            value = (packet.stream[index // 8] >> (8 * (index % 8))) & 0xFF
            value = value - 256 if value > 127 else value
            assert value != 0 and (value < 0) == bool(bits[index]), (first, index, value)
        return True


def pbch_copy(case, cell, target, frame, subframe, symbol, last=False, cores=range(4)):
    symbols = cell.copy(target)
    for core in cores:
        case.symbol(header_beat(SYMBOL_PBCH, frame, subframe, symbol + core, target & 0x3FF,
                                core, last and core == max(cores)), symbols[core])


def pbch_frame(case, cell, target, copies):
    """Copies of one target frame as LTE-M FDD sends them: the first in subframe 9
    of the frame before, the rest in subframe 0, the last with the last flag."""
    for n in range(copies):
        last = n == copies - 1
        if n == 0 and copies > 1:
            pbch_copy(case, cell, target, target - 1, 9, 3, last)
        else:
            pbch_copy(case, cell, target, target, 0, 3 if n < copies - 1 else 7, last)


def configure_pbch(case, cell_id, ports_mode, llr_shift, stream_shift):
    case.config("CELL_ID", cell_id)
    case.config("PBCH_PORTS", ports_mode)
    case.config("LLR_SHIFT", llr_shift)
    case.config("STREAM_SHIFT", stream_shift)


def stop_pbch(case):
    case.command(ABORT)
    case.sync()
    case.wait(100)
    case.read(STATE)
    case.sync()


def held_stream_zeros(case, beat):
    """The running stream keeps beats up to the held one and is zero after it."""
    start = len(case.soft) - SOFT_BEATS
    for index in range(start + beat + 1, len(case.soft)):
        case.soft[index] = 0


def start_pss(case, halfframes, shift, nco=0):
    case.config("NCO_FREQ", nco)
    case.config("PSS_HALFFRAMES", halfframes)
    case.config("PSS_SHIFT", shift)
    case.command(START_PSS)
    # The search numbers its positions from the first sample after the start,
    # so no sample is sent before STATE shows it running.
    case.read(STATE)
    case.sync()


# Runs

def run_registers(case):
    case.sync("reset")

    # Reset values
    for address in list(CONFIG_REGISTERS) + list(READ_ONLY) + [0x0A, 0x0F, 0x14, 0x80, 0xFF]:
        case.read(address)
    case.sync("default")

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
    case.sync("recount")

    # An idle beat inside a symbol neither counts nor closes it, and config
    # beats to unknown addresses are ignored.
    case.beat(header_beat(SYMBOL_SSS, 4, 0, 5))
    for n in range(72):
        case.beat(re_beat(n, 3))
        if n in (0, 35, 70):
            case.beat(idle_beat())
    for address in (0x0A, 0x0F, 0x14, 0x80, 0xFF):
        case.beat(config_beat(address, 0xFFFFFF))
    case.read(0x0A)
    case.read("NCO_FREQ")
    case.sync("quiet")

    # BUSY for each running unit, ABORT of all three, and ABORT of none
    case.command(ABORT)
    case.read(STATE)
    case.sync()
    case.command(START_SSS)
    case.command(START_PBCH)
    case.command(START_PSS)
    case.read(STATE)
    case.sync()
    for opcode in (START_SSS, START_PBCH, START_PSS):
        case.command(opcode)
        case.read(STATE)
        case.sync()
    case.command(ABORT)
    case.wait(100)
    case.read(STATE)
    case.sync("busy")

    # Errors of other codes while an ERROR header waits on the port are not
    # merged into it.
    case.hold_status()
    case.beat(9 << 36)
    case.wait(50)
    case.config("SSS_FRAMES", 128)
    case.command(START_SSS)
    case.command(START_SSS)
    case.beat(re_beat(1, 2))
    case.command(ABORT)
    case.wait(100)
    case.release_status()
    case.sync("codes")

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


def run_pss(case):
    case.limit(2000000)
    case.sync("reset")

    # A single root 0 burst peaks at position 0 of the second half-frame, with
    # its neighbour at 4799 of the first, so the peak crosses the wrap. It
    # clamps at 1023, and positions 0 and 1 share a word with equal mantissas.
    # Three weaker root 1 cells repeat in both half-frames. They are placed so
    # that root 1 keeps even positions in banks that the other PSS cases miss.
    samples = pss_samples(2 * SAMPLES_PER_HALF_FRAME,
                          [(0, 9470, 450, False), (1, 3001, 250, True), (1, 7005, 220, True),
                           (1, 1018, 260, True)],
                          120, 0, 3)
    used = peak_rules_used(samples, 2, 6)
    assert all(used.values()), used

    start_pss(case, 2, 6)
    half = SAMPLES_PER_HALF_FRAME

    # Config beats in mid-search must not reach the running search.
    case.samples(samples[:half])
    case.config("PSS_SHIFT", 0)
    case.config("PSS_HALFFRAMES", 1)
    case.config("NCO_FREQ", 0x1234)
    case.samples(samples[half:])
    case.wait_samples()
    case.sync("pss", watchdog=20000)

    case.read(PSS_SAMPLE_CYCLES)
    case.read(STATE)
    case.read("PSS_SHIFT")
    case.sync("after")

    # A full-scale carrier at +361.7 kHz, which NCO_FREQ 12345 turns into a
    # constant. Every position then has nearly the same energy, and the
    # candidates rest on the rounding of the sine table entries that the
    # phase walk reads, so one entry off by a few LSB moves them.
    nco = 12345
    start_pss(case, 1, 10, nco)
    case.samples(carrier_samples(SAMPLES_PER_HALF_FRAME, 2000, nco))
    case.wait_samples()
    case.sync("carrier", watchdog=20000)
    case.read(STATE)
    case.sync("stopped")


def run_rf_reset(case):
    case.limit(1400000)
    case.sync("reset")

    samples = pss_samples(7000, [(2, 5200, 500, True)], 120, 1500, 11)
    nco = round(1500 / NCO_STEP_HZ)

    # An rf reset in mid-half-frame stops the search with SAMPLE_GAP, and the
    # samples that follow it must not finish it.
    start_pss(case, 1, 6, nco)
    case.samples(samples[:4000])
    case.wait_samples()
    case.samples_ignored(samples[4000:6000])
    case.hold_status()
    case.beat(11 << 36)
    case.wait(3000)
    case.rf_reset(40)
    case.wait(200)
    case.release_status()
    case.wait_samples()
    case.sync("gap", watchdog=20000)
    case.quiet(2000)
    case.read(STATE)
    case.sync("stopped")

    # A START_PSS while the sample side is held in reset starts the search and
    # stops it at once. The first sample after the release comes in the first
    # rf_clk cycle, while no search runs, and must change nothing.
    case.op(OP_RF_RESET, (1 << 40) | 600)
    case.wait(100)
    case.command(START_PSS)
    case.model.rf_reset()
    case.collect()
    case.op(OP_ALIGN_SAMPLES)
    case.samples_ignored(samples[6000:7000])
    case.op(OP_RF_RESET_END)
    case.wait_samples()
    case.read(STATE)
    case.sync("held", watchdog=20000)

    # A START_PSS a few cycles after rf_rst_n rises still finds the sample
    # side in reset, because the rf logic leaves reset three rf_clk edges
    # after the port. It stops with SAMPLE_GAP.
    case.op(OP_RF_RESET, (1 << 40) | 20)
    case.op(OP_RF_RESET_END)
    case.wait(7)
    case.command(START_PSS)
    case.model.rf_reset()
    case.collect()
    case.wait(100)
    case.read(STATE)
    case.sync("late", watchdog=20000)

    # The next search runs normally. Its cell is weak against a shift of 15,
    # so only its peak and the strongest cross terms stay above zero, and
    # roots 0 and 1 end with empty ranks.
    quiet_samples = pss_samples(SAMPLES_PER_HALF_FRAME, [(2, 7800, 500, True)], 8, 1500, 12)
    start_pss(case, 1, 15, nco)
    case.samples(quiet_samples)
    case.wait_samples()
    case.sync("pss", watchdog=20000)
    case.read(STATE)
    case.sync("after")
    payload = case.model_packets_of(PSS_RESULT)[-1].payload
    kept = [sum(beat & 1 for beat in payload[4 * root:4 * root + 4]) for root in range(3)]
    assert 0 < kept[0] < 4 and 0 < kept[1] < 4 and kept[2] > 0, kept


# Cut SSS symbols sent during one observation of the flood case, about 8,000
# beats, which outlast its walks of frequency hypothesis 0
FLOOD_SYMBOLS = 110


def run_sss(case):
    case.limit(600000)
    case.sync("reset")
    rng = random.Random(5)

    case.config("SSS_NID2", 2)
    case.config("SSS_SHIFT", 9)
    case.config("SSS_FRAMES", 129)
    case.read("SSS_FRAMES")
    case.sync("refuse")

    # One frame: the pair of subframe 0 and the pair of subframe 5, with the
    # PSS turned by pi/8 against its SSS, and symbols of other types around
    # them that the detector must not take.
    case.command(START_SSS)
    other_symbol(case, 500, 0, 4, rng)
    sss_pair(case, 500, 0, 2, 131, rng, phase_step=math.pi / 8)
    other_symbol(case, 500, 0, 8, rng, SYMBOL_PBCH)
    case.config("SSS_NID2", 0)
    case.config("SSS_SHIFT", 0)
    other_symbol(case, 500, 4, 5, rng, SYMBOL_SSS)
    # The second SSS symbol trickles in while the first observation is worked,
    # so that its RE writes meet the metric updates on the bank port.
    sss_pair(case, 500, 5, 2, 131, rng, phase_step=math.pi / 8, re_gap=300)
    other_symbol(case, 501, 0, 5, rng, SYMBOL_SSS)
    case.sync("sss", watchdog=150000)

    case.read(STATE)
    case.read("SSS_NID2")
    case.sync("after")

    # Back-to-back observations of a strong cell. After each of the first
    # three pairs, SSS symbols cut short after 71 REs come at the full link
    # rate, so RE writes meet most metric updates of frequency hypothesis 0
    # on the bank port. A cut symbol is never stored, so its header does not
    # wait for the observation.
    case.config("SSS_NID2", 1)
    case.config("SSS_SHIFT", 9)
    case.config("SSS_FRAMES", 2)
    case.command(START_SSS)
    case.hold_status()
    for frame, subframe in [(510, 0), (510, 5), (511, 0), (511, 5)]:
        sss_pair(case, frame, subframe, 1, 150, rng, phase_step=-math.pi / 4,
                 amplitude=900, noise=150)
        if (frame, subframe) == (511, 5):
            break
        for _ in range(FLOOD_SYMBOLS):
            case.beat(header_beat(SYMBOL_SSS, frame, subframe, 5))
            for _ in range(RES_PER_SYMBOL - 1):
                case.beat(re_beat(rng.randint(-700, 700), rng.randint(-700, 700)))
    case.wait(200)
    case.release_status()
    case.sync("flood", watchdog=200000)
    result = case.model_packets_of(SSS_RESULT)[-1].payload[0]
    assert result >> 20 == 150 << 4, hex(result)


def run_pbch_ports(case):
    case.limit(300000)
    case.sync("reset")

    # Fixed port counts, then the automatic choice on cells of one, two and
    # four ports, each over four frames so that one stream comes out
    settings = [(1, 1, 17, 8), (2, 2, 254, 8), (3, 4, 503, 7),
                (0, 2, 88, 8), (0, 4, 3, 7), (0, 1, 460, 8)]
    for mode, ports, cell_id, llr_shift in settings:
        cell = PbchCell(cell_id, ports, seed=cell_id)
        configure_pbch(case, cell_id, mode, llr_shift, 2)
        case.command(START_PBCH)
        for target in range(40, 44):
            pbch_frame(case, cell, target, 2)
            if target == 40:
                configure_pbch(case, 500, (mode + 1) % 4, 0, 0)
        case.sync("mode%d-%d" % (mode, ports))
        case.read(PBCH_FOLD_CYCLES)
        stop_pbch(case)

    # A core symbol 0 cut short on the link leaves the copy 24 words short.
    cell = PbchCell(9, 2, seed=9)
    configure_pbch(case, 9, 2, 8, 2)
    case.command(START_PBCH)
    pbch_frame(case, cell, 50, 1)
    case.wait(1000)
    case.read(PBCH_FOLD_CYCLES)
    symbols = cell.copy(51)
    case.beat(header_beat(SYMBOL_PBCH, 51, 0, 7, 51, 0))
    for i, q in symbols[0][:30]:
        case.beat(re_beat(i, q))
    for core in (1, 2, 3):
        case.symbol(header_beat(SYMBOL_PBCH, 51, 0, 7 + core, 51, core), symbols[core])
    # The register changes at the end of the core symbol 3 burst, which a
    # READ on the link does not wait for.
    case.wait(1000)
    case.read(PBCH_FOLD_CYCLES)
    case.sync("short")

    # A copy that stops after core symbol 2 counts for nothing, so the whole
    # copy after it reads 240 again.
    pbch_copy(case, cell, 52, 52, 0, 3, cores=[0, 1, 2])
    pbch_copy(case, cell, 52, 52, 0, 7, last=True)
    case.wait(1000)
    case.read(PBCH_FOLD_CYCLES)
    case.sync("partial")
    stop_pbch(case)


def run_pbch_boundary(case):
    case.limit(400000)
    case.sync("reset")
    cell = PbchCell(301, 2, seed=9)
    right = []
    case.stream_hook = lambda packet: right.append(cell.check_stream(packet))

    # The first frame sent lies at each of the four offsets from a 40 ms
    # boundary. The numbers cross 1023 to 0, and the subframe-9 copies cross
    # slot and ring boundaries. Frames take 2, 3 or 5 copies, and one frame
    # ends with the last flag on core symbol 0.
    for offset, first in enumerate([1020, 1021, 1022, 1023]):
        configure_pbch(case, 301, 2, 8, 3)
        case.command(START_PBCH)
        for n in range(7):
            target = (first + n) & 0x3FF
            copies = (2, 3, 5, 2, 3, 2, 2)[n]
            if offset == 2 and n == 4:
                pbch_frame(case, cell, target, 1)
                pbch_copy(case, cell, target, target, 0, 7, last=True, cores=[0])
                pbch_copy(case, cell, target, target, 0, 8, cores=[1, 2, 3])
            else:
                pbch_frame(case, cell, target, copies)
        case.sync("offset%d" % offset)
        stop_pbch(case)
    case.stream_hook = None
    assert right.count(True) == 4 and len(right) == 16, right


def run_abort(case):
    case.limit(200000)
    case.sync("reset")
    cell = PbchCell(77, 2, seed=77)

    # ABORT while beat 100 waits on the port: the stream goes on to 240
    # beats, zero after beat 100, with no CUT error.
    configure_pbch(case, 77, 2, 8, 2)
    case.command(START_PBCH)
    case.sb_ready(READY_HOLD_AT, 100)
    for target in range(200, 204):
        pbch_frame(case, cell, target, 2)
    case.op(OP_WAIT_OFFER)
    case.command(ABORT)
    held_stream_zeros(case, 100)
    case.wait_status(error_key(ABORTED), 1)
    case.wait(200)
    case.sb_ready(READY_ON)
    case.sync("abort", watchdog=50000)
    case.wait(100)
    case.read(STATE)
    case.sync("stopped")

    # A new start gives whole, correct streams.
    configure_pbch(case, 78, 2, 8, 2)
    cell = PbchCell(78, 2, seed=78)
    case.command(START_PBCH)
    for target in range(204, 209):
        pbch_frame(case, cell, target, 2)
    case.sync("restart")


def run_overrun(case):
    case.limit(300000)
    case.sync("reset")
    cell = PbchCell(5, 1, seed=5)
    case.model.hold_streams = True

    # The first stream holds at beat 30, within its oldest frame, while frames
    # go on: four more streams wait, the fifth finds the queue full, the claim
    # of frame 8 after the oldest cuts the held stream, and the next claim
    # overruns the oldest waiting one.
    configure_pbch(case, 5, 1, 8, 2)
    case.command(START_PBCH)
    case.sb_ready(READY_HOLD_AT, 30)
    for target in range(600, 604):
        pbch_frame(case, cell, target, 2)
    case.op(OP_WAIT_OFFER)

    # The status link is held with an error on the port meanwhile, so the
    # OVERRUN and CUT events are not merged into it, and the later OVERRUNs
    # merge into the first and keep its frame.
    case.hold_status()
    case.beat(13 << 36)
    for target in range(604, 611):
        pbch_frame(case, cell, target, 2)
    held_stream_zeros(case, 30)
    case.wait(200)
    case.release_status()
    case.wait(200)
    case.sb_ready(READY_ON)
    for _ in range(4):
        case.model.pbch_stream_done()
        case.collect()
    case.sync("overrun", watchdog=60000)
    case.model.hold_streams = False


def run_core_reset(case):
    case.limit(300000)
    case.sync("reset")
    cell = PbchCell(140, 4, seed=140)

    # A core reset while beat 100 of a stream is on the port and a REG_VALUE
    # waits on the status link. Neither may move in reset, RESET_DONE comes
    # first, and a READ offered in the first cycle after the reset is taken.
    configure_pbch(case, 140, 3, 7, 2)
    case.command(START_PBCH)
    for target in range(10, 14):
        pbch_frame(case, cell, target, 2)
    case.op(OP_WAIT_BEAT, 80)
    case.st_ready(READY_OFF)
    case.op(OP_RE, command_beat(READ, ADDRESS["CELL_ID"]))
    case.op(OP_WAIT_BEAT, 100)
    case.core_reset(6)
    case.st_ready(READY_ON)
    case.read(STATE)
    case.read("CELL_ID")
    case.read(PBCH_FOLD_CYCLES)
    case.sync("beat100")

    configure_pbch(case, 140, 3, 7, 2)
    case.command(START_PBCH)
    for target in range(14, 18):
        pbch_frame(case, cell, target, 2)
    case.sync("again")

    # A core reset in mid-traffic on the RE link, with the SSS and PBCH units
    # taking symbols that give no result. The beat after the block is offered
    # while the block is in reset.
    rng = random.Random(3)
    case.config("SSS_FRAMES", 128)
    case.command(START_SSS)
    case.op(OP_CORE_RESET_LATER, (5 << 32) | 900)
    case.op(OP_BLOCK, 1)
    for frame in range(20, 23):
        sss_pair(case, frame, 0, 0, 40, rng)
        pbch_copy(case, cell, frame + 1, frame, 9, 3)
        other_symbol(case, frame, 2, 1, rng)
    case.op(OP_BLOCK, 0)
    case.model.core_reset()
    case.collect()
    case.read(STATE)
    case.read("SSS_FRAMES")
    case.sync("midlink")

    # More core resets at staggered points of mixed traffic, so that one of
    # them finds each accumulator engine with work in flight. Whole results
    # must follow.
    for delay in (350, 620, 1130, 1501, 1877, 2333):
        configure_pbch(case, 140, 3, 7, 2)
        case.config("SSS_FRAMES", 128)
        case.command(START_PBCH)
        case.command(START_SSS)
        case.op(OP_CORE_RESET_LATER, (5 << 32) | delay)
        case.op(OP_BLOCK, 1)
        pbch_copy(case, cell, 31, 31, 0, 3)
        sss_pair(case, 31, 0, 0, 40, rng)
        pbch_copy(case, cell, 32, 31, 9, 3)
        pbch_copy(case, cell, 33, 32, 9, 3)
        case.op(OP_BLOCK, 0)
        case.model.core_reset()
        case.collect()
        case.read(STATE)
        case.sync()
    case.sync("storm")

    configure_pbch(case, 140, 3, 7, 2)
    case.config("SSS_NID2", 1)
    case.config("SSS_SHIFT", 9)
    case.command(START_PBCH)
    case.command(START_SSS)
    sss_pair(case, 40, 0, 1, 99, rng)
    for target in range(40, 44):
        pbch_frame(case, cell, target, 2)
    sss_pair(case, 40, 5, 1, 99, rng)
    case.sync("results", watchdog=150000)


def run_ready(case):
    case.limit(400000)
    case.sync("reset")
    cell = PbchCell(222, 2, seed=222)
    rng = random.Random(8)
    configure_pbch(case, 222, 2, 8, 2)
    case.command(START_PBCH)

    # Single-cycle drops on both output links and gaps on the RE link, then
    # long stalls. Each frame adds a stream and a burst of REG_VALUE packets.
    case.re_gaps(40)
    for target in range(300, 303):
        pbch_frame(case, cell, target, 2)
    target = 303
    for mode, param in [(READY_RANDOM, 128), (READY_RANDOM, 230), (READY_STALLS, 6)]:
        case.st_ready(mode, param)
        case.sb_ready(mode, param)
        for _ in range(2):
            pbch_frame(case, cell, target, 2)
            target += 1
            for _ in range(12):
                case.read(rng.choice(list(CONFIG_REGISTERS) + [CAPABILITY, STATE]))
            case.sync(watchdog=100000)
    case.st_ready(READY_ON)
    case.sb_ready(READY_ON)
    case.re_gaps(0)
    case.sync("ready")


def run_workload(case):
    case.limit(800000)
    case.sync("reset")
    rng = random.Random(21)

    # One cell: PSS root 1 at a known position with a 7.53 kHz carrier offset
    # that NCO_FREQ removes, its SSS group 77 with the modem's half-frame
    # labels swapped, and its PBCH on two ports.
    nid2 = 1
    group = 77
    cell_id = 3 * group + nid2
    pss_start_sample = 4426
    offset_hz = 7532.0
    nco = round(offset_hz / NCO_STEP_HZ)
    samples = pss_samples(SAMPLES_PER_HALF_FRAME, [(nid2, pss_start_sample, 400, True)],
                          120, offset_hz, 21)
    cell = PbchCell(cell_id, 2, seed=cell_id)

    case.config("SSS_NID2", nid2)
    case.config("SSS_FRAMES", 2)
    case.config("SSS_SHIFT", 9)
    configure_pbch(case, cell_id, 0, 8, 3)
    case.command(START_SSS)
    case.command(START_PBCH)
    start_pss(case, 1, 7, nco)

    # Samples at the modem's rate for the whole half-frame, with every other
    # search fed at the same time. Sixteen frames of REs are spread over it,
    # one symbol about every 1,300 cycles.
    case.samples_ignored(samples, period=16)
    case.symbol_gap = 1000
    frame = 900
    for n in range(16):
        pbch_copy(case, cell, frame, frame, 0, 3, cores=[0, 1])
        if n < 2:
            sss_pair(case, frame, 0, nid2, group, rng, label=5, phase_step=-math.pi / 8)
        else:
            other_symbol(case, frame, 0, 5, rng)
        pbch_copy(case, cell, frame, frame, 0, 7, cores=[2, 3])
        for copy in range(3):
            pbch_copy(case, cell, frame, frame, 0, 7, last=(copy == 2))
        if n < 2:
            sss_pair(case, frame, 5, nid2, group, rng, label=0, phase_step=-math.pi / 8)
        other_symbol(case, frame, 5, 2, rng)
        pbch_copy(case, cell, frame + 1, frame, 9, 3)
        frame += 1
    case.symbol_gap = 0

    case.feed_samples(samples)
    case.wait_samples()
    case.sync("search", watchdog=100000)

    case.read(STATE)
    case.sync()
    case.read_figure(PSS_SAMPLE_CYCLES, FIGURE_SAMPLE_CYCLES)
    case.read_figure(CAPABILITY, FIGURE_LANES)
    case.read_figure(PBCH_FOLD_CYCLES, FIGURE_FOLD_CYCLES)
    case.sync("figures")

    candidates = [beat for beat in case.model_packets_of(PSS_RESULT)[0].payload]
    best = (candidates[4 * nid2] >> 15) & 0x1FFF
    assert abs(best - pss_peak_position(pss_start_sample)) <= 1, best


RUNS = {
    "workload": run_workload,
    "pbch_ports": run_pbch_ports,
    "pbch_boundary": run_pbch_boundary,
    "abort": run_abort,
    "overrun": run_overrun,
    "core_reset": run_core_reset,
    "ready": run_ready,
    "sss": run_sss,
    "pss": run_pss,
    "rf_reset": run_rf_reset,
    "registers": run_registers,
}


def rtl_lanes():
    """CORR_LANES as cse_top sets it, which sign-off elaborates."""
    with open(os.path.join(os.path.dirname(HERE), "rtl", "cse_top.sv")) as source:
        found = re.search(r"parameter\s+int\s+CORR_LANES\s*=\s*(\d+)", source.read())
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("--lanes", type=int, default=rtl_lanes())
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
