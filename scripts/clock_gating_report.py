#!/usr/bin/env python3
"""Clock gating share and power by unit, from a gate netlist.

Each flop's clock is followed back through buffers and inverters to the
first other cell. A flop counts as gated when that cell is an integrated
clock gate. With --power, sign-off's power table of the same layout is
split by unit into sequential, clock network, combinational and macro
power; --baseline adds the same figures of an earlier layout.
"""

import argparse
import collections
import csv
import re
import sys

UNITS = ["u_front_end", "u_pss_corr", "u_pss_accum", "u_sss", "u_pbch",
         "u_pkt_ctrl", "u_sample_cdc"]
OTHERS = "others"
SHARED = "shared tree"


class ParseError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False
        self.gate_clock = None
        self.gate_output = None
        self.macro = False

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    def follows(self):
        """Input pin of a buffer or an inverter, else None"""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.sequential or self.gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        if function.strip("()!") == inputs[0]:
            return inputs[0]
        return None


def read_liberty(path, macro, cells):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    group_re = re.compile(r"\s*(\w+)\s*\((.*)\)\s*$", re.S)
    attribute_re = re.compile(r"(\w+)\s*:\s*\"?([^;\"\n]*)\"?")
    # An attribute ends at a semicolon or, as some macro views write it, at
    # the end of its line.
    token_re = re.compile(r"\{|\}|[^{};\n]+(?=\{)|[^{};\n]*[;\n]")
    stack = []
    cell = None
    pin = None
    found = 0
    for match in token_re.finditer(text):
        token = match.group(0)
        if token == "}":
            if not stack:
                raise ParseError(f"{path}: unbalanced brace at character {match.start()}")
            kind, name = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and pin == name:
                pin = None
            continue
        if token == "{" or not token.strip(" \t\r\n;"):
            continue
        if not token.endswith((";", "\n")):
            group = group_re.match(token)
            if not group:
                raise ParseError(f"{path}: cannot read the group {token.strip()[:40]!r}")
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cell = Cell(name)
                cell.macro = macro
                cells[name] = cell
                found += 1
            elif kind in ("pin", "bus") and cell is not None and pin is None:
                pin = name
            elif kind in ("ff", "latch") and cell is not None:
                cell.sequential = True
            continue
        attribute = attribute_re.search(token)
        if not attribute or cell is None:
            continue
        key, value = attribute.group(1), attribute.group(2).strip()
        kind = stack[-1][0] if stack else ""
        if kind in ("pin", "bus") and pin is not None:
            if key == "direction":
                cell.directions[pin] = value
            elif key == "function":
                cell.functions[pin] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif key == "clock_gate_clock_pin" and value == "true":
                cell.gate_clock = pin
            elif key == "clock_gate_out_pin" and value == "true":
                cell.gate_output = pin
        elif kind == "cell" and key == "clock_gating_integrated_cell":
            cell.gate = True
        elif kind == "ff" and key == "clocked_on":
            cell.clock_pins.add(value.strip("!() "))
        elif kind == "latch" and key == "enable":
            cell.clock_pins.add(value.strip("!() "))
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups left open at the end")
    if not found:
        raise ParseError(f"{path}: no cell")


# Verilog netlist

