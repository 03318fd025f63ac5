"""Stimulus and expected results of the SSS detector unit test.

Run from the repository root as python3 -m tests.unit.sss.gen_vectors OUT_DIR.
It writes ops.hex (one 64-bit command a line) and sums.hex (the expected
rows 0 to 419 after each completed run).
"""

import math
import os
import random
import sys

from model import sss

OP_START = 1
OP_BEAT = 2
OP_WAIT = 3
OP_ABORT = 4
OP_EXPECT_DONE = 5
OP_END = 6

NID2 = 1
GROUP = 37
SHIFT = 8
AMPLITUDE = 700.0
NOISE = 250.0
PHASE_STEP = 0.41


class Script:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.ops = []
        self.sums = []
        self.runs = 0

    def op(self, code, fields=0):
        self.ops.append((code << 60) | fields)

    def start(self, frames, shift=SHIFT):
        self.shift = shift
        self.op(OP_START, (NID2 << 12) | (shift << 8) | frames)

    def gap(self):
        roll = self.rng.random()
        if roll < 0.7:
            return 0
        if roll < 0.95:
            return self.rng.randint(1, 3)
        return self.rng.randint(4, 40)

    def symbol(self, symbol_type, subframe, res, frame=0):
        header = (symbol_type << 32) | (frame << 22) | (subframe << 18) | ((5 if symbol_type == 2 else 6) << 14)
        self.op(OP_BEAT, (self.gap() << 44) | (1 << 43) | header)
        for index, (re_i, re_q) in enumerate(res):
            data = ((re_i & 0xFFF) << 12) | (re_q & 0xFFF)
            self.op(OP_BEAT, (self.gap() << 44) | (index << 36) | data)

    def observation(self, true_subframe, label, amplitude=AMPLITUDE, noise=NOISE):
        channel = sss.ramp_channel(self.rng.uniform(-math.pi, math.pi), self.rng.uniform(-0.02, 0.02))
        sss_res, pss_res = sss.received_pair(NID2, GROUP, true_subframe, amplitude, channel,
                                             PHASE_STEP, noise, self.rng)
        self.symbol(2, label, sss_res)
        self.symbol(1, 0 if label == 0 else 5, pss_res)
        return (label, sss_res, pss_res)

    def junk(self):
        return [(self.rng.randint(-2048, 2047), self.rng.randint(-2048, 2047))
                for _ in range(sss.RES_PER_SYMBOL)]

    def expect(self, observations, frames, done=True):
        sums = sss.sss_metric_sums(observations, NID2, frames, self.shift)
        group, h, f_index, metric = sss.best_metric(sums)
        assert (group, h, f_index, metric) == sss.sss_detect(observations, NID2, frames, self.shift)
        result = (group << 24) | (h << 23) | (f_index << 20) | metric
        self.op(OP_EXPECT_DONE, ((0 if done else 1) << 48) | (self.runs << 40) | result)
        for row in range(sss.METRICS // 4):
            word = 0
            for lane in range(4):
                word |= sums[4 * row + lane] << (16 * lane)
            self.sums.append(word)
        self.runs += 1
        return group, h, f_index, metric


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    script = Script(seed=37)
    report = []

    # Two frames with the labels right, and a fifth pair that comes too late
    script.start(2)
    observations = [script.observation(0, 0), script.observation(5, 5),
                    script.observation(0, 0), script.observation(5, 5)]
    script.observation(0, 0)
    report.append(script.expect(observations, 2))

    # Labels wrong, among symbols that must be ignored or replaced
    script.start(1)
    script.symbol(1, 0, script.junk())
    script.symbol(2, 3, script.junk())
    script.symbol(2, 0, script.junk())
    observations = [script.observation(0, 5)]
    script.symbol(1, 0, script.junk())
    observations.append(script.observation(5, 0))
    report.append(script.expect(observations, 1))

    # Abort just after an update of row 0 is accepted, and start again in the
    # next cycle, while that update is still in the engine
    script.start(1)
    script.observation(0, 0)
    script.op(OP_WAIT, 9000)
    script.op(OP_ABORT, 1 << 9)
    script.start(1)
    observations = [script.observation(5, 5), script.observation(0, 0)]
    report.append(script.expect(observations, 1))

    # All sums zero, so every metric ties and index 0 wins, and an abort in
    # the last cycle of the search, which must suppress done
    script.start(1)
    silent = [(0, 0)] * sss.RES_PER_SYMBOL
    observations = []
    for label in (0, 5):
        script.symbol(2, label, silent)
        script.symbol(1, label, silent)
        observations.append((label, silent, silent))
    script.op(OP_ABORT, 1 << 10)
    report.append(script.expect(observations, 1, done=False))

    # Near full scale, so that z clips and the best metrics clamp at 255
    script.start(1, shift=9)
    observations = [script.observation(0, 0, 2000.0, 150.0), script.observation(5, 5, 2000.0, 150.0)]
    report.append(script.expect(observations, 1))

    # Two subcarriers only: z(0) clips at 4,095 and z(1) does not, so that at
    # shift 0 some correlations fall between 0 and 255 by the clip
    script.start(1, shift=0)
    pss_res = [(0, 0)] * sss.RES_PER_SYMBOL
    sss_res = [(0, 0)] * sss.RES_PER_SYMBOL
    pss_res[sss.FIRST_INDEX] = (2047, 2047)
    pss_res[sss.FIRST_INDEX + 1] = (-1483, -2048)
    sss_res[sss.FIRST_INDEX] = (2047, 2047)
    sss_res[sss.FIRST_INDEX + 1] = (1068, 1068)
    observations = []
    for label in (0, 5):
        script.symbol(2, label, sss_res)
        script.symbol(1, label, pss_res)
        observations.append((label, sss_res, pss_res))
    report.append(script.expect(observations, 1))

    script.op(OP_END)
    with open(os.path.join(out, "ops.hex"), "w") as handle:
        handle.writelines(f"{value:016x}\n" for value in script.ops)
    with open(os.path.join(out, "sums.hex"), "w") as handle:
        handle.writelines(f"{value:016x}\n" for value in script.sums)
    for group, h, f_index, metric in report:
        print(f"expected group {group} h {h} f_index {f_index} metric {metric}")


if __name__ == "__main__":
    main()
