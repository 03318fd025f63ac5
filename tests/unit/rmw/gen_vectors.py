#!/usr/bin/env python3
"""Request streams and expected words for the read-modify-write engine testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))

from model import rmw  # noqa: E402

# Word groups: updated, written, read-only, and those the priority test owns
UPDATE_WORDS = list(range(0, 6))
DIRECTED_WORDS = list(range(16, 24))
WRITE_WORDS = list(range(100, 116))
READ_WORDS = list(range(200, 216))
PRIORITY_WORDS = {300: 0, 301: 0, 302: 0x1111222233334444, 303: 0x0123456789ABCDEF, 304: 0x5555666677778888}


def random_word(word_format, generator):
    if word_format == rmw.PSS:
        exponent = generator.choice([0, 0, 0, 1, 2, 5, 8, 9, 9, 10, 14, 15])
        mantissas = [generator.choice([0, 1, 500, 1000, 1023, generator.randrange(1024)]) for _ in range(6)]
        return rmw.pss_pack(exponent, mantissas)
    lanes = [generator.choice([0, 1, 0x7FFF, 0x8000, 0xFFFF, 0xFF00, generator.randrange(65536)]) for _ in range(4)]
    return rmw.lanes_pack(lanes)


def random_operand(word_format, generator):
    if word_format == rmw.PSS:
        values = [generator.choice([0, 1, 2, 1023, 1000, generator.randrange(1024)]) for _ in range(6)]
        return rmw.pss_operand(values)
    if word_format == rmw.UNSIGNED:
        return rmw.lanes_pack([generator.choice([0, 1, 0x8000, 0xFFFF, generator.randrange(65536)]) for _ in range(4)])
    values = [generator.choice([0, 1, -1, 32767, -32768, 20000, -20000, generator.randrange(-32768, 32768)]) for _ in range(4)]
    return rmw.lanes_pack(values)


class Phase:
    def __init__(self, name):
        self.name = name
        self.updates = []
        self.writes = []
        self.reads = []


class Builder:
    def __init__(self, word_format, seed):
        self.word_format = word_format
        self.generator = random.Random(seed)
        self.bank = rmw.Bank(word_format)
        self.phases = []

    def phase(self, name):
        self.phases.append(Phase(name))
        return self.phases[-1]

    def update(self, phase, gap, address, operand=None, clear=False):
        if operand is None:
            operand = random_operand(self.word_format, self.generator)
        result = self.bank.update(address, operand, clear)
        phase.updates.append((gap, address, operand, int(clear), result))

    def write(self, phase, gap, address, data):
        self.bank.write(address, data)
        phase.writes.append((gap, address, data))

    def read(self, phase, gap, address):
        phase.reads.append((gap, address, self.bank.read(address)))

    def save(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "phases.txt"), "w") as index:
            for number, phase in enumerate(self.phases):
                index.write("%d %s\n" % (number, phase.name))
                stem = os.path.join(folder, "%02d_" % number)
                with open(stem + "upd.txt", "w") as lines:
                    for gap, address, operand, clear, result in phase.updates:
                        lines.write("%d %03x %016x %d %016x\n" % (gap, address, operand, clear, result))
                with open(stem + "wr.txt", "w") as lines:
                    for gap, address, data in phase.writes:
                        lines.write("%d %03x %016x\n" % (gap, address, data))
                with open(stem + "rd.txt", "w") as lines:
                    for gap, address, expected in phase.reads:
                        lines.write("%d %03x %016x\n" % (gap, address, expected))


def build(word_format, seed, random_updates):
    builder = Builder(word_format, seed)
    generator = builder.generator
    every_word = UPDATE_WORDS + DIRECTED_WORDS + WRITE_WORDS + READ_WORDS

    # Known contents
    phase = builder.phase("init")
    for address in every_word:
        builder.write(phase, 0, address, random_word(word_format, generator))

    # Same-word spacing: the second update's valid rises 1 to 8 cycles
    # after the first is accepted, alone or with other words between.
    phase = builder.phase("spacing")
    for spacing in range(1, 9):
        for between in range(3):
            word = DIRECTED_WORDS[(spacing + between) % 4]
            builder.update(phase, 2, word)
            for other in range(between):
                builder.update(phase, 0, DIRECTED_WORDS[4 + other])
            builder.update(phase, spacing - 1, word)
    for _ in range(12):
        builder.update(phase, 0, DIRECTED_WORDS[0])
    for address in READ_WORDS[:8]:
        builder.read(phase, 0, address)

    # Words near the limits of each format
    phase = builder.phase("preset")
    if word_format == rmw.PSS:
        builder.write(phase, 0, DIRECTED_WORDS[0], rmw.pss_pack(0, [1023, 0, 512, 511, 1, 1000]))
        builder.write(phase, 0, DIRECTED_WORDS[1], rmw.pss_pack(9, [1023] * 6))
        builder.write(phase, 0, DIRECTED_WORDS[2], rmw.pss_pack(15, [1023, 0, 1, 1022, 600, 7]))
        builder.write(phase, 0, DIRECTED_WORDS[3], rmw.pss_pack(14, [1000] * 6))
    else:
        signed = word_format == rmw.SIGNED
        top = 0x7FFF if signed else 0xFFFF
        builder.write(phase, 0, DIRECTED_WORDS[0], rmw.lanes_pack([top - 1, 0, top, 0x8000 if signed else 1]))

    phase = builder.phase("limits")
    if word_format == rmw.PSS:
        full = rmw.pss_operand([1023] * 6)
        for _ in range(3):
            builder.update(phase, 8, DIRECTED_WORDS[0], full)
            builder.update(phase, 0, DIRECTED_WORDS[0], rmw.pss_operand([1, 2, 3, 4, 5, 6]))
        builder.update(phase, 8, DIRECTED_WORDS[1], full)
        builder.update(phase, 0, DIRECTED_WORDS[1], full)
        for _ in range(4):
            builder.update(phase, 0, DIRECTED_WORDS[2], full)
            builder.update(phase, 0, DIRECTED_WORDS[3], full)
        builder.update(phase, 0, DIRECTED_WORDS[2], full, clear=True)
    else:
        for operand in ([1, 1, 1, 0xFFFF], [0x7FFF, 0x7FFF, 0, 0x8000], [0x8000, 0x8000, 0x8000, 0x8000]):
            builder.update(phase, 0, DIRECTED_WORDS[0], rmw.lanes_pack(operand))
        builder.update(phase, 0, DIRECTED_WORDS[0], rmw.lanes_pack([5, -5, 0x7FFF, -0x8000]), clear=True)

    # Long random run: updates on a few words, plain traffic on others
    phase = builder.phase("random")
    gaps = [0, 0, 0, 0, 1, 1, 2, 3, 4, 5, 6, 7, 9]
    for _ in range(random_updates):
        address = generator.choice(UPDATE_WORDS[:2] * 3 + UPDATE_WORDS)
        builder.update(phase, generator.choice(gaps), address, clear=(generator.random() < 0.08))
    for _ in range(random_updates // 5):
        builder.write(phase, generator.choice(gaps + [12, 20]), generator.choice(WRITE_WORDS),
                      random_word(word_format, generator))
    for _ in range(random_updates // 4):
        builder.read(phase, generator.choice(gaps + [12]), generator.choice(READ_WORDS))

    # Priority words are written by the testbench itself
    for address, data in PRIORITY_WORDS.items():
        builder.bank.write(address, data)

    # Read everything back
    phase = builder.phase("readback")
    for address in every_word + sorted(PRIORITY_WORDS):
        builder.read(phase, 0, address)

    return builder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--format", type=int, choices=[0, 1, 2], required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--updates", type=int, default=4000)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    build(arguments.format, arguments.seed + 17 * arguments.format, arguments.updates).save(arguments.out)


if __name__ == "__main__":
    main()