TOKEN_RE = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<error>.)
""", re.X | re.S)


def tokenize(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: {error}")
    tokens = []
    line = 1
    for match in TOKEN_RE.finditer(text):
        kind = match.lastgroup
        value = match.group(0)
        if kind == "error":
            raise ParseError(f"{path}:{line}: cannot read {text[match.start():match.start() + 20]!r}")
        if kind in ("space", "comment", "attribute"):
            line += value.count("\n")
            continue
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, line))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise ParseError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def kind(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def name(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        if self.kind() != "name":
            self.fail(f"expected a name, found {self.peek()!r}")
        return self.take()

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            if self.peek() != "module":
                self.fail(f"expected 'module', found {self.peek()!r}")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} defined twice")
            modules[module.name] = module
        if not modules:
            raise ParseError(f"{self.path}: no module")
        return modules

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, way):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bits = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            module.ranges[name] = bits
            if way and name not in module.ports:
                module.ports.append(name)
            if self.peek() == ",":
                self.take()
                if self.peek() in ("input", "output", "inout", ")"):
                    return
                continue
            return

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "#":
            self.fail("parameterized module headers are not read")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, self.take())
                else:
                    module.ports.append(self.name())
                    if self.peek() == ",":
                        self.take()
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, word if word in ("input", "output", "inout") else None)
                self.take(";")
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.peek() != ",":
                        break
                    self.take()
                self.take(";")
            elif self.kind() == "name":
                module.instances.append(self.instance())
            else:
                self.fail(f"cannot read {word!r} in module {module.name}")

    def instance(self):
        master = self.name()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.name()
        if self.peek() == "[":
            self.fail(f"instance arrays are not read ({name})")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"connection by position in {name} is not read")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        return master, name, pins

    def expression(self):
        """A list of bit references, most significant first"""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take()
                    continue
                break
            self.take("}")
            return bits
        if self.kind() == "number":
            return constant_bits(self.take(), self)
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [("ref", name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [("ref", name, high)]
        return [("ref", name, None)]


def constant_bits(text, reader):
    if "'" not in text:
        return [("const", value) for value in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
    digits = value[value.lower().index(base) + 1:].replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            bits += digit * per_digit if digit in "xXzZ?" else format(int(digit, 16), f"0{per_digit}b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [("const", bit) for bit in bits]


class Design:
    """The flat design: leaf instances with one net per pin bit"""

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.leaves = []
        self.ports = {}
        module = modules[top]
        for port in module.ports:
            for bit in self.bits(module, "", port):
                self.ports[bit] = port
        self.expand(module, "")
        self.drivers = {}
        self.by_name = {}

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            key, self.parent[key] = self.parent[key], root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, module, path, name, index=None):
        if index is not None:
            return [(path, name, index)]
        bounds = module.ranges.get(name)
        if bounds is None:
            return [(path, name, None)]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [(path, name, bit) for bit in range(msb, lsb + step, step)]

    def resolve(self, module, path, expression):
        bits = []
        for item in expression:
            if item[0] == "const":
                bits.append(("const", item[1]))
            else:
                bits.extend(self.bits(module, path, item[1], item[2]))
        return bits

    def expand(self, module, path):
        for left, right in module.assigns:
            left_bits = self.resolve(module, path, left)
            right_bits = self.resolve(module, path, right)
            right_bits = right_bits[-len(left_bits):] if len(right_bits) >= len(left_bits) else \
                [("const", "0")] * (len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits, right_bits):
                self.join(target, source)
        for master, name, pins in module.instances:
            full = f"{path}{name}"
            if master in self.modules:
                child = self.modules[master]
                for pin, expression in pins.items():
                    if pin not in child.ports:
                        raise ParseError(f"{full}: module {master} has no port {pin}")
                    outer = self.resolve(module, path, expression)
                    inner = self.bits(child, f"{full}/", pin)
                    if outer and len(outer) != len(inner):
                        raise ParseError(f"{full}: port {pin} takes {len(inner)} bits, given {len(outer)}")
                    for a, b in zip(inner, outer):
                        self.join(a, b)
                self.expand(child, f"{full}/")
            elif master in self.cells:
                cell = self.cells[master]
                connected = {}
                for pin, expression in pins.items():
                    bits = self.resolve(module, path, expression)
                    if len(bits) == 1:
                        connected[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            connected[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                self.leaves.append((full, cell, connected))
            else:
                raise ParseError(f"{full}: {master} is in no Liberty file and no module of the netlist")

    def settle(self):
        leaves = []
        for name, cell, pins in self.leaves:
            pins = {pin: (None if bit[0] == "const" else self.find(bit)) for pin, bit in pins.items()}
            leaves.append((name, cell, pins))
        self.leaves = leaves
        self.ports = {self.find(bit): port for bit, port in self.ports.items()}


def unit_of(name):
    head = name.split("/")[0]
    return head if head in UNITS else OTHERS


def clock_net(design, net):
    """The net, if a clock can come on it: driven, and not by a tie cell"""
    if net is None:
        return None
    if net in design.drivers:
        driver = design.by_name[design.drivers[net][0]][1]
        return net if driver.inputs() else None
    return net if net in design.ports else None


def follow_clock(design, sink, net, network, sinks_below):
    """Walks from a clock pin's net towards the root; gives the nearest gate"""
    gate = None
    seen = set()
    while net in design.drivers and net not in seen:
        seen.add(net)
        driver, pin = design.drivers[net]
        network.add(driver)
        sinks_below[driver].add(sink)
        dcell = design.by_name[driver][1]
        dpins = design.by_name[driver][2]
        if dcell.gate:
            gate = gate or driver
            net = dpins.get(dcell.gate_clock or "CLK")
            continue
        follow = dcell.follows()
        if follow is not None:
            net = dpins.get(follow)
            continue
        # Any other cell on the clock, such as the root mux, ends the
        # trace. The buffers in front of its inputs count as clock network
        # too.
        for input_pin in dcell.inputs():
            upstream = dpins.get(input_pin)
            while upstream in design.drivers:
                up_name, _ = design.drivers[upstream]
                follow_up = design.by_name[up_name][1].follows()
                if follow_up is None:
                    break
                network.add(up_name)
                sinks_below[up_name].add(sink)
                upstream = design.by_name[up_name][2].get(follow_up)
        break
    return gate


