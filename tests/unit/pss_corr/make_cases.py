"""PSS correlator test cases and their expected energies from the model."""

import cmath
import math
import random
import sys

from model import front_end, gen_pss_tables, pss_corr

SAMPLE_RATE = 1.92e6
NCO_STEP_HZ = SAMPLE_RATE / 65536

# Case flags, as the testbench reads them
CUT = 1
EARLY = 2


def quantize(value, scale):
    return (max(-2048, min(2047, round(value.real * scale))),
            max(-2048, min(2047, round(value.imag * scale))))


def pss_through_front_end(rng, root, offset_hz, count, start, scale):
    """Decimated samples of a PSS in noise, with the NCO set against the offset."""
    symbol = gen_pss_tables.pss_time(gen_pss_tables.ROOTS[root], 128)
    samples = []
    for n in range(2 * count):
        value = complex(rng.gauss(0, 0.5), rng.gauss(0, 0.5))
        if start <= n < start + len(symbol):
            value += 0.4 * symbol[n - start]
        value *= cmath.exp(2j * math.pi * offset_hz * n / SAMPLE_RATE)
        samples.append(quantize(value, scale))
    nco_freq = round(offset_hz / NCO_STEP_HZ) & 0xFFFF
    return front_end.front_end(samples, nco_freq)


def uniform(rng, count):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(count)]


def matched_extreme(root, count):
    """Full-scale samples that follow the signs of one root's coefficients."""
    table = gen_pss_tables.PSS_COEF[root]
    samples = []
    for n in range(count):
        c_i, c_q = table[n % pss_corr.TAPS]
        samples.append((2047 if c_i >= 0 else -2048, 2047 if c_q >= 0 else -2048))
    return samples


def main():
    directory = sys.argv[1]
    rng = random.Random(11)
    cases = [
        (pss_through_front_end(rng, 0, 4100.0, 260, 150, 300), EARLY),
        (pss_through_front_end(rng, 2, -2500.0, 200, 60, 1200), 0),
        (uniform(rng, 120), CUT),
        (matched_extreme(1, 130), 0),
        (uniform(rng, 90), EARLY | CUT),
        (matched_extreme(2, 70), 0),
    ]

    peak = 0
    with open(f"{directory}/cases.hex", "w") as case_file, \
         open(f"{directory}/samples.hex", "w") as sample_file, \
         open(f"{directory}/expected.hex", "w") as expected_file:
        for samples, flags in cases:
            energies = pss_corr.root_energies(samples)
            peak = max(peak, max(max(values) for values in energies))
            if flags & CUT:
                energies = energies[:-1]
            case_file.write(f"{flags:01x}{len(samples):04x}{len(energies):04x}\n")
            for i, q in samples:
                sample_file.write(f"{i & 0xFFF:03x}{q & 0xFFF:03x}\n")
            for values in energies:
                expected_file.write("".join(f"{value:06x}" for value in reversed(values)) + "\n")
        case_file.write("f" * 9 + "\n")
    print(f"{len(cases)} cases written to {directory}, largest energy {peak}")


if __name__ == "__main__":
    main()
