"""PBCH combiner, bit-exact with cse_pbch."""

GOLD_OFFSET = 1600
RES_PER_SYMBOL = 72
CRS_FIRST = 208
ESTIMATE_SHIFT = 5
EQUALIZER_SHIFT = 2
WORD_BASE = (0, 24, 48, 84)
ROWS_PER_SLOT = 120
SLOTS_PER_RING = 4
LLRS_PER_FRAME = 480
STREAM_LLRS = 1920
STREAM_BEATS = 240
QUEUE_DEPTH = 4

OVERRUN = 5
CUT = 6

ONE_PORT = 1
TWO_PORTS = 2
FOUR_PORTS = 3


def gold(c_init, length):
    """c(0) to c(length - 1) of the length-31 Gold sequence, TS 36.211 7.2."""
    x1 = [1] + [0] * 30
    x2 = [(c_init >> bit) & 1 for bit in range(31)]
    for n in range(GOLD_OFFSET + length - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length)]


def crs_init(cell_id, symbol):
    """c_init of the CRS in slot 1, symbol 0 or 1, normal cyclic prefix."""
    return (1 << 10) * (7 * 2 + symbol + 1) * (2 * cell_id + 1) + 2 * cell_id + 1


def crs_bits(cell_id, symbol):
    """c(208) to c(231), the CRS bits of the 12 pilots m' = 104 to 115."""
    return gold(crs_init(cell_id, symbol), CRS_FIRST + 24)[CRS_FIRST:]


def clamp(value, low, high):
    return max(low, min(high, value))


def re_role(cell_id, core, index):
    """'a' or 'b' for a CRS RE, 'data' otherwise.

    In core symbol 0, 'a' is port 0 and 'b' port 1; in core symbol 1, 'a' is
    port 3 and 'b' port 2.
    """
    if core > 1:
        return "data"
    phase = (index - cell_id % 6) % 6
    if phase == 0:
        return "a"
    if phase == 3:
        return "b"
    return "data"


def crs_term(re, bits, m):
    """y conj(r) for the m-th pilot of a port."""
    sign_i = 1 - 2 * bits[2 * m]
    sign_q = 1 - 2 * bits[2 * m + 1]
    y_i, y_q = re
    return (sign_i * y_i + sign_q * y_q, sign_i * y_q - sign_q * y_i)


def estimate(total):
    return (total[0] >> ESTIMATE_SHIFT, total[1] >> ESTIMATE_SHIFT)


def conj_product(h, y):
    """conj(h) y"""
    return (h[0] * y[0] + h[1] * y[1], h[0] * y[1] - h[1] * y[0])


def energy(h):
    """Re(conj(h) g) with g = h >>> 2, which is close to |h|^2 / 4."""
    return conj_product(h, (h[0] >> 2, h[1] >> 2))[0]


def decide_ports(estimates):
    e0, e1, e2, e3 = (energy(h) for h in estimates)
    if 8 * (e2 + e3) > e0 + e1:
        return FOUR_PORTS
    if 8 * e1 > e0:
        return TWO_PORTS
    return ONE_PORT


def llr(value, shift):
    return clamp(value >> (EQUALIZER_SHIFT + shift), -127, 127)