def trace(design):
    """Per flop: the gate in front of it or None; and the clock network's cells"""
    network = set()
    gate_of = {}
    unclocked = set()
    sinks_below = collections.defaultdict(set)
    for name, cell, pins in design.leaves:
        flop = cell.sequential and not cell.gate
        if not flop and not (cell.macro and cell.clock_pins):
            continue
        clock_pins = sorted(pin for pin in cell.clock_pins if pin in pins)
        if flop:
            clock_pins = clock_pins[:1]
            if not clock_pins or clock_net(design, pins[clock_pins[0]]) is None:
                unclocked.add(name)
                continue
        gate = None
        for pin in clock_pins:
            net = clock_net(design, pins[pin])
            if net is not None:
                gate = follow_clock(design, name, net, network, sinks_below)
        if flop:
            gate_of[name] = gate
    return gate_of, unclocked, network, sinks_below


def rtl_gate(name):
    """The RTL's own gates are the cell u_cell of its gate wrapper"""
    return name.split("/")[-1].endswith("u_cell")


def share_table(design, gate_of, unclocked):
    rows = {unit: collections.Counter() for unit in UNITS + [OTHERS]}
    for name, cell, pins in design.leaves:
        if cell.gate:
            row = rows[unit_of(name)]
            row["gates"] += 1
            row["rtl gates"] += rtl_gate(name)
    for name, gate in gate_of.items():
        row = rows[unit_of(name)]
        row["flops"] += 1
        if gate:
            row["gated"] += 1
            row["inferred"] += not rtl_gate(gate)
    for name in unclocked:
        rows[unit_of(name)]["unclocked"] += 1
    return rows


def power_table(design, path, network, sinks_below):
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    if not rows or "total_w" not in rows[0] or "instance" not in rows[0]:
        raise ParseError(f"{path}: not a power table with instance and total_w columns")
    table = {unit: collections.Counter() for unit in UNITS + [OTHERS, SHARED]}
    missing = 0
    for row in rows:
        name = row["instance"]
        leaf = design.by_name.get(name)
        if leaf is None:
            missing += 1
            continue
        cell = leaf[1]
        watts = float(row["total_w"])
        if name in network or cell.gate:
            kind = "clock"
            units = {unit_of(sink) for sink in sinks_below.get(name, ())} or {unit_of(name)}
            unit = units.pop() if len(units) == 1 else SHARED
        elif cell.macro:
            kind, unit = "macro", unit_of(name)
        elif cell.sequential:
            kind, unit = "sequential", unit_of(name)
        else:
            kind, unit = "combinational", unit_of(name)
        table[unit][kind] += watts * 1e3
        table[unit]["total"] += watts * 1e3
    if missing > len(rows) // 100:
        raise ParseError(f"{path}: {missing} of {len(rows)} instances are not in the netlist")
    return table


