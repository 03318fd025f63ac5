"""SSS detector, bit-exact with cse_sss.

Run from the repository root as python3 -m model.sss (or python3 model/sss.py)
to check the FHT form of the correlation against the direct sums and to
detect a noisy test cell.
"""

import argparse
import cmath
import math
import random

RES_PER_SYMBOL = 72
FIRST_INDEX = 5
SUBCARRIERS = 62
HALF = 31

GROUPS = 168
HYPOTHESES = 2
FREQUENCIES = 5
METRICS = GROUPS * HYPOTHESES * FREQUENCIES

PSS_ROOTS = (25, 29, 34)
LEVEL = 127
H_SHIFT = 8
Z_SHIFT = 9
Z_LIMIT = 4095
Y_SHIFT = 7
METRIC_LIMIT = 255
SUM_LIMIT = 65535

SYMBOL_PSS = 1
SYMBOL_SSS = 2


# Arithmetic shared with the RTL

def round_shift(value, shift):
    """Divide by 2**shift, rounding to nearest with ties away from zero."""
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def saturate(value, limit):
    return max(-limit, min(limit, value))


def nearest(value):
    """Nearest integer, ties away from zero. cos(2 pi / 3) makes exact ties, which
    float error would otherwise split between the two phases that share them."""
    magnitude = abs(value)
    whole = math.floor(magnitude)
    if abs(magnitude - whole - 0.5) < 1e-9:
        rounded = whole + 1
    else:
        rounded = math.floor(magnitude + 0.5)
    return int(rounded) if value >= 0 else -int(rounded)


# Sequences of TS 36.211, section 6.11.2

def m_sequence(taps):
    """31 bits of x(i+5) = sum of x(i+t) over taps, mod 2, from x(0..4) = 0,0,0,0,1."""
    x = [0, 0, 0, 0, 1]
    for i in range(26):
        x.append(sum(x[i + tap] for tap in taps) % 2)
    return x


S_TILDE = m_sequence((2, 0))
C_TILDE = m_sequence((3, 0))
Z_TILDE = m_sequence((4, 2, 1, 0))


def signed_bit(bit):
    return 1 - 2 * bit


