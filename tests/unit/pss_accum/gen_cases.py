#!/usr/bin/env python3
"""Energy streams and expected candidates for the PSS accumulator testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))

from model import pss_accum  # noqa: E402

POSITIONS = pss_accum.POSITIONS
FULL_SCALE = (1 << 24) - 1


def placed(values, shift, low_bits):
    """Energies whose value after the shift is the one given."""
    return [(value << shift) | (low_bits & ((1 << shift) - 1)) for value in values]


def rule_case(generator):
    """One half-frame, shift 2, a tracker rule on each root."""
    shift = 2
    roots = [[0] * POSITIONS for _ in range(3)]

    # Root 0: the worked example, then weaker noise far away
    for position, value in [(10, 800), (20, 600), (30, 550), (40, 450), (100, 500), (101, 700), (102, 900)]:
        roots[0][position] = value
    for position in range(200, POSITIONS, 7):
        roots[0][position] = generator.randrange(1, 400)

    # Root 1: an equal pair on one word, and a peak across the wrap
    for position, value in [(0, 300), (1000, 700), (1001, 700), (2000, 650), (3000, 640), (4798, 100), (4799, 400)]:
        roots[1][position] = value

    # Root 2: a saturated run, then ties with kept entries
    for position in range(500, 505):
        roots[2][position] = -1
    for position, value in [(2000, 800), (2500, 800), (3000, 800)]:
        roots[2][position] = value

    energies = []
    for position in range(POSITIONS):
        triple = []
        for root in range(3):
            value = roots[root][position]
            triple.append(FULL_SCALE if value < 0 else placed([value], shift, generator.randrange(4))[0])
        energies.append(tuple(triple))

    expected = {
        0: [(102, 900), (10, 800), (20, 600), (30, 550)],
        1: [(1000, 700), (2000, 650), (3000, 640), (4799, 400)],
        2: [(500, 1023), (503, 1023), (2000, 800), (2500, 800)],
    }
    result = pss_accum.pss_search(energies, 1, shift)
    for root, rank, position, exponent, mantissa, valid in result:
        assert valid and (position, mantissa << exponent) == expected[root][rank], (root, rank, position)
    return energies, 1, shift


def random_case(generator, half_frames, shift):
    """Noise below a value of 300 with strong positions, some across the wrap."""
    scale = 300 << shift
    peaks = {generator.randrange(POSITIONS): generator.randrange(3) for _ in range(12)}
    peaks.update({POSITIONS - 1: 0, 0: 0, POSITIONS - 2: 1, 1: 1})
    energies = []
    for _ in range(half_frames):
        for position in range(POSITIONS):
            triple = [generator.randrange(scale) for _ in range(3)]
            if position in peaks:
                triple[peaks[position]] = min(FULL_SCALE, generator.randrange(320, 1200) << shift)
            energies.append(tuple(triple))
    return energies, half_frames, shift


def sparse_case(generator):
    """One half-frame in which root 0 has no peak, root 1 one and root 2 two."""
    energies = [(0, 0, 0)] * POSITIONS
    energies[1234] = (0, 700 << 3, 0)
    energies[77] = (0, 0, 90 << 3)
    energies[3900] = (0, 0, 1 << 3)
    return energies, 1, 3


def write_case(folder, name, energies, half_frames, shift, spacing, abort_after=0, abort_delay=0, stem=None):
    stem = stem or name
    energy_path = os.path.join(folder, stem + "_energy.txt")
    expected_path = os.path.join(folder, stem + "_expected.txt")
    with open(energy_path, "w") as lines:
        for triple in energies:
            lines.write("%06x %06x %06x\n" % triple)
    full = len(energies) >= half_frames * POSITIONS
    with open(expected_path, "w") as lines:
        if full:
            candidates = pss_accum.pss_search(energies, half_frames, shift)
        else:
            candidates = [(0, 0, 0, 0, 0, 0)] * 12
        for candidate in candidates:
            lines.write("%07x\n" % pss_accum.candidate_field(candidate))
    return "%s %d %d %d %d %d %d %s %s\n" % (name, half_frames, shift, spacing, abort_after, abort_delay,
                                             len(energies), energy_path, expected_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    # Fields: name, half-frames, shift, largest gap between energy pulses
    # (1 for every cycle), pulses before an abort (0 for none), cycles from
    # the last of them to the abort, pulse count, energy and expected files
    cases = []
    energies, half_frames, shift = rule_case(generator)
    cases.append(write_case(arguments.out, "rules", energies, half_frames, shift, 4))

    energies, half_frames, shift = sparse_case(generator)
    cases.append(write_case(arguments.out, "sparse", energies, half_frames, shift, 1))

    energies, half_frames, shift = random_case(generator, 2, 6)
    cases.append(write_case(arguments.out, "two_half_frames", energies, half_frames, shift, 3))

    energies, half_frames, shift = random_case(generator, 3, 0)
    cases.append(write_case(arguments.out, "abort", energies[:3001], half_frames, shift, 2, 3001))

    energies, half_frames, shift = random_case(generator, 1, 11)
    cases.append(write_case(arguments.out, "after_abort", energies, half_frames, shift, 5))

    energies, half_frames, shift = random_case(generator, 3, 5)
    cases.append(write_case(arguments.out, "full_rate", energies, half_frames, shift, 1))

    # An abort at every cycle around the end of a search, so that one of
    # them meets the last insert: each search ends with done or stopped.
    energies, half_frames, shift = random_case(generator, 1, 4)
    for delay in range(14):
        cases.append(write_case(arguments.out, "late_abort_%d" % delay, energies, half_frames, shift, 1,
                                len(energies), delay, stem="late_abort"))

    with open(os.path.join(arguments.out, "cases.txt"), "w") as index:
        index.writelines(cases)


if __name__ == "__main__":
    main()