def equalize(data, estimates, ports, llr_shift):
    """LLRs of the data REs of one symbol, two per RE, Re before Im."""
    llrs = []
    for pair in range(len(data) // 2):
        y0 = data[2 * pair]
        y1 = data[2 * pair + 1]
        if ports == FOUR_PORTS:
            first, second = (1, 3) if pair % 2 else (0, 2)
        else:
            first, second = 0, 1
        h_a = estimates[first]
        h_b = estimates[second]
        if ports == TWO_PORTS or ports == FOUR_PORTS:
            a0 = conj_product(h_a, y0)
            b1 = conj_product(h_b, y1)
            a1 = conj_product(h_a, y1)
            b0 = conj_product(h_b, y0)
            x0 = (a0[0] + b1[0], a0[1] - b1[1])
            x1 = (a1[0] - b0[0], a1[1] + b0[1])
        else:
            x0 = conj_product(h_a, y0)
            x1 = conj_product(h_a, y1)
        llrs.extend(llr(part, llr_shift) for part in x0 + x1)
    return llrs


def frames_back(frame, count):
    return (frame - count) & 0x3FF


def stream_needs(first, frame):
    """Whether the stream that starts at frame `first` reads `frame`."""
    return (frame - first) & 0x3FF < 4


def slot_of(frame):
    return frame & 1, (frame >> 1) & 3


class PbchCombiner:
    """The combiner from one start to the next.

    symbol() returns the events that a PBCH symbol causes: ('error', code,
    frame) and ('stream', first_frame, ports_code, beats). Streams are taken
    as sent at once. With hold_streams the started stream stays until
    stream_done(), which returns the events of the next stream to start, so
    a test can let a fold overtake it.
    """

    def __init__(self, cell_id, ports_mode, llr_shift, stream_shift, hold_streams=False):
        self.cell_id = cell_id & 0x1FF
        self.ports_mode = ports_mode & 3
        self.ports = self.ports_mode or None
        self.llr_shift = llr_shift & 0xF
        self.stream_shift = stream_shift & 7
        self.hold_streams = hold_streams
        self.crs = (crs_bits(self.cell_id, 0), crs_bits(self.cell_id, 1))
        self.scrambling = gold(self.cell_id, STREAM_LLRS)
        self.rings = [[[0] * 4 for _ in range(ROWS_PER_SLOT * SLOTS_PER_RING)] for _ in range(2)]
        self.slots = [[None] * SLOTS_PER_RING for _ in range(2)]
        self.port01 = [(0, 0), (0, 0)]
        self.estimates = [(0, 0)] * 4
        self.waiting = None
        self.queue = []
        self.active = None

    # Symbols

    def symbol(self, header, res):
        assert len(res) == RES_PER_SYMBOL
        target = header["target"] & 0x3FF
        core = header["core"] & 3
        last = header["last"] & 1
        waiting = self.waiting
        self.waiting = None
        ring, slot = slot_of(target)
        entry = self.slots[ring][slot]
        if entry is not None and entry["frame"] == target and entry["complete"]:
            return []

        sums = {"a": [0, 0], "b": [0, 0]}
        counts = {"a": 0, "b": 0}
        data = []
        bits = self.crs[core] if core < 2 else None
        for index, re in enumerate(res):
            role = re_role(self.cell_id, core, index)
            if role == "data":
                data.append(re)
                continue
            term = crs_term(re, bits, counts[role])
            counts[role] += 1
            sums[role][0] += term[0]
            sums[role][1] += term[1]

        if core == 0:
            self.port01 = [estimate(sums["a"]), estimate(sums["b"])]
            self.waiting = {"target": target, "last": last, "data": data}
            return []

        groups = []
        if core == 1:
            self.estimates = [self.port01[0], self.port01[1], estimate(sums["b"]), estimate(sums["a"])]
            if self.ports is None:
                self.ports = decide_ports(self.estimates)
            if waiting is not None and waiting["target"] == target:
                groups.append((0, waiting["data"]))
                last |= waiting["last"]
        groups.append((core, data))
        return self.fold(target, groups, last)

    def symbol_cut(self):
        """A symbol cut short on the RE link, which discards a waiting core symbol 0."""
        self.waiting = None

    def fold(self, target, groups, last):
        events = []
        ring, slot = slot_of(target)
        entry = self.slots[ring][slot]
        if entry is None or entry["frame"] != target:
            if entry is not None:
                events.extend(self.claim(entry["frame"]))
            entry = {"frame": target, "complete": False, "folded": set()}
            self.slots[ring][slot] = entry

        ports = self.ports or ONE_PORT
        for core, data in groups:
            llrs = equalize(data, self.estimates, ports, self.llr_shift)
            for word in range(len(llrs) // 4):
                row = ROWS_PER_SLOT * slot + WORD_BASE[core] + word
                stored = self.rings[ring][row] if core in entry["folded"] else [0] * 4
                self.rings[ring][row] = [clamp(total + value, -32768, 32767)
                                         for total, value in zip(stored, llrs[4 * word:4 * word + 4])]
            entry["folded"].add(core)

        if last:
            entry["complete"] = True
            events.extend(self.frame_complete(target))
        return events

    # Streams

    def present(self, frame):
        ring, slot = slot_of(frame)
        entry = self.slots[ring][slot]
        return (entry is not None and entry["frame"] == frame and entry["complete"]
                and len(entry["folded"]) == 4)

    def frame_complete(self, frame):
        if not all(self.present(frames_back(frame, back)) for back in range(4)):
            return []
        first = frames_back(frame, 3)
        if len(self.queue) == QUEUE_DEPTH:
            return [("error", OVERRUN, first)]
        self.queue.append({"first": first, "beats": self.stream_beats(first)})
        if self.active is None:
            return self.next_stream()
        return []

    def next_stream(self):
        events = []
        while self.active is None and self.queue:
            self.active = self.queue.pop(0)
            self.active["cut"] = False
            events.append(("stream", self.active["first"], self.ports or ONE_PORT,
                           list(self.active["beats"])))
            if not self.hold_streams:
                self.active = None
        return events

    def stream_done(self):
        self.active = None
        return self.next_stream()

    def claim(self, old_frame):
        events = []
        if self.active is not None and not self.active["cut"] and stream_needs(self.active["first"], old_frame):
            self.active["cut"] = True
            events.append(("error", CUT, self.active["first"]))
        for waiting in list(self.queue):
            if stream_needs(waiting["first"], old_frame):
                self.queue.remove(waiting)
                events.append(("error", OVERRUN, waiting["first"]))
        return events

    def stream_beats(self, first):
        beats = []
        beat = 0
        for index in range(STREAM_LLRS):
            frame = (first + index // LLRS_PER_FRAME) & 0x3FF
            position = index % LLRS_PER_FRAME
            ring, slot = slot_of(frame)
            total = self.rings[ring][ROWS_PER_SLOT * slot + position // 4][position % 4]
            value = clamp(total >> self.stream_shift, -127, 127)
            if self.scrambling[index]:
                value = -value
            beat |= (value & 0xFF) << (8 * (index % 8))
            if index % 8 == 7:
                beats.append(beat)
                beat = 0
        return beats

    def abort(self):
        """Pending streams are dropped; a started one goes on with zero LLRs."""
        self.queue = []
        if self.active is not None:
            self.active["cut"] = True
        self.waiting = None
        return []


# Test signals

def qpsk(bit_i, bit_q):
    return (1 - 2 * bit_i, 1 - 2 * bit_q)


def neg_conj(value):
    return (-value[0], value[1])


def conj(value):
    return (value[0], -value[1])


def pbch_reference_copy(cell_id, ports, frame, bits):
    """Transmitted REs of one copy, one 4 x 72 grid of (I, Q) per antenna port.

    bits holds the 1,920 coded bits of a 40 ms period, and the copy carries
    segment frame mod 4, scrambled. Data are QPSK at +-1 +-j, precoded for
    transmit diversity on `ports` antenna ports (1, 2 or 4), and the CRS of
    each port takes its pilot positions in core symbols 0 and 1. REs of
    other ports' pilots are zero.
    """
    cell_id &= 0x1FF
    segment = frame % 4
    scrambling = gold(cell_id, STREAM_LLRS)
    coded = [bits[480 * segment + n] ^ scrambling[480 * segment + n] for n in range(480)]
    symbols = [qpsk(coded[2 * n], coded[2 * n + 1]) for n in range(240)]

    precoded = []
    for n in range(0, 240, 4):
        d = symbols[n:n + 4]
        zero = (0, 0)
        if ports == 1:
            precoded.extend([(value,) for value in d])
        elif ports == 2:
            precoded.append((d[0], neg_conj(d[1])))
            precoded.append((d[1], conj(d[0])))
            precoded.append((d[2], neg_conj(d[3])))
            precoded.append((d[3], conj(d[2])))
        else:
            precoded.append((d[0], zero, neg_conj(d[1]), zero))
            precoded.append((d[1], zero, conj(d[0]), zero))
            precoded.append((zero, d[2], zero, neg_conj(d[3])))
            precoded.append((zero, d[3], zero, conj(d[2])))

    grids = [[[(0, 0)] * RES_PER_SYMBOL for _ in range(4)] for _ in range(ports)]
    crs = (crs_bits(cell_id, 0), crs_bits(cell_id, 1))
    # Ports of the CRS roles in core symbols 0 and 1
    role_port = ({"a": 0, "b": 1}, {"a": 3, "b": 2})
    data_index = 0
    for core in range(4):
        for index in range(RES_PER_SYMBOL):
            role = re_role(cell_id, core, index)
            if role != "data":
                port = role_port[core][role]
                if port < ports:
                    m = index // 6
                    grids[port][core][index] = qpsk(crs[core][2 * m], crs[core][2 * m + 1])
                continue
            for port in range(ports):
                grids[port][core][index] = precoded[data_index][port]
            data_index += 1
    return grids
