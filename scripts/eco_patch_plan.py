#!/usr/bin/env python3
"""Plan a functional ECO on spare gates for the registers whose next state changed.

The new next-state function comes from the patched RTL's synthesized unit,
the existing nets from the routed netlist. Both are simulated on the same
random register states, and the smallest network of spare kinds whose
output equals the new function on every pattern is written as a Tcl list
for the ECO stage. The equivalence checker proves the result afterwards;
the simulation only chooses the nets.
"""

import argparse
import random
import re
import sys

PATTERNS = 1 << 16

# Spare kinds by output pin and function, with their input pins in order
SPARE_KINDS = {
    "sg13g2_inv_1": ("Y", ["A"], lambda a: ~a),
    "sg13g2_nand2_1": ("Y", ["A", "B"], lambda a, b: ~(a & b)),
    "sg13g2_nor2_1": ("Y", ["A", "B"], lambda a, b: ~(a | b)),
    "sg13g2_a21oi_1": ("Y", ["A1", "A2", "B1"], lambda a1, a2, b1: ~((a1 & a2) | b1)),
    "sg13g2_o21ai_1": ("Y", ["A1", "A2", "B1"], lambda a1, a2, b1: ~((a1 | a2) & b1)),
}


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = None
    with open(path) as source:
        for line in source:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                cells[cell] = {"outputs": {}, "inputs": [], "sequential": False}
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                cells[cell]["sequential"] = True
            found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                direction = None
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if found and pin:
                direction = found.group(1)
                if direction == "input" and pin not in cells[cell]["inputs"]:
                    cells[cell]["inputs"].append(pin)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and pin and direction == "output":
                cells[cell]["outputs"][pin] = found.group(1)
    return cells


def liberty_expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, "<function>", "eval")