def group_shifts(group):
    """(m0, m1) of a cell identity group."""
    q_prime = group // 30
    q = (group + q_prime * (q_prime + 1) // 2) // 30
    m_prime = group + q * (q + 1) // 2
    m0 = m_prime % 31
    m1 = (m0 + m_prime // 31 + 1) % 31
    return m0, m1


def sss_sequence(nid2, group, subframe):
    """d(n), n = 0..61, as +1 or -1, for the true subframe 0 or 5."""
    m0, m1 = group_shifts(group)
    d = [0] * SUBCARRIERS
    for n in range(HALF):
        s0 = signed_bit(S_TILDE[(n + m0) % 31])
        s1 = signed_bit(S_TILDE[(n + m1) % 31])
        c0 = signed_bit(C_TILDE[(n + nid2) % 31])
        c1 = signed_bit(C_TILDE[(n + nid2 + 3) % 31])
        z1_m0 = signed_bit(Z_TILDE[(n + m0 % 8) % 31])
        z1_m1 = signed_bit(Z_TILDE[(n + m1 % 8) % 31])
        if subframe == 0:
            d[2 * n] = s0 * c0
            d[2 * n + 1] = s1 * c1 * z1_m0
        else:
            d[2 * n] = s1 * c0
            d[2 * n + 1] = s0 * c1 * z1_m1
    return d


def pss_sequence(nid2):
    """d_u(n), n = 0..61, unquantized."""
    root = PSS_ROOTS[nid2]
    values = []
    for n in range(SUBCARRIERS):
        if n <= 30:
            values.append(cmath.exp(-1j * math.pi * root * n * (n + 1) / 63))
        else:
            values.append(cmath.exp(-1j * math.pi * root * (n + 1) * (n + 2) / 63))
    return values


def pss_phase(nid2, n):
    """k with d_u(n) = exp(-j 2 pi k / 63)."""
    index = n if n <= 30 else n + 1
    return PSS_ROOTS[nid2] * (index * (index + 1) // 2) % 63


PSS_PHASE_TABLE = [(nearest(LEVEL * math.cos(2 * math.pi * k / 63)),
                    -nearest(LEVEL * math.sin(2 * math.pi * k / 63))) for k in range(63)]

ROTATIONS = [(nearest(LEVEL * math.cos(f * math.pi / 8)),
              nearest(LEVEL * math.sin(f * math.pi / 8))) for f in range(-2, 3)]


def pss_quantized(nid2):
    return [PSS_PHASE_TABLE[pss_phase(nid2, n)] for n in range(SUBCARRIERS)]


# Coherent combining

def subcarriers(res):
    if len(res) != RES_PER_SYMBOL:
        raise ValueError("a symbol has 72 REs")
    return res[FIRST_INDEX:FIRST_INDEX + SUBCARRIERS]


def combine(sss_res, pss_res, nid2):
    """z(n) = S(n) conj(H(n)) with H(n) = P(n) conj(d_u(n)), both rounded, z clipped."""
    combined = []
    for (s_re, s_im), (p_re, p_im), (d_re, d_im) in zip(
            subcarriers(sss_res), subcarriers(pss_res), pss_quantized(nid2)):
        h_re = round_shift(p_re * d_re + p_im * d_im, H_SHIFT)
        h_im = round_shift(p_im * d_re - p_re * d_im, H_SHIFT)
        z_re = saturate(round_shift(s_re * h_re + s_im * h_im, Z_SHIFT), Z_LIMIT)
        z_im = saturate(round_shift(s_im * h_re - s_re * h_im, Z_SHIFT), Z_LIMIT)
        combined.append((z_re, z_im))
    return combined


def rotated(combined, f_index):
    """y_f(n), the real part of z(n) exp(+j f pi / 8) with f = f_index - 2."""
    r_re, r_im = ROTATIONS[f_index]
    return [round_shift(z_re * r_re - z_im * r_im, Y_SHIFT) for z_re, z_im in combined]


# Metrics

def metric_index(group, h, f_index):
    return (group * HYPOTHESES + h) * FREQUENCIES + f_index


def clamp_metric(correlation, shift):
    return max(0, min(METRIC_LIMIT, correlation >> shift))


def observation_metrics(label, sss_res, pss_res, nid2, shift):
    """The 1,680 metrics that one observation adds, by metric index."""
    if label not in (0, 5):
        raise ValueError("an observation is labelled subframe 0 or 5")
    combined = combine(sss_res, pss_res, nid2)
    sequences = {}
    for group in range(GROUPS):
        for subframe in (0, 5):
            sequences[group, subframe] = sss_sequence(nid2, group, subframe)
    metrics = [0] * METRICS
    for f_index in range(FREQUENCIES):
        y = rotated(combined, f_index)
        for group in range(GROUPS):
            for h in range(HYPOTHESES):
                true_subframe = label if h == 0 else 5 - label
                d = sequences[group, true_subframe]
                correlation = sum(value * sign for value, sign in zip(y, d))
                metrics[metric_index(group, h, f_index)] = clamp_metric(correlation, shift)
    return metrics


def sss_metric_sums(observations, nid2, frames, shift):
    """The 16-bit sums in bank rows 0 to 419 after the first 2F observations."""
    sums = [0] * METRICS
    for label, sss_res, pss_res in observations[:2 * frames]:
        metrics = observation_metrics(label, sss_res, pss_res, nid2, shift)
        sums = [min(SUM_LIMIT, total + metric) for total, metric in zip(sums, metrics)]
    return sums


def best_metric(sums):
    """(group, h, f_index, metric) of the largest sum, the lowest index on a tie."""
    index = max(range(METRICS), key=lambda i: (sums[i], -i))
    group, rest = divmod(index, HYPOTHESES * FREQUENCIES)
    h, f_index = divmod(rest, FREQUENCIES)
    return group, h, f_index, sums[index]


def sss_detect(observations, nid2, frames, shift):
    """Detection over 2 x frames observations of (subframe_label, sss_res, pss_res).

    Each res is the list of 72 (I, Q) pairs of a symbol, indexed by beat_index.
    Returns (group, h, f_index, metric), or None while fewer than 2 x frames
    observations are given.
    """
    if len(observations) < 2 * frames:
        return None
    return best_metric(sss_metric_sums(observations, nid2, frames, shift))


def pair_symbols(symbols):
    """Observations that the detector forms from a run of (type, subframe, res) symbols.

    An SSS symbol of subframe 0 or 5 waits for the next PSS symbol, a later SSS
    symbol replaces it, and a PSS symbol with no SSS waiting is ignored.
    """
    observations = []
    waiting = None
    for symbol_type, subframe, res in symbols:
        if symbol_type == SYMBOL_SSS and subframe in (0, 5):
            waiting = (subframe, res)
        elif symbol_type == SYMBOL_PSS and waiting is not None:
            observations.append((waiting[0], waiting[1], res))
            waiting = None
    return observations


# Test signals

def sss_reference_symbols(nid2, group, subframe):
    """The transmitted values on n = 0..61: the SSS as +1/-1 integers and the
    PSS as unit complex numbers."""
    return sss_sequence(nid2, group, subframe), pss_sequence(nid2)


def to_res(values, amplitude=1.0):
    """72 (I, Q) REs with values[n] on index n + 5, rounded and clipped to 12 bits."""
    res = [(0, 0)] * RES_PER_SYMBOL
    for n, value in enumerate(values):
        scaled = complex(value) * amplitude
        res[FIRST_INDEX + n] = (max(-2048, min(2047, round(scaled.real))),
                                max(-2048, min(2047, round(scaled.imag))))
    return res


def received_pair(nid2, group, subframe, amplitude, channel, phase_step, noise, rng):
    """SSS and PSS REs through a channel, with the PSS turned by phase_step
    against the SSS and complex Gaussian noise of standard deviation noise per
    component."""
    sss, pss = sss_reference_symbols(nid2, group, subframe)
    turn = cmath.exp(1j * phase_step)

    def noisy(value):
        return value + complex(rng.gauss(0, noise), rng.gauss(0, noise))

    sss_values = [noisy(amplitude * channel[n] * sss[n]) for n in range(SUBCARRIERS)]
    pss_values = [noisy(amplitude * channel[n] * turn * pss[n]) for n in range(SUBCARRIERS)]
    return to_res(sss_values), to_res(pss_values)


def ramp_channel(phase, slope=0.0):
    """Unit gain with a phase that ramps across the subcarriers, as a small
    timing offset gives."""
    return [cmath.exp(1j * (phase + slope * (n - 31))) for n in range(SUBCARRIERS)]


# FHT form of the correlation

def walsh_addresses():
    """Input address of u(n) and output address of shift m, so that
    sum_n u(n) (1 - 2 s~((n + m) mod 31)) is output w_m of the 32-point FHT."""
    inputs = [sum(S_TILDE[(n + k) % 31] << k for k in range(5)) for n in range(31)]
    outputs = [1 << m for m in range(5)]
    for m in range(5, 31):
        outputs.append(outputs[m - 5] ^ outputs[m - 3])
    return inputs, outputs


FHT_INPUT_ADDRESS, FHT_OUTPUT_ADDRESS = walsh_addresses()


def hadamard(vector):
    values = list(vector)
    span = 1
    while span < len(values):
        for start in range(0, len(values), 2 * span):
            for k in range(start, start + span):
                a, b = values[k], values[k + span]
                values[k], values[k + span] = a + b, a - b
        span *= 2
    return values


def shift_correlations(u):
    """sum_n u(n) (1 - 2 s~((n + m) mod 31)) for every m, by FHT."""
    vector = [0] * 32
    for n in range(31):
        vector[FHT_INPUT_ADDRESS[n]] = u[n]
    transformed = hadamard(vector)
    return [transformed[FHT_OUTPUT_ADDRESS[m]] for m in range(31)]


def fht_observation_metrics(label, sss_res, pss_res, nid2, shift):
    """observation_metrics computed the way the RTL does it."""
    combined = combine(sss_res, pss_res, nid2)
    metrics = [0] * METRICS
    for f_index in range(FREQUENCIES):
        y = rotated(combined, f_index)
        even = shift_correlations([y[2 * n] * signed_bit(C_TILDE[(n + nid2) % 31])
                                   for n in range(31)])
        for k in range(8):
            odd = shift_correlations([y[2 * n + 1] * signed_bit(C_TILDE[(n + nid2 + 3) % 31])
                                      * signed_bit(Z_TILDE[(n + k) % 31]) for n in range(31)])
            for group in range(GROUPS):
                m0, m1 = group_shifts(group)
                for true_subframe, m_even, m_odd in ((0, m0, m1), (5, m1, m0)):
                    if m_even % 8 != k:
                        continue
                    h = 0 if true_subframe == label else 1
                    correlation = even[m_even] + odd[m_odd]
                    metrics[metric_index(group, h, f_index)] = clamp_metric(correlation, shift)
    return metrics


# Self-check

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--group", type=int, default=37)
    parser.add_argument("--nid2", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    for nid2 in range(3):
        for n in range(SUBCARRIERS):
            exact = pss_sequence(nid2)[n]
            assert PSS_PHASE_TABLE[pss_phase(nid2, n)] == (nearest(LEVEL * exact.real),
                                                           nearest(LEVEL * exact.imag))

    observations = []
    for label in (0, 5, 0, 5):
        sss_res, pss_res = received_pair(args.nid2, args.group, label, 700.0,
                                         ramp_channel(rng.uniform(-math.pi, math.pi)),
                                         math.pi / 8, 250.0, rng)
        observations.append((label, sss_res, pss_res))

    for label, sss_res, pss_res in observations[:2]:
        direct = observation_metrics(label, sss_res, pss_res, args.nid2, 8)
        by_fht = fht_observation_metrics(label, sss_res, pss_res, args.nid2, 8)
        assert direct == by_fht, "FHT and direct correlations differ"
    print("FHT form matches the direct correlation")

    group, h, f_index, metric = sss_detect(observations, args.nid2, 2, 8)
    print(f"group {group} h {h} f_index {f_index} metric {metric}")


if __name__ == "__main__":
    main()
