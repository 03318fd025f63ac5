#!/usr/bin/env python3
"""Join the top's netlist, whose units are black boxes, with the units' own netlists."""

import argparse
import re
import sys


def modules_of(text):
    return re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of the top with the units as black boxes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-out", help="the top alone, its units still black boxes without parameters")
    parser.add_argument("units", nargs="+", help="netlist of each unit")
    arguments = parser.parse_args()

    top = open(arguments.top).read()
    if len(modules_of(top)) != 1:
        sys.exit(f"join_netlists: {arguments.top} must hold the top module alone")
    parts = []
    defined = set()
    for path in arguments.units:
        text = open(path).read()
        names = modules_of(text)
        if not names:
            sys.exit(f"join_netlists: {path} holds no module")
        if defined & set(names):
            sys.exit(f"join_netlists: {path} defines {sorted(defined & set(names))} again")
        defined |= set(names)
        parts.append(text)

    # Each unit was built with its parameters already applied, so the top's
    # instance of it takes none.
    joined = 0
    for name in sorted(defined):
        pattern = re.compile(rf"^(\s*){re.escape(name)}\s+#\(.*?\)\s+(\S+\s*\()", re.M | re.S)
        top, count = pattern.subn(rf"\1{name} \2", top)
        plain = len(re.findall(rf"^\s*{re.escape(name)}\s+[^\s#]+\s*\(", top, re.M))
        if plain == 0:
            sys.exit(f"join_netlists: the top has no instance of {name}")
        joined += plain
    boxes = set(re.findall(r"^\s*(cse_\w+)\s+(?:#\(.*?\)\s+)?\S+\s*\(", top, re.M | re.S))
    missing = boxes - defined
    if missing:
        sys.exit(f"join_netlists: no netlist for {sorted(missing)}")

    if arguments.top_out:
        with open(arguments.top_out, "w") as out:
            out.write(top)
    with open(arguments.out, "w") as out:
        for text in parts:
            out.write(text.rstrip() + "\n\n")
        out.write(top)
    print(f"join_netlists: {joined} unit instances in {arguments.out}")


if __name__ == "__main__":
    main()