def print_share(rows):
    print(f"{'unit':14s} {'flops':>6s} {'gated':>6s} {'share':>7s} {'next to':>8s} {'gates':>6s} {'of RTL':>7s} {'unclocked':>9s}")
    print(f"{'':14s} {'':6s} {'':6s} {'':7s} {'inferred':>8s}")
    total = collections.Counter()
    for unit, row in list(rows.items()) + [("all", None)]:
        if row is None:
            row = total
        else:
            total.update(row)
        share = 100.0 * row["gated"] / row["flops"] if row["flops"] else 0.0
        print(f"{unit:14s} {row['flops']:6d} {row['gated']:6d} {share:6.1f}% {row['inferred']:8d} "
              f"{row['gates']:6d} {row['rtl gates']:7d} {row['unclocked']:9d}")


def print_power(title, table, flops):
    print()
    print(title)
    print(f"{'unit':14s} {'seq mW':>8s} {'clock mW':>9s} {'comb mW':>8s} {'macro mW':>9s} {'total mW':>9s} {'uW/flop':>8s}")
    total = collections.Counter()
    for unit, row in table.items():
        count = flops.get(unit, 0)
        per_flop = f"{1e3 * row['total'] / count:8.2f}" if count else f"{'':8s}"
        print(f"{unit:14s} {row['sequential']:8.2f} {row['clock']:9.2f} {row['combinational']:8.2f} "
              f"{row['macro']:9.2f} {row['total']:9.2f} {per_flop}")
        total.update(row)
    print(f"{'all':14s} {total['sequential']:8.2f} {total['clock']:9.2f} {total['combinational']:8.2f} "
          f"{total['macro']:9.2f} {total['total']:9.2f}")


def load(netlist, cells, top):
    modules = Reader(netlist).modules()
    instantiated = {master for module in modules.values() for master, _, _ in module.instances}
    if top is None:
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise ParseError(f"{netlist}: cannot tell the top module among {sorted(tops)}")
        top = tops[0]
    if top not in modules:
        raise ParseError(f"{netlist}: no module {top}")
    design = Design(modules, cells, top)
    design.settle()
    design.drivers = {}
    design.by_name = {leaf[0]: leaf for leaf in design.leaves}
    for name, cell, pins in design.leaves:
        for pin, net in pins.items():
            if net is not None and cell.directions.get(pin.split("[")[0]) == "output":
                design.drivers[net] = (name, pin)
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="standard cell Liberty")
    parser.add_argument("--macro-lib", action="append", default=[], help="macro Liberty")
    parser.add_argument("--top")
    parser.add_argument("--power", help="sign-off's power table (instances.tsv) of the same layout")
    parser.add_argument("--baseline", nargs=2, metavar=("NETLIST", "TABLE"),
                        help="netlist and power table of an earlier layout")
    arguments = parser.parse_args()
    try:
        cells = {}
        for path in arguments.lib:
            read_liberty(path, False, cells)
        for path in arguments.macro_lib:
            read_liberty(path, True, cells)
        design = load(arguments.netlist, cells, arguments.top)
        gate_of, unclocked, network, sinks_below = trace(design)
        if not gate_of:
            raise ParseError(f"{arguments.netlist}: no clocked flop")
        rows = share_table(design, gate_of, unclocked)
        print(f"Clock gating of {arguments.netlist}")
        print_share(rows)
        flops = {unit: row["flops"] for unit, row in rows.items()}
        if arguments.power:
            table = power_table(design, arguments.power, network, sinks_below)
            print_power(f"Power of {arguments.power}", table, flops)
        if arguments.baseline:
            base_netlist, base_power = arguments.baseline
            base = load(base_netlist, cells, arguments.top)
            base_gate_of, base_unclocked, base_network, base_sinks = trace(base)
            base_rows = share_table(base, base_gate_of, base_unclocked)
            base_table = power_table(base, base_power, base_network, base_sinks)
            print_power(f"Power of {base_power} (baseline)", base_table,
                        {unit: row["flops"] for unit, row in base_rows.items()})
            if arguments.power:
                print()
                print(f"{'unit':14s} {'before mW':>10s} {'after mW':>9s} {'change':>8s}")
                for unit in table:
                    before = base_table[unit]["total"]
                    after = table[unit]["total"]
                    print(f"{unit:14s} {before:10.2f} {after:9.2f} {after - before:+8.2f}")
    except ParseError as error:
        print(f"clock_gating_report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