def read_netlist(path, module=None):
    """Cell instances, assigns and ports of one module, with plain net names."""
    text = open(path).read()
    modules = re.split(r"\bmodule\s+", text)[1:]
    body = None
    for chunk in modules:
        name = re.match(r"\\?(\S+?)\s*\(", chunk).group(1)
        if module is None or name == module:
            body = chunk.split("endmodule")[0]
            if module is not None:
                break
    if body is None:
        sys.exit(f"eco_patch_plan: no module {module} in {path}")
    instances = {}
    for statement in body.split(";"):
        found = re.match(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((\s*\..*)\)\s*$", statement, re.S)
        if not found:
            continue
        master, name, pins = found.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
            if pin.group(2):
                connections[pin.group(1)] = net_name(pin.group(2))
        instances[net_name(name)] = (master, connections)
    assigns = []
    for found in re.finditer(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body):
        assigns.append((net_name(found.group(1)), net_name(found.group(2))))
    inputs = []
    for found in re.finditer(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+\s|\w+)\s*;", body):
        name = net_name(found.group(3))
        if found.group(1) is None:
            inputs.append(name)
        else:
            high, low = int(found.group(1)), int(found.group(2))
            inputs.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    return instances, assigns, inputs


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Circuit:
    """Combinational view of a netlist: drivers of each net, registers as leaves."""

    def __init__(self, liberty, instances, assigns):
        self.liberty = liberty
        self.instances = instances
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, connections) in instances.items():
            cell = liberty.get(master)
            for pin, net in connections.items():
                if cell and pin in cell["outputs"]:
                    if cell["sequential"]:
                        self.registers.setdefault(name, {})[pin] = net
                    else:
                        self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in assigns:
            self.driver[target] = ("assign", source)
        self.values = {}
        self.compiled = {}

    def set(self, net, value):
        self.values[net] = value

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'[bh]([01])", current)
            if constant:
                self.values[current] = ALL if constant.group(1) == "1" else 0
                stack.pop()
                continue
            if current not in self.driver:
                raise KeyError(current)
            name, pin = self.driver[current]
            if name == "assign":
                needed = [pin]
            else:
                master, connections = self.instances[name]
                needed = [connections[p] for p in self.liberty[master]["inputs"] if p in connections]
            missing = [n for n in needed if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if name == "assign":
                self.values[current] = self.values[pin]
            else:
                master, connections = self.instances[name]
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = liberty_expression(self.liberty[master]["outputs"][pin])
                scope = {p: self.values[connections[p]] for p in self.liberty[master]["inputs"] if p in connections}
                self.values[current] = eval(self.compiled[key], {}, scope) & ALL
            stack.pop()
        return self.values[net]

    def cone(self, net, limit):
        """Nets in the fan-in cone of a net, up to registers and ports"""
        seen = set()
        order = []
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen or current not in self.driver:
                continue
            seen.add(current)
            order.append(current)
            name, pin = self.driver[current]
            if name == "assign":
                stack.append(pin)
                continue
            master, connections = self.instances[name]
            stack.extend(connections[p] for p in self.liberty[master]["inputs"] if p in connections)
        return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--routed", required=True, help="routed flat netlist of the block")
    parser.add_argument("--synth-top", required=True, help="joined netlist of the synthesized top")
    parser.add_argument("--unit", required=True, help="patched unit netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True, help="the unit's instance in the top")
    parser.add_argument("--register", action="append", required=True,
                        help="register instance in the unit whose next state the patch changes; repeat for more")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    global ALL
    ALL = (1 << PATTERNS) - 1
    liberty = read_liberty(arguments.liberty)
    generator = random.Random(arguments.seed)

    # Routed block, registers and ports at random
    instances, assigns, inputs = read_netlist(arguments.routed, "cse_top")
    routed = Circuit(liberty, instances, assigns)
    for name, pins in sorted(routed.registers.items()):
        for pin, net in sorted(pins.items()):
            routed.set(net, generator.getrandbits(PATTERNS))
    for net in inputs:
        routed.set(net, generator.getrandbits(PATTERNS))

    # Patched unit on the same states: its registers by name, its inputs
    # from the top nets that the synthesized top connects to them
    unit_instances, unit_assigns, unit_inputs = read_netlist(arguments.unit, arguments.module)
    unit = Circuit(liberty, unit_instances, unit_assigns)
    for name, pins in unit.registers.items():
        routed_register = f"{arguments.instance}/{name}"
        if routed_register not in routed.registers:
            sys.exit(f"eco_patch_plan: register {routed_register} of the patched unit is not in the routed block")
        for pin, net in pins.items():
            unit.set(net, routed.value(routed.registers[routed_register][pin]))
    text = open(arguments.synth_top).read()
    connection = re.search(r"\b" + re.escape(arguments.module) + r"\s+" + re.escape(arguments.instance) + r"\s*\((.*?)\);", text, re.S)
    if not connection:
        sys.exit(f"eco_patch_plan: no instance {arguments.instance} of {arguments.module} in {arguments.synth_top}")
    unmapped = set()
    for port in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connection.group(1)):
        name, nets = port.group(1), port.group(2)
        bits = [net_name(n) for n in nets.strip("{} ").split(",")] if nets.startswith("{") else [net_name(nets)]
        width = len(bits)
        for index, net in enumerate(bits):
            unit_net = name if width == 1 and name in unit_inputs else f"{name}[{width - 1 - index}]"
            if unit_net not in unit_inputs:
                continue
            try:
                unit.set(unit_net, routed.value(net))
            except KeyError:
                unmapped.add(unit_net)
                unit.set(unit_net, generator.getrandbits(PATTERNS))

    # Registers whose next state differs. The others are only reported:
    # where the RTL leaves a value unknown, the two syntheses may have
    # chosen differently in states that the design never reaches.
    names = sorted(name for name, (master, connections) in unit.instances.items()
                   if name in unit.registers and arguments.pin in connections)
    for name in arguments.register:
        if name not in names:
            sys.exit(f"eco_patch_plan: no register {name} with pin {arguments.pin} in {arguments.module}")
    changed = []
    for name in names:
        register = f"{arguments.instance}/{name}"
        old_net = routed.instances[register][1][arguments.pin]
        new_net = unit.instances[name][1][arguments.pin]
        target = unit.value(new_net)
        differ = bin(target ^ routed.value(old_net)).count("1")
        if differ and name not in arguments.register:
            print(f"eco_patch_plan: {register}/{arguments.pin} differs on {differ} of {PATTERNS} random states, not planned")
            continue
        if not differ and name in arguments.register:
            sys.exit(f"eco_patch_plan: {register} has the same next state in both netlists")
        if differ:
            reach = set(unit.cone(new_net, 100000)) & unmapped
            if reach:
                sys.exit(f"eco_patch_plan: {register} depends on unit inputs not found in the routed block: {sorted(reach)}")
            print(f"eco_patch_plan: {register}/{arguments.pin} (net {old_net}) differs on {differ} of {PATTERNS} patterns")
            changed.append((register, old_net, target))
    print(f"eco_patch_plan: {len(changed)} of {len(names)} registers of {arguments.instance} planned")

    # Candidate nets: the unit's registers and the cones of its registers'
    # next states, constants left out
    candidates = {}
    for name, (master, connections) in routed.instances.items():
        if name in routed.registers and name.startswith(arguments.instance + "/") and arguments.pin in connections:
            for member in routed.cone(connections[arguments.pin], 4000):
                value = routed.value(member)
                if value not in (0, ALL) and value not in candidates:
                    candidates[value] = member
    for name, pins in routed.registers.items():
        if name.startswith(arguments.instance + "/"):
            for net in pins.values():
                value = routed.value(net)
                if value not in candidates:
                    candidates[value] = net
    print(f"eco_patch_plan: {len(candidates)} distinct candidate nets")

    with open(arguments.out, "w") as out:
        out.write("# Written by scripts/eco_patch_plan.py: spare gates for each changed next state\n")
        out.write("# {register pin old_net {{kind {pin net ...} output} ...}}, output 'out' drives the old net\n")
        out.write("set eco_patch_edits {\n")
        for register, old_net, target in changed:
            plan = search(target, candidates)
            if plan is None:
                sys.exit(f"eco_patch_plan: no network of up to two spare gates gives the new function of {register}")
            gates = " ".join("{" + kind + " {" + " ".join(f"{pin} {{{net}}}" for pin, net in pins) + "} " + output + "}"
                             for kind, pins, output in plan)
            out.write(f"    {{{{{register}}} {arguments.pin} {{{old_net}}} {{{gates}}}}}\n")
            for gate in plan:
                print(f"eco_patch_plan: {register}: {gate}")
        out.write("}\n")


def search(target, candidates):
    """Smallest network of spare kinds: one gate, else an inverter or a
    two-input gate under one gate. Outputs are named new1, new2."""
    want = target
    values = list(candidates)

    def net(value):
        return candidates[value]

    # One gate
    found = one_gate(want, values)
    if found:
        kind, inputs = found
        return [(kind, list(zip(SPARE_KINDS[kind][1], [net(v) for v in inputs])), "out")]

    # A first gate over candidates, then one gate using it
    firsts = {}
    for value in values:
        firsts.setdefault((~value) & ALL, ("sg13g2_inv_1", [value]))
    trimmed = values[:400]
    for i, a in enumerate(trimmed):
        for b in trimmed[i + 1:]:
            firsts.setdefault((~(a & b)) & ALL, ("sg13g2_nand2_1", [a, b]))
            firsts.setdefault((~(a | b)) & ALL, ("sg13g2_nor2_1", [a, b]))
    for first_value, (first_kind, first_inputs) in firsts.items():
        if first_value in candidates:
            continue
        found = one_gate(want, values, first_value)
        if found:
            kind, inputs = found
            first = (first_kind, list(zip(SPARE_KINDS[first_kind][1], [net(v) for v in first_inputs])), "new1")
            names = ["new1" if v == first_value and v not in candidates else net(v) for v in inputs]
            return [first, (kind, list(zip(SPARE_KINDS[kind][1], names)), "out")]
    return None


def one_gate(want, values, extra=None):
    """A spare gate over the values (and extra, which it must use) that gives want"""
    pool = values if extra is None else values + [extra]
    inverse = (~want) & ALL
    if extra is None:
        for a in pool:
            if a == inverse:
                return ("sg13g2_inv_1", [a])
    elif extra == inverse:
        return ("sg13g2_inv_1", [extra])
    # nand2: a & b == ~want, so both cover ~want
    cover = [v for v in pool if inverse & ~v == 0]
    for i, a in enumerate(cover):
        for b in cover[i:]:
            if (a & b) == inverse and (extra is None or extra in (a, b)):
                return ("sg13g2_nand2_1", [a, b])
    # nor2: a | b == ~want, so both lie inside ~want
    inside = [v for v in pool if v & ~inverse == 0]
    for i, a in enumerate(inside):
        for b in inside[i:]:
            if (a | b) == inverse and (extra is None or extra in (a, b)):
                return ("sg13g2_nor2_1", [a, b])
    # o21ai: (a1 | a2) & b1 == ~want
    for b1 in cover:
        fits = [v for v in pool if v & b1 & ~inverse == 0]
        for i, a1 in enumerate(fits):
            for a2 in fits[i:]:
                if ((a1 | a2) & b1) == inverse and (extra is None or extra in (a1, a2, b1)):
                    return ("sg13g2_o21ai_1", [a1, a2, b1])
    # a21oi: (a1 & a2) | b1 == ~want
    for b1 in inside:
        rest = inverse & ~b1
        fits = [v for v in pool if rest & ~v == 0]
        for i, a1 in enumerate(fits):
            for a2 in fits[i:]:
                if ((a1 & a2) | b1) == inverse and (extra is None or extra in (a1, a2, b1)):
                    return ("sg13g2_a21oi_1", [a1, a2, b1])
    return None


if __name__ == "__main__":
    main()
