#!/usr/bin/env python3
"""Every input port's own net carries an antenna diode."""

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "NETS")
SUPPLY_USES = ("POWER", "GROUND")


class Unparsed(Exception):
    pass


class Design:
    def __init__(self, diode_master):
        self.diode_master = diode_master
        self.diodes = set()
        self.pins = {}
        self.pin_net = {}
        self.net_diodes = {}
        self.diode_nets = {}
        self.counts = {}
        self.ended = False


def read_component(design, words):
    if len(words) < 3:
        raise Unparsed(f"component statement {' '.join(words[:4])}")
    if words[2] == design.diode_master:
        design.diodes.add(words[1])


def read_pin(design, words):
    if len(words) < 2:
        raise Unparsed("pin statement without a name")
    fields = {}
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] in ("NET", "DIRECTION", "USE") and index + 2 < len(words):
            fields[words[index + 1]] = words[index + 2]
    design.pins[words[1]] = fields


def read_connection(design, net, group):
    if len(group) < 2:
        raise Unparsed(f"connection ( {' '.join(group)} ) on net {net}")
    owner, pin = group[0], group[1]
    if owner == "PIN":
        design.pin_net.setdefault(pin, []).append(net)
    elif owner == "*":
        raise Unparsed(f"wildcard connection ( * {pin} ) on net {net}")
    elif owner in design.diodes:
        design.net_diodes.setdefault(net, []).append(owner)
        design.diode_nets.setdefault(owner, []).append(net)


def read_nets(design, lines):
    """The nets' connections, up to END NETS. Wiring after the first + is skipped line by line."""
    count = 0
    state = "between"
    net = None
    group = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if state == "wiring":
            if ";" not in words:
                continue
            words = words[words.index(";") + 1:]
            state = "between"
        for word in words:
            if state == "between":
                if word == "END":
                    state = "end"
                elif word == "-":
                    state = "name"
                else:
                    raise Unparsed(f"NETS: {word} where a net should start")
            elif state == "end":
                if word != "NETS":
                    raise Unparsed(f"END {word} inside NETS")
                design.counts["NETS"] = (design.counts["NETS"][0], count)
                return
            elif state == "name":
                net = word
                count += 1
                state = "connections"
            elif state == "connections":
                if word == "(":
                    group = []
                    state = "group"
                elif word == "+":
                    state = "wiring"
                elif word == ";":
                    state = "between"
                else:
                    raise Unparsed(f"net {net}: {word} in its connections")
            elif state == "group":
                if word == ")":
                    read_connection(design, net, group)
                    state = "connections"
                else:
                    group.append(word)
            elif state == "wiring":
                if word == ";":
                    state = "between"
    raise Unparsed("the file ends inside NETS")


def read_section(design, lines, section):
    """COMPONENTS or PINS, one statement at a time, up to their END."""
    count = 0
    statement = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not statement and words[0] == "END":
            if words[1:2] != [section]:
                raise Unparsed(f"{' '.join(words)} inside {section}")
            design.counts[section] = (design.counts[section][0], count)
            return
        if not statement and words[0] != "-":
            raise Unparsed(f"{section}: {words[0]} where a statement should start")
        statement += words
        if statement[-1] != ";":
            continue
        count += 1
        if section == "COMPONENTS":
            read_component(design, statement)
        else:
            read_pin(design, statement)
        statement = []
    raise Unparsed(f"the file ends inside {section}")


def skip_section(lines, section):
    for line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            return
    raise Unparsed(f"the file ends inside {section}")


def read_def(path, diode_master):
    design = Design(diode_master)
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                section = words[0]
                if section in design.counts:
                    raise Unparsed(f"a second {section} section")
                if section == "NETS" and "COMPONENTS" not in design.counts:
                    raise Unparsed("NETS comes before COMPONENTS")
                design.counts[section] = (int(words[1]), None)
                if section == "NETS":
                    read_nets(design, lines)
                else:
                    read_section(design, lines, section)
            elif words[0] == "SPECIALNETS":
                skip_section(lines, "SPECIALNETS")
            elif words[:2] == ["END", "DESIGN"]:
                design.ended = True
    for section in SECTIONS:
        if section not in design.counts:
            raise Unparsed(f"no {section} section")
        declared, found = design.counts[section]
        if declared != found:
            raise Unparsed(f"{section} declares {declared} statements and holds {found}")
    if not design.ended:
        raise Unparsed("no END DESIGN")
    return design


def diode_name(port):
    return "port_diode_" + re.sub(r"\[(\d+)\]", r"_\1", port)


def judge(design, port, fields):
    """None for a port whose own net carries a diode, else what is wrong."""
    nets = design.pin_net.get(port, [])
    if len(nets) != 1:
        return f"the pin is on {len(nets)} nets in NETS"
    net = nets[0]
    if "NET" in fields and fields["NET"] != net:
        return f"PINS puts the pin on net {fields['NET']}, NETS on net {net}"
    if design.net_diodes.get(net):
        return None
    expected = diode_name(port)
    if expected not in design.diodes:
        where = f"no {design.diode_master} named {expected}"
    elif expected in design.diode_nets:
        where = f"{expected} is on net {', '.join(design.diode_nets[expected])}"
    else:
        where = f"{expected} is on no net"
    return f"net {net} carries no {design.diode_master} ({where})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--diode", default="sg13g2_antennanp", help="master of the antenna diode")
    options = parser.parse_args()

    try:
        design = read_def(options.def_file, options.diode)
    except (OSError, UnicodeDecodeError, ValueError, Unparsed) as error:
        print(f"port-diodes: {options.def_file} not read: {error}")
        print("port-diodes FAILED")
        sys.exit(2)

    inputs = [(port, fields) for port, fields in design.pins.items()
              if fields.get("DIRECTION") == "INPUT" and fields.get("USE", "SIGNAL") not in SUPPLY_USES]
    if not inputs:
        print(f"port-diodes: no signal input pins in {options.def_file}")
        print("port-diodes FAILED")
        sys.exit(2)

    carried = 0
    for port, fields in inputs:
        problem = judge(design, port, fields)
        if problem:
            print(f"{port}: {problem}")
        else:
            carried += 1

    print(f"port-diodes: {carried} of {len(inputs)} input ports carry a diode on their own net")
    if carried != len(inputs):
        print("port-diodes FAILED")
        sys.exit(1)
    print("port-diodes PASSED")


if __name__ == "__main__":
    main()
