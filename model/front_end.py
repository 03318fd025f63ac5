"""NCO derotation and half-band decimation, bit-exact with cse_front_end.

Run from the repository root as python3 -m model.front_end NCO_FREQ IN_FILE OUT_FILE,
where every line of IN_FILE holds I and Q of one 1.92 Msps sample in decimal,
and OUT_FILE receives the decimated samples in the same form.
"""

import argparse

from model import gen_pss_tables

PHASE_BITS = 16
PHASE_MASK = (1 << PHASE_BITS) - 1
HALF_BAND = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)
HALF_BAND_SHIFT = 9
DEROTATION_SHIFT = 11


def saturate(value, bits=12):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def derotate(samples, nco_freq):
    """y_n = x_n (C - jS), with the phase taken before each increment."""
    phase = 0
    step = nco_freq & PHASE_MASK
    rounding = 1 << (DEROTATION_SHIFT - 1)
    derotated = []
    for x_i, x_q in samples:
        index = phase >> 8
        cos_value = gen_pss_tables.cosine(index)
        sin_value = gen_pss_tables.sine(index)
        y_i = saturate((x_i * cos_value + x_q * sin_value + rounding) >> DEROTATION_SHIFT)
        y_q = saturate((x_q * cos_value - x_i * sin_value + rounding) >> DEROTATION_SHIFT)
        derotated.append((y_i, y_q))
        phase = (phase + step) & PHASE_MASK
    return derotated


def decimate(derotated):
    """z_m from y_(2m+1) back to y_(2m-9), with zeros before the first sample."""
    rounding = 1 << (HALF_BAND_SHIFT - 1)
    decimated = []
    for newest in range(1, len(derotated), 2):
        sums = [rounding, rounding]
        for k, weight in enumerate(HALF_BAND):
            index = newest - k
            if weight == 0 or index < 0:
                continue
            for part in range(2):
                sums[part] += weight * derotated[index][part]
        decimated.append(tuple(saturate(value >> HALF_BAND_SHIFT) for value in sums))
    return decimated


def front_end(samples, nco_freq):
    """Decimated (I, Q) pairs of a sample list taken after a clear."""
    return decimate(derotate(samples, nco_freq))


def read_pairs(path):
    with open(path) as handle:
        return [tuple(int(word) for word in line.split()) for line in handle if line.strip()]


def write_pairs(path, pairs):
    with open(path, "w") as handle:
        for pair in pairs:
            handle.write(" ".join(str(value) for value in pair) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("nco_freq", type=lambda text: int(text, 0))
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    write_pairs(args.output, front_end(read_pairs(args.input), args.nco_freq))


if __name__ == "__main__":
    main()
