"""Front-end test cases and their expected outputs from the model."""

import cmath
import math
import random
import sys

from model import front_end, gen_pss_tables

SAMPLE_RATE = 1.92e6
NCO_STEP_HZ = SAMPLE_RATE / 65536

# Case flags, as the testbench reads them
CUT = 1
DENSE = 2
WITH_CLEAR = 4


def quantize(value, scale):
    return (max(-2048, min(2047, round(value.real * scale))),
            max(-2048, min(2047, round(value.imag * scale))))


def pss_in_noise(rng, root, offset_hz, count, start, scale):
    symbol = gen_pss_tables.pss_time(gen_pss_tables.ROOTS[root], 128)
    samples = []
    for n in range(count):
        value = complex(rng.gauss(0, 0.5), rng.gauss(0, 0.5))
        if start <= n < start + len(symbol):
            value += 0.4 * symbol[n - start]
        value *= cmath.exp(2j * math.pi * offset_hz * n / SAMPLE_RATE)
        samples.append(quantize(value, scale))
    return samples


def uniform(rng, count):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(count)]


def filter_extreme(rng, count, output):
    """Random samples, except that output m sees the sign of every tap at full scale."""
    samples = uniform(rng, count)
    newest = 2 * output + 1
    for k, weight in enumerate(front_end.HALF_BAND):
        if weight:
            level = 2047 if weight > 0 else -2048
            samples[newest - k] = (level, -level - 1)
    return samples


def main():
    directory = sys.argv[1]
    rng = random.Random(5)
    cases = []
    offset = 3000.0
    cases.append((pss_in_noise(rng, 1, offset, 600, 200, 200), round(offset / NCO_STEP_HZ), 0))
    offset = -7300.0
    cases.append((pss_in_noise(rng, 2, offset, 400, 100, 900), round(offset / NCO_STEP_HZ) & 0xFFFF, DENSE))
    cases.append((uniform(rng, 300), rng.randrange(65536), CUT))
    cases.append((uniform(rng, 301), rng.randrange(65536), WITH_CLEAR | DENSE))
    cases.append((filter_extreme(rng, 60, 20), 0, 0))
    cases.append((uniform(rng, 250), 0x8000, CUT | DENSE))
    cases.append((uniform(rng, 200), 0x7FFF, WITH_CLEAR))

    with open(f"{directory}/cases.hex", "w") as case_file, \
         open(f"{directory}/samples.hex", "w") as sample_file, \
         open(f"{directory}/expected.hex", "w") as expected_file:
        for samples, nco_freq, flags in cases:
            outputs = front_end.front_end(samples, nco_freq)
            if flags & CUT:
                # the clear comes before the last output leaves the pipeline
                assert len(samples) % 2 == 0
                outputs = outputs[:-1]
            case_file.write(f"{flags:01x}{nco_freq:04x}{len(samples):04x}{len(outputs):04x}\n")
            for i, q in samples:
                sample_file.write(f"{i & 0xFFF:03x}{q & 0xFFF:03x}\n")
            for i, q in outputs:
                expected_file.write(f"{i & 0xFFF:03x}{q & 0xFFF:03x}\n")
        case_file.write("f" * 13 + "\n")
    print(f"{len(cases)} cases written to {directory}")


if __name__ == "__main__":
    main()
