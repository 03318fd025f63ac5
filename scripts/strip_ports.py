#!/usr/bin/env python3
"""Copy a flat structural netlist with some ports of its top module turned into inner wires, inputs held at 0."""

import re
import sys


def strip(text, names):
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("no module header found")
    ports = [port.strip() for port in header.group(2).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise SystemExit(f"ports not found: {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]
    for name in names:
        declaration = re.compile(rf"^(\s*)(input|output)(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        match = declaration.search(text)
        if not match:
            raise SystemExit(f"no declaration of port {name}")
        wire = f"{match.group(1)}wire{match.group(3)}{name};"
        if match.group(2) == "input":
            bounds = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", match.group(3))
            width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1 if bounds else 1
            wire += f"\n{match.group(1)}assign {name} = {width}'b0;"
        text = text[:match.start()] + wire + text[match.end():]
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: strip_ports.py NETLIST OUTPUT PORT...")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, names))


if __name__ == "__main__":
    main()
