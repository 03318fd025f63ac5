"""PBCH combiner test cases and their expected outputs from the model."""

import cmath
import random
import sys

from model import pbch

# Operation codes, as the testbench reads them
OP_END = 0
OP_START = 1
OP_SYMBOL = 2
OP_ABORT = 3
OP_WAIT_IDLE = 4
OP_READY = 5
OP_HOLD_AT = 6
OP_RELEASE = 7
OP_WAIT_HELD = 8
OP_WAIT_OUTPUTS = 9
OP_CHECK_FOLD = 10
OP_WAIT_CYCLES = 11

NO_ZEROS = 240
PORT_CODE = {1: 1, 2: 2, 4: 3}


def op(code, argument=0):
    return (code << 56) | argument


def header_word(frame, subframe, symbol, target, core, last):
    return (((last & 1) << 35) | (3 << 32) | ((frame & 0x3FF) << 22) | ((subframe & 0xF) << 18)
            | ((symbol & 0xF) << 14) | ((target & 0x3FF) << 4) | ((core & 3) << 2))


def to_re(value):
    i = max(-2048, min(2047, round(value.real)))
    q = max(-2048, min(2047, round(value.imag)))
    return i, q


class Bench:
    """Operations for the testbench and the outputs that the model expects."""

    def __init__(self, rng):
        self.rng = rng
        self.ops = []
        self.streams = []
        self.errors = []
        self.in_flight = []
        self.model = None
        self.cell_id = 0
        self.channel = []
        self.noise = 0.0

    def start(self, cell_id, ports_mode, llr_shift, stream_shift, hold_streams=False):
        self.cell_id = cell_id
        self.model = pbch.PbchCombiner(cell_id, ports_mode, llr_shift, stream_shift, hold_streams)
        self.ops.append(op(OP_START, cell_id | (ports_mode << 9) | (llr_shift << 11) | (stream_shift << 15)))

    def ready(self, soft_percent, re_percent):
        self.ops.append(op(OP_READY, soft_percent | (re_percent << 8)))

    def wait_outputs(self):
        self.ops.append(op(OP_WAIT_OUTPUTS, len(self.streams) | (len(self.errors) << 16)))
        self.in_flight = []

    def events(self, events):
        for event in events:
            if event[0] == "stream":
                _, first, ports_code, beats = event
                self.streams.append({"announce": (ports_code << 10) | first, "zero_from": NO_ZEROS,
                                     "beats": beats})
                self.in_flight.append(first)
            else:
                _, code, frame = event
                self.errors.append((code, frame))

    def symbol(self, frame, subframe, target, core, last, grid, sync=True, count=72):
        """One PBCH symbol through the channel. With sync, wait first for every
        stream that the symbol's claim would overwrite. A count below 72 cuts
        the symbol short, as the link does before a new header."""
        ring, slot = pbch.slot_of(target)
        entry = self.model.slots[ring][slot]
        if sync and entry is not None and entry["frame"] != target:
            if any(pbch.stream_needs(first, entry["frame"]) for first in self.in_flight):
                self.wait_outputs()
        res = []
        for index in range(pbch.RES_PER_SYMBOL):
            value = complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
            for port, gain in enumerate(self.channel):
                i, q = grid[port][core][index]
                value += gain * complex(i, q)
            res.append(to_re(value))
        header = {"frame": frame, "subframe": subframe, "symbol": 7 + core, "target": target,
                  "core": core, "last": last}
        self.ops.append(op(OP_SYMBOL, header_word(frame, subframe, 7 + core, target, core, last)
                           | ((count % 72) << 40)))
        for i, q in res[:count]:
            self.ops.append(((i & 0xFFF) << 12) | (q & 0xFFF))
        if count < 72:
            self.model.symbol_cut()
        else:
            self.events(self.model.symbol(header, res))

    def copy(self, ports, bits, frame, subframe, target, last, sync=True, cores=range(4)):
        grid = pbch.pbch_reference_copy(self.cell_id, ports, target, bits)
        for core in cores:
            self.symbol(frame, subframe, target, core, last and core == 3, grid, sync)

    def frames(self, ports, codewords, first, count, check_fold=False, sync=True):
        for target in range(first, first + count):
            self.copy(ports, codewords[target // 4], target, 0, target & 0x3FF, True, sync)
            if check_fold:
                self.ops.append(op(OP_CHECK_FOLD, 240))

    def finish(self):
        self.wait_outputs()
        self.ops.append(op(OP_ABORT))
        self.ops.append(op(OP_WAIT_IDLE))
        self.events(self.model.abort())


def random_channel(rng, ports, magnitude):
    return [magnitude * cmath.exp(2j * cmath.pi * rng.random()) * rng.uniform(0.7, 1.0) for _ in range(ports)]


def codewords(rng, periods):
    return {period: [rng.randint(0, 1) for _ in range(1920)] for period in periods}


def llrs_of(beats):
    values = []
    for beat in beats:
        for n in range(8):
            value = (beat >> (8 * n)) & 0xFF
            values.append(value - 256 if value > 127 else value)
    return values


def build(rng):
    bench = Bench(rng)

    # One, two and four ports, flat channel with noise, frame numbers across
    # the ring wrap and the 10-bit wrap
    for ports, cell_id, first, llr_shift in ((1, 17, 40, 8), (2, 302, 511, 8), (4, 503, 1021, 7)):
        bench.ready(70, 85)
        bench.start(cell_id, PORT_CODE[ports], llr_shift, 1)
        bench.channel = random_channel(rng, ports, 220)
        bench.noise = 25.0
        words = codewords(rng, range(first // 4, (first + 4) // 4 + 1))
        bench.frames(ports, words, first, 4, check_fold=(ports == 1))
        bench.finish()

    # Automatic port count on a four-port cell
    bench.ready(100, 100)
    bench.start(88, 0, 7, 1)
    bench.channel = random_channel(rng, 4, 200)
    bench.noise = 20.0
    words = codewords(rng, range(50, 52))
    bench.frames(4, words, 200, 4, check_fold=True)
    bench.finish()
    assert bench.streams[-1]["announce"] >> 10 == 3

    # Irregular symbols, with a core symbol 0 whose next symbol is cut short, a
    # core symbol 0 of another target before a core symbol 1, a frame
    # completed with core symbols missing, and a copy of a complete frame
    bench.ready(80, 75)
    bench.start(145, 1, 8, 1)
    bench.channel = random_channel(rng, 1, 220)
    bench.noise = 25.0
    words = codewords(rng, range(24, 27))
    grid = {target: pbch.pbch_reference_copy(145, 1, target, words[target // 4]) for target in range(99, 106)}
    bench.symbol(99, 0, 99, 2, 1, grid[99])
    bench.frames(1, words, 100, 2)
    bench.copy(1, words[25], 102, 0, 102, False)
    bench.symbol(102, 0, 102, 0, 0, grid[102])
    bench.symbol(102, 0, 102, 2, 0, grid[102], count=30)
    bench.copy(1, words[25], 102, 0, 102, True, cores=(1, 2, 3))
    bench.copy(1, words[25], 103, 0, 103, False)
    bench.symbol(103, 0, 104, 0, 0, grid[104])
    bench.copy(1, words[25], 103, 0, 103, True, cores=(1, 2, 3))
    bench.copy(1, words[25], 103, 0, 103, True)
    bench.symbol(104, 0, 105, 0, 0, grid[105])
    bench.copy(1, words[26], 105, 0, 105, True, cores=(1, 2, 3))
    bench.copy(1, words[26], 104, 0, 104, True)
    bench.finish()
    assert [stream["announce"] & 0x3FF for stream in bench.streams[-2:]] == [100, 101]

    # Five copies of frame 8, two of them in subframe 9 of frame 7, where
    # the target crosses from ring 1 slot 3 to ring 0 slot 0
    bench.ready(60, 70)
    bench.start(1, 2, 8, 2)
    bench.channel = random_channel(rng, 2, 200)
    bench.noise = 30.0
    words = codewords(rng, range(1, 3))
    bench.frames(2, words, 5, 3)
    for copy in range(5):
        subframe = 9 if copy < 2 else 0
        frame = 7 if copy < 2 else 8
        bench.copy(2, words[2], frame, subframe, 8, copy == 4)
    bench.finish()

    # 40 ms boundary at each of the four frame offsets. Frames 32 to 38
    # give streams that start at 32, 33, 34 and 35, and only the first
    # holds one period.
    bench.ready(80, 90)
    bench.start(250, 2, 8, 0)
    bench.channel = random_channel(rng, 2, 200)
    bench.noise = 20.0
    words = codewords(rng, range(8, 10))
    first_stream = len(bench.streams)
    bench.frames(2, words, 32, 7)
    bench.finish()
    hypotheses = bench.streams[first_stream:]
    assert [stream["announce"] & 0x3FF for stream in hypotheses] == [32, 33, 34, 35]
    right = llrs_of(hypotheses[0]["beats"])
    assert all((value < 0) == bool(bit) for value, bit in zip(right, words[8]) if value != 0)
    wrong = llrs_of(hypotheses[1]["beats"])
    assert sum((value < 0) != bool(bit) for value, bit in zip(wrong, words[8])) > 600

    # A late stream overtaken by a claim. The started one is cut at beat 100
    # and the waiting one is dropped
    bench.ready(75, 80)
    bench.start(60, 1, 8, 1, hold_streams=True)
    bench.channel = random_channel(rng, 1, 220)
    bench.noise = 25.0
    words = codewords(rng, range(75, 77))
    bench.ops.append(op(OP_HOLD_AT, 100))
    bench.frames(1, words, 300, 5)
    cut_stream = bench.streams[-1]
    assert cut_stream["announce"] & 0x3FF == 300
    bench.ops.append(op(OP_WAIT_HELD))
    grid = pbch.pbch_reference_copy(60, 1, 311, words[76])
    bench.symbol(311, 0, 311, 2, 0, grid, sync=False)
    assert bench.errors[-2:] == [(pbch.CUT, 300), (pbch.OVERRUN, 301)]
    cut_stream["zero_from"] = 101
    bench.ops.append(op(OP_WAIT_OUTPUTS, (len(bench.streams) - 1) | (len(bench.errors) << 16)))
    bench.ops.append(op(OP_RELEASE))
    bench.events(bench.model.stream_done())
    bench.finish()

    # A stream held for five frames. Four more wait, the claim of its oldest
    # frame cuts it, and the next one due finds the queue full
    bench.ready(90, 90)
    bench.start(9, 1, 8, 1, hold_streams=True)
    bench.channel = random_channel(rng, 1, 220)
    bench.noise = 25.0
    words = codewords(rng, range(150, 153))
    bench.ops.append(op(OP_HOLD_AT, 100))
    bench.frames(1, words, 600, 4)
    cut_stream = bench.streams[-1]
    bench.ops.append(op(OP_WAIT_HELD))
    bench.frames(1, words, 604, 5, sync=False)
    assert bench.errors[-2:] == [(pbch.CUT, 600), (pbch.OVERRUN, 605)]
    cut_stream["zero_from"] = 101
    bench.ops.append(op(OP_WAIT_OUTPUTS, (len(bench.streams) - 1) | (len(bench.errors) << 16)))
    bench.ops.append(op(OP_RELEASE))
    for _ in range(4):
        bench.events(bench.model.stream_done())
    assert [stream["announce"] & 0x3FF for stream in bench.streams[-4:]] == [601, 602, 603, 604]
    bench.events(bench.model.stream_done())
    bench.finish()

    # Abort at beat 100 of a stream, then a new start with the automatic
    # port count on a two-port cell
    bench.ready(70, 80)
    bench.start(400, 2, 8, 1, hold_streams=True)
    bench.channel = random_channel(rng, 2, 200)
    bench.noise = 25.0
    words = codewords(rng, range(175, 177))
    bench.ops.append(op(OP_HOLD_AT, 100))
    bench.frames(2, words, 700, 4)
    bench.streams[-1]["zero_from"] = 101
    bench.ops.append(op(OP_WAIT_HELD))
    bench.ops.append(op(OP_ABORT))
    bench.events(bench.model.abort())
    bench.ops.append(op(OP_WAIT_CYCLES, 20))
    bench.ops.append(op(OP_RELEASE))
    bench.ops.append(op(OP_WAIT_IDLE))
    bench.wait_outputs()
    bench.start(400, 0, 8, 1)
    bench.frames(2, words, 704, 4)
    bench.finish()
    assert bench.streams[-1]["announce"] >> 10 == 2

    bench.ops.append(op(OP_END, len(bench.streams) | (len(bench.errors) << 16)))
    return bench


def write(directory, bench):
    with open(directory + "/ops.hex", "w") as out:
        for word in bench.ops:
            out.write("%016x\n" % word)
    with open(directory + "/streams.hex", "w") as out:
        for stream in bench.streams:
            out.write("%016x\n" % (stream["announce"] | (stream["zero_from"] << 16)))
            for beat in stream["beats"]:
                out.write("%016x\n" % beat)
    with open(directory + "/errors.hex", "w") as out:
        for code, frame in bench.errors:
            out.write("%016x\n" % ((code << 16) | frame))
        out.write("%016x\n" % 0)


def main():
    directory = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    bench = build(random.Random(seed))
    write(directory, bench)
    print("%d operations, %d streams, %d errors" % (len(bench.ops), len(bench.streams), len(bench.errors)))


if __name__ == "__main__":
    main()
