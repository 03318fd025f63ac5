"""PSS correlation and root energies, bit-exact with cse_pss_corr.

Run from the repository root as python3 -m model.pss_corr IN_FILE OUT_FILE, where
every line of IN_FILE holds I and Q of one decimated sample in decimal, and
every line of OUT_FILE receives E0 E1 E2 of the same sample.
"""

import argparse

from model import gen_pss_tables

TAPS = gen_pss_tables.TAPS
SEGMENTS = 4
SEGMENT_TAPS = TAPS // SEGMENTS
ROOTS = len(gen_pss_tables.ROOTS)
UNITS = ROOTS * SEGMENTS
ENERGY_BITS = 24


def magnitude(a, b):
    a = abs(a)
    b = abs(b)
    return max(a, b) + (min(a, b) >> 1)


def segment_sum(window, root, segment):
    """P_(r,g), the window times the conjugate coefficients over 16 taps."""
    table = gen_pss_tables.PSS_COEF[root]
    total_i = 0
    total_q = 0
    for t in range(SEGMENT_TAPS * segment, SEGMENT_TAPS * (segment + 1)):
        w_i, w_q = window[t]
        c_i, c_q = table[t]
        total_i += w_i * c_i + w_q * c_q
        total_q += w_q * c_i - w_i * c_q
    return total_i, total_q


def window_energies(window):
    energies = []
    for root in range(ROOTS):
        energy = sum(magnitude(*segment_sum(window, root, segment)) for segment in range(SEGMENTS))
        assert 0 <= energy < (1 << ENERGY_BITS)
        energies.append(energy)
    return tuple(energies)


def root_energies(decimated):
    """(E0, E1, E2) for every decimated sample after a clear."""
    window = [(0, 0)] * TAPS
    energies = []
    for sample in decimated:
        window = window[1:] + [tuple(sample)]
        energies.append(window_energies(window))
    return energies


def sample_cycles(lanes):
    rounds = -(-UNITS // lanes)
    return SEGMENT_TAPS * rounds


def read_pairs(path):
    with open(path) as handle:
        return [tuple(int(word) for word in line.split()) for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.output, "w") as handle:
        for energies in root_energies(read_pairs(args.input)):
            handle.write(" ".join(str(value) for value in energies) + "\n")


if __name__ == "__main__":
    main()
