"""PSS accumulator and top-four peak search, bit-exact with cse_pss_accum.

Run from the repository root as python3 -m model.pss_accum ENERGY_FILE, where
every line of the file holds E0 E1 E2 of one decimated sample in decimal.
"""

import argparse

from model import rmw

POSITIONS = 4800
WORDS = POSITIONS // 2
BANKS = 5
ROWS = WORDS // BANKS
ROOTS = 3
RANKS = 4
NEAR = 2


def energy_value(energy, shift):
    return min(1023, energy >> shift)


def word_location(word):
    """Bank and row of an accumulator word."""
    return word % BANKS, word // BANKS


def circular_distance(first, second):
    distance = abs(first - second) % POSITIONS
    return min(distance, POSITIONS - distance)


class Tracker:
    """Best four (value, position, exponent, mantissa) of one root, best first."""

    def __init__(self):
        self.entries = []

    def offer(self, position, exponent, mantissa):
        value = mantissa << exponent
        if value == 0:
            return

        near = [entry for entry in self.entries if circular_distance(entry[1], position) <= NEAR]
        if any(entry[0] >= value for entry in near):
            return

        kept = [entry for entry in self.entries if entry not in near]
        rank = sum(1 for entry in kept if entry[0] >= value)
        if rank >= RANKS:
            return
        kept.insert(rank, (value, position, exponent, mantissa))
        self.entries = kept[:RANKS]

    def candidates(self, root):
        result = []
        for rank in range(RANKS):
            if rank < len(self.entries):
                _, position, exponent, mantissa = self.entries[rank]
                result.append((root, rank, position, exponent, mantissa, 1))
            else:
                result.append((root, rank, 0, 0, 0, 0))
        return result


def accumulate(energies, half_frames, shift, words=None):
    """Yield (word, result) for every update, in issue order."""
    assert 1 <= half_frames <= 255
    assert 0 <= shift <= 24
    assert len(energies) >= half_frames * POSITIONS
    words = words if words is not None else [0] * WORDS

    for half_frame in range(half_frames):
        base = half_frame * POSITIONS
        for word in range(WORDS):
            even = energies[base + 2 * word]
            odd = energies[base + 2 * word + 1]
            values = [energy_value(energy, shift) for energy in list(even) + list(odd)]
            operand = rmw.pss_operand(values)
            words[word] = rmw.add(rmw.PSS, words[word], operand, clear=(half_frame == 0))
            yield half_frame, word, words[word]


def pss_search(energies, half_frames, shift):
    """The 12 candidates (root, rank, position, exponent, mantissa, valid) in payload order."""
    trackers = [Tracker() for _ in range(ROOTS)]

    for half_frame, word, result in accumulate(energies, half_frames, shift):
        if half_frame != half_frames - 1:
            continue
        exponent, mantissas = rmw.pss_unpack(result)
        for parity in range(2):
            for root in range(ROOTS):
                trackers[root].offer(2 * word + parity, exponent, mantissas[3 * parity + root])

    candidates = []
    for root in range(ROOTS):
        candidates.extend(trackers[root].candidates(root))
    return candidates


def candidate_field(candidate):
    """Bits 27 to 0 of a PSS_RESULT payload beat."""
    _, _, position, exponent, mantissa, valid = candidate
    return (position << 15) | (exponent << 11) | (mantissa << 1) | valid


def candidates_bus(candidates):
    """The 336-bit candidates bus, entry 4r+k at bits 28(4r+k)+27 to 28(4r+k)."""
    bus = 0
    for index, candidate in enumerate(candidates):
        bus |= candidate_field(candidate) << (28 * index)
    return bus


def read_energies(path):
    energies = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields:
                energies.append(tuple(int(field, 0) for field in fields[:3]))
    return energies


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("energies")
    parser.add_argument("--half-frames", type=int, default=1)
    parser.add_argument("--shift", type=int, default=0)
    arguments = parser.parse_args()

    energies = read_energies(arguments.energies)
    for candidate in pss_search(energies, arguments.half_frames, arguments.shift):
        print("root %d rank %d position %4d exponent %2d mantissa %4d valid %d" % candidate)


if __name__ == "__main__":
    main()
