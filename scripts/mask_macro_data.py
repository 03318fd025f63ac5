#!/usr/bin/env python3
# Gate the data pins of the SRAM macros in a netlist by their write strobe

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire)\s+(?:signed\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]+);",
                         re.MULTILINE)
MODULE = re.compile(r"^\s*module\b.*?^\s*endmodule\b", re.MULTILINE | re.DOTALL)


def tokens(text):
    return TOKEN.findall(text)


def bus_ranges(module_text):
    ranges = {}
    for match in DECLARATION.finditer(module_text):
        if match.group(1) is None:
            continue
        for name in tokens(match.group(3)):
            if name != ",":
                ranges[name] = (int(match.group(1)), int(match.group(2)))
    return ranges


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def bit_name(name, index):
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


def scalar_name(name):
    return f"{name} " if name.startswith("\\") else name


def constant_bits(literal):
    width, value = literal.split("'")
    base = value[0].lower()
    if base == "s":
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    width = int(width)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] == "x" else "0")
    return [f"1'b{bit}" for bit in bits]


# Connection expressions, expanded to one expression per bit, MSB first
class Expression:
    def __init__(self, items, ranges):
        self.items = items
        self.position = 0
        self.ranges = ranges

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise ValueError(f"expected {expected or 'more'} at {item!r} in {' '.join(self.items)}")
        self.position += 1
        return item

    def bits(self):
        item = self.peek()
        if item is None:
            self.take()
        if item == "{":
            self.take("{")
            if self.items[self.position].isdigit() and self.items[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                repeated = self.bits()
                self.take("}")
                self.take("}")
                return repeated * count
            result = self.bits()
            while self.peek() == ",":
                self.take(",")
                result += self.bits()
            self.take("}")
            return result
        if "'" in item:
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [bit_name(name, index) for index in span(high, low)]
        if name in self.ranges:
            return [bit_name(name, index) for index in span(*self.ranges[name])]
        return [scalar_name(name)]


def connections(items):
    pins = {}
    position = 0
    while position < len(items):
        if items[position] != ".":
            position += 1
            continue
        pin = items[position + 1]
        position += 3
        depth = 1
        start = position
        while depth:
            depth += {"(": 1, ")": -1}.get(items[position], 0)
            position += 1
        pins[pin] = (start, position - 1)
    return pins


def masked_instance(instance, body_items, ranges):
    pins = connections(body_items)
    for pin in ("A_DIN", "A_BM", "A_MEN", "A_WEN", "A_BIST_EN"):
        if pin not in pins:
            raise ValueError(f"{instance}: pin {pin} is not connected")

    def pin_bits(pin):
        start, end = pins[pin]
        return Expression(body_items[start:end], ranges).bits()

    data = pin_bits("A_DIN")
    mask = pin_bits("A_BM")
    enable = pin_bits("A_MEN")
    write = pin_bits("A_WEN")
    bist = pin_bits("A_BIST_EN")
    if len(data) != len(mask) or len(enable) != 1 or len(write) != 1 or len(bist) != 1:
        raise ValueError(f"{instance}: unexpected pin widths")

    # The macro's model stores A_DIN[i] only at a clock edge with A_MEN and
    # A_WEN high, A_BIST_EN low and A_BM[i] high. The gated bit is what the
    # checker then compares at the pin.
    base = instance[1:] if instance.startswith("\\") else instance
    written = f"\\{base}_written_din"
    strobe = f"\\{base}_write_strobe "
    functional = f"\\{base}_bist_off "
    width = len(data)
    declarations = [f"wire [{width - 1}:0] {written} ;",
                    f"wire {strobe};",
                    f"wire {functional};"]
    lines = [f"  sg13g2_inv_1 \\{base}_bist_off_inv  (.A({bist[0]}), .Y({functional}));",
             f"  sg13g2_and3_1 \\{base}_write_strobe_and  (.A({enable[0]}), .B({write[0]}), .C({functional}), .X({strobe}));"]
    for index in range(width):
        source = width - 1 - index
        lines.append(f"  sg13g2_and3_1 \\{base}_din_mask_{index}  (.A({data[source]}), .B({mask[source]}), "
                     f".C({strobe}), .X({bit_name(written, index)}));")
    return pins["A_DIN"], f"{written} ", declarations, lines


def mask_module(module_text, cell):
    ranges = bus_ranges(module_text)
    instance_start = re.compile(rf"(?<![\w\\$]){re.escape(cell)}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    pieces = []
    added = []
    count = 0
    position = 0
    for match in instance_start.finditer(module_text):
        items = []
        offsets = []
        depth = 1
        for token_match in TOKEN.finditer(module_text, match.end()):
            item = token_match.group(0)
            depth += {"(": 1, ")": -1}.get(item, 0)
            if depth == 0:
                break
            items.append(item)
            offsets.append(token_match.span())
        # Nets are declared ahead of the macro, because a reader takes a
        # dotted name that it meets undeclared for a hierarchical one
        (start, end), written, declarations, lines = masked_instance(match.group(1), items, ranges)
        pieces.append(module_text[position:match.start()])
        pieces.append("\n  ".join(declarations) + "\n  ")
        pieces.append(module_text[match.start():offsets[start][0]])
        pieces.append(written)
        position = offsets[end - 1][1]
        added += lines
        count += 1
    pieces.append(module_text[position:])
    text = "".join(pieces)
    if added:
        end = text.rindex("endmodule")
        text = text[:end] + "\n".join(added) + "\n" + text[end:]
    return text, count


def main():
    parser = argparse.ArgumentParser(description="Gate the data pins of SRAM macros by their write strobe.")
    parser.add_argument("--cell", required=True, help="macro cell name")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pieces = []
    total = 0
    position = 0
    for match in MODULE.finditer(text):
        module_text, count = mask_module(match.group(0), args.cell)
        pieces.append(text[position:match.start()])
        pieces.append(module_text)
        position = match.end()
        total += count
    pieces.append(text[position:])
    masked = "".join(pieces)
    first_line_end = masked.find("\n") + 1 if masked.startswith(("/*", "//")) else 0
    note = f"// A_DIN of {total} {args.cell} gated by the write strobe\n"

    with open(args.output, "w") as output:
        output.write(masked[:first_line_end] + note + masked[first_line_end:])
    print(f"{args.netlist}: data pins of {total} {args.cell} gated by the write strobe")


if __name__ == "__main__":
    sys.exit(main())
