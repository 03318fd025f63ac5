#!/usr/bin/env python3
"""Give every signal pin of the block's abstract its antenna gate and diffusion areas."""

import argparse
import re
import sys

# Figures are compared at the precision of the cell LEF (four decimals).
MATCH_UM2 = 1e-4


def fail(message):
    sys.exit(f"abstract_antenna: {message}")


def read_cell_pins(paths):
    """{master: {pin: (gate um2, diff um2)}} from cell LEFs; None where a pin gives neither."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
                masters[master][pin] = None
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, master):
                if words[1] == master:
                    master = None
                pin = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                gate, diff = masters[master][pin] or (0.0, 0.0)
                value = float(words[1])
                if words[0] == "ANTENNAGATEAREA":
                    gate += value
                else:
                    diff += value
                masters[master][pin] = (gate, diff)
    return masters


def def_sections(path):
    """Statements of the PINS, COMPONENTS and NETS sections, each as its list of words."""
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("PINS", "COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        # Only the head of a net (its connections) is kept, never its wiring.
        if words[0] == "-":
            statement = words
            if words[-1] == ";":
                yield section, statement
                statement = []
            continue
        if not statement:
            continue
        if section == "NETS" and "+" in statement:
            if words[-1] == ";":
                yield section, statement
                statement = []
            continue
        statement += words
        if words[-1] == ";":
            yield section, statement
            statement = []


def read_layout(path):
    ports, masters, nets = {}, {}, {}
    for section, words in def_sections(path):
        name = words[1]
        if section == "PINS":
            if "NET" in words:
                ports[name] = words[words.index("NET") + 1]
        elif section == "COMPONENTS":
            masters[name] = words[2]
        else:
            head = words[: words.index("+")] if "+" in words else words
            nets[name] = re.findall(r"\( (\S+) (\S+) \)", " ".join(head[2:]))
    return ports, masters, nets


def port_figures(port, ports, masters, nets, cells):
    net = ports.get(port)
    if net is None:
        fail(f"port {port} is not in the DEF")
    if net not in nets:
        fail(f"port {port}: net {net} is not in the DEF")
    gate = diff = 0.0
    for instance, pin in nets[net]:
        if instance == "PIN":
            continue
        master = masters.get(instance)
        if master not in cells:
            fail(f"port {port}: no LEF for {instance} ({master})")
        figures = cells[master].get(pin)
        if figures is None:
            fail(f"port {port}: {master} pin {pin} has no antenna figure in its LEF")
        gate += figures[0]
        diff += figures[1]
    return gate, diff


def pin_blocks(lines):
    """(name, first line, PORT line, use) of each PIN of the abstract."""
    name = start = use = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name, start, use = words[1], number, "SIGNAL"
        elif name and words[0] == "USE":
            use = words[1]
        elif name and words[0] == "PORT":
            yield name, start, number, use
            name = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cell_pins(args.lef)
    ports, masters, nets = read_layout(args.layout)
    lines = open(args.abstract).read().splitlines(keepends=True)

    added = {}
    rows = []
    seen = set()
    for name, start, port_line, use in pin_blocks(lines):
        if use in ("POWER", "GROUND"):
            continue
        seen.add(name)
        gate, diff = port_figures(name, ports, masters, nets, cells)
        body = lines[start:port_line]
        direction = next((line.split()[1] for line in body if line.split()[:1] == ["DIRECTION"]), None)
        if direction == "INPUT" and gate <= 0.0:
            fail(f"input {name} reaches no gate")
        if direction == "OUTPUT" and diff <= 0.0:
            fail(f"output {name} has no driver")
        wanted = {"ANTENNAGATEAREA": gate, "ANTENNADIFFAREA": diff}
        source = {}
        for keyword, value in wanted.items():
            written = [float(line.split()[1]) for line in body if line.split()[:1] == [keyword]]
            for figure in written:
                if abs(figure - value) > MATCH_UM2:
                    fail(f"{name}: the abstract gives {keyword} {figure:.4f}, the layout {value:.4f}")
            if written:
                source[keyword] = "abstract"
            elif value > 0.0:
                added.setdefault(port_line, []).append(f"    {keyword} {value:.4f} ;\n")
                source[keyword] = "added"
        rows.append((name, direction, gate, diff, source))

    missing = sorted(set(ports) - seen - {"VDD", "VSS"})
    if missing:
        fail(f"ports of the DEF missing from the abstract: {' '.join(missing[:5])}")

    with open(args.out, "w") as out:
        for number, line in enumerate(lines):
            out.writelines(added.get(number, []))
            out.write(line)

    print(f"{'pin':<14} {'direction':<9} {'gate um2':>9} {'diff um2':>9}  figures")
    for name, direction, gate, diff, source in rows:
        kept = ", ".join(f"{keyword[7:11].lower()} {how}" for keyword, how in source.items())
        print(f"{name:<14} {direction:<9} {gate:9.4f} {diff:9.4f}  {kept}")
    print(f"{len(rows)} pins, figures added: {sum(len(lines) for lines in added.values())}")


if __name__ == "__main__":
    main()
