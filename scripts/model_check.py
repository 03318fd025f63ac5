#!/usr/bin/env python3
"""Compare a timing model of the block with the routed block's own port timing at the same corner."""

import argparse
import re
import sys

# Setup and hold are read at a point of the model's tables (both slews
# zero), and agreed within 0.8 ps on the base layout. Clock-to-output falls
# between two load points of the model, which can lie 0.18 pF apart, and the
# output buffer's delay bends between them, so the model reads up to 5.5 ps
# late at the slow corner. An optimistic error could hide a miss at the
# chip and is held to 5 ps, a tenth of the hold uncertainty. A pessimistic
# one (later for late arcs, earlier for early ones) only costs the chip
# margin, and may reach 20 ps, under a tenth of the setup uncertainty.
TOLERANCE_NS = {"setup": 0.002, "hold": 0.002, "late": 0.005, "early": 0.005}
PESSIMISTIC_NS = {"setup": 0.002, "hold": 0.002, "late": 0.020, "early": 0.020}
PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "late": 1, "early": -1}
KINDS = tuple(TOLERANCE_NS)


class Unreadable(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = match.group()
        if not (word.isspace() or word.startswith(("/*", "\\"))):
            yield word, line
        line += word.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text)) + [(None, 0)]
    position = 0

    def peek():
        return stream[position][0]

    def take(expected=None):
        nonlocal position
        word, line = stream[position]
        if word is None:
            raise Unreadable("the file ends inside a group")
        if expected is not None and word != expected:
            raise Unreadable(f"line {line}: {expected!r} expected, {word!r} found")
        position += 1
        return word

    def arguments():
        take("(")
        found = []
        while peek() != ")":
            word = take()
            if word != ",":
                found.append(word.strip('"'))
        take(")")
        return found

    def body(group):
        take("{")
        while peek() != "}":
            line = stream[position][1]
            name = take()
            if peek() == ":":
                take()
                value = []
                while peek() != ";":
                    value.append(take())
                take(";")
                group.attributes[name] = " ".join(value).strip('"')
            elif peek() == "(":
                names = arguments()
                if peek() == "{":
                    child = Group(name, names)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes[name] = names
            else:
                raise Unreadable(f"line {line}: {name!r} is neither an attribute nor a group")
        take("}")

    root = Group("file", [])
    while peek() is not None:
        group = Group(take(), [])
        group.names = arguments()
        body(group)
        root.groups.append(group)
    return root


def model_cell(path):
    try:
        libraries = parse_liberty(open(path).read()).find("library")
    except Unreadable as error:
        raise Unreadable(f"{path}: {error}") from None
    if len(libraries) != 1 or len(libraries[0].find("cell")) != 1:
        raise Unreadable(f"{path} must hold one library with one cell")
    return libraries[0].find("cell")[0]


def write_wrapper(model, out):
    cell = model_cell(model)
    ports = {}
    for pin in cell.find("pin"):
        ports[pin.names[0]] = (pin.attributes.get("direction"), None)
    for bus in cell.find("bus"):
        bits = []
        for pin in bus.find("pin"):
            match = re.fullmatch(re.escape(bus.names[0]) + r"\[(\d+)\]", pin.names[0])
            if not match:
                raise Unreadable(f"bus {bus.names[0]} holds pin {pin.names[0]}")
            bits.append(int(match.group(1)))
        if sorted(bits) != list(range(len(bits))):
            raise Unreadable(f"bus {bus.names[0]} has bits {sorted(bits)}")
        ports[bus.names[0]] = (bus.attributes.get("direction"), len(bits))
    for name, (direction, _) in ports.items():
        if direction not in ("input", "output"):
            raise Unreadable(f"pin {name} has direction {direction}")

    lines = [f"module model_top ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {'' if width is None else f'[{width - 1}:0] '}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {cell.names[0]} u_model (", connections, "  );", "endmodule", ""]
    open(out, "w").write("\n".join(lines))
    print(f"{len(ports)} ports of {cell.names[0]} passed through to model_top")


# Figures

def read_figures(path):
    figures = {}
    count = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "figures" and count is None:
            count = int(words[1])
            continue
        if len(words) != 5 or words[0] not in KINDS or words[3] not in ("rise", "fall") or count is not None:
            raise Unreadable(f"{path} line {number}: {line.strip()!r}")
        kind, port, clock, edge, value = words
        figures[(kind, port, clock, edge)] = float(value)
    if count is None or count != len(figures):
        raise Unreadable(f"{path} is incomplete: {len(figures)} figures, closing count {count}")
    return figures


def compare(corner, block_path, model_path):
    block = read_figures(block_path)
    model = read_figures(model_path)
    failures = 0
    worst = {}
    for key in sorted(block):
        kind, port, clock, edge = key
        if key not in model:
            print(f"{corner}: arc missing: {kind} at {port} ({edge}) against {clock}, block {block[key]:.4f} ns")
            failures += 1
            continue
        difference = model[key] - block[key]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, edge)
        pessimistic = difference * PESSIMISTIC_SIGN[kind] > 0
        if abs(difference) > (PESSIMISTIC_NS if pessimistic else TOLERANCE_NS)[kind]:
            print(f"{corner}: {kind} at {port} ({edge}) against {clock}: model {model[key]:.4f} ns, "
                  f"block {block[key]:.4f} ns, {difference * 1000:+.1f} ps")
            failures += 1
    for kind, port, clock, edge in sorted(set(model) - set(block)):
        print(f"{corner}: the model has {kind} at {port} ({edge}) against {clock}, which the block does not time")
        failures += 1

    for kind in KINDS:
        count = sum(1 for key in block if key[0] == kind)
        if kind in worst:
            difference, port, edge = worst[kind]
            print(f"{corner:<5} {kind:<6} {count:4d} arcs  worst {difference * 1000:+6.2f} ps at {port} ({edge}), "
                  f"tolerance {TOLERANCE_NS[kind] * 1000:.0f} ps optimistic, {PESSIMISTIC_NS[kind] * 1000:.0f} ps pessimistic")
        else:
            print(f"{corner:<5} {kind:<6} {count:4d} arcs")
    if failures or not block:
        print(f"model-check {corner}: {failures} of {len(block)} arcs failed")
        return 1
    print(f"model-check {corner}: {len(block)} arcs within tolerance")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a top that passes every pin of the model through to a port")
    wrapper.add_argument("--model", required=True)
    wrapper.add_argument("--out", required=True)
    figures = commands.add_parser("compare", help="the model's figures against the block's")
    figures.add_argument("--corner", required=True)
    figures.add_argument("--block", required=True, help="figures of the routed block")
    figures.add_argument("--model", required=True, help="figures of the model")
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args.model, args.out)
            return 0
        return compare(args.corner, args.block, args.model)
    except (Unreadable, OSError, ValueError) as error:
        print(f"model-check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
