"""Accumulator word formats and the read-modify-write add rule."""

PSS = 0
UNSIGNED = 1
SIGNED = 2

WORD_MASK = (1 << 64) - 1


# PSS block floating point

def pss_unpack(word):
    exponent = (word >> 60) & 0xF
    mantissas = [(word >> (10 * lane)) & 0x3FF for lane in range(6)]
    return exponent, mantissas


def pss_pack(exponent, mantissas):
    word = (exponent & 0xF) << 60
    for lane, mantissa in enumerate(mantissas):
        assert 0 <= mantissa <= 1023
        word |= mantissa << (10 * lane)
    return word


def pss_operand(values):
    """Six 10-bit addends: lanes 0 to 2 the even position, 3 to 5 the odd."""
    return pss_pack(0, values)


def add_pss(word, operand):
    exponent, mantissas = pss_unpack(word)
    _, values = pss_unpack(operand)
    sums = [mantissa + (value >> exponent) for mantissa, value in zip(mantissas, values)]

    if exponent == 15:
        return pss_pack(15, [min(total, 1023) for total in sums])
    if any(total > 1023 for total in sums):
        return pss_pack(exponent + 1, [total >> 1 for total in sums])
    return pss_pack(exponent, sums)


# Four 16-bit lanes

def lanes_unpack(word, signed):
    lanes = []
    for lane in range(4):
        value = (word >> (16 * lane)) & 0xFFFF
        if signed and value >= 0x8000:
            value -= 0x10000
        lanes.append(value)
    return lanes


def lanes_pack(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


def add_unsigned(word, operand):
    sums = [a + b for a, b in zip(lanes_unpack(word, False), lanes_unpack(operand, False))]
    return lanes_pack([min(total, 65535) for total in sums])


def add_signed(word, operand):
    sums = [a + b for a, b in zip(lanes_unpack(word, True), lanes_unpack(operand, True))]
    return lanes_pack([max(-32768, min(total, 32767)) for total in sums])


ADDERS = {PSS: add_pss, UNSIGNED: add_unsigned, SIGNED: add_signed}


def add(word_format, word, operand, clear=False):
    """Result of one update, with clear taking the stored word as zero."""
    stored = 0 if clear else word
    return ADDERS[word_format](stored & WORD_MASK, operand & WORD_MASK)


class Bank:
    """One 512-word bank as the engine's callers see it, one request at a time in issue order."""

    def __init__(self, word_format, contents=None):
        self.word_format = word_format
        self.words = list(contents) if contents else [0] * 512

    def update(self, address, operand, clear=False):
        self.words[address] = add(self.word_format, self.words[address], operand, clear)
        return self.words[address]

    def write(self, address, data):
        self.words[address] = data & WORD_MASK

    def read(self, address):
        return self.words[address]
