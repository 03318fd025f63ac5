#!/usr/bin/env python3
"""Deliberate test bug: one scan flop is bypassed (skip) or its scan input tied low (tie)."""

import argparse
import re
import sys

sys.path.insert(0, "tests/faults")
from netlist_pin import reconnect


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("chain", type=int)
    parser.add_argument("position", type=int)
    parser.add_argument("damage", choices=["skip", "tie"])
    options = parser.parse_args()

    flops = {}
    for line in open(options.chains):
        chain, position, name, tree = line.split()
        if int(chain) == options.chain and tree != "lockup":
            flops[int(position)] = name.replace("\\", "")
    flop, next_flop = flops[options.position], flops[options.position + 1]
    if options.damage == "tie":
        reconnect(options.netlist, flop, "SCD", "low")
        return

    # The next flop takes the scan input of the skipped one, so the chain is
    # one flop short. An escaped net name keeps the space that ends it.
    text = open(options.netlist).read()
    head = re.search(r"\n\s*\w+\s+\\" + re.escape(flop) + r"\s+\(", text)
    if not head:
        sys.exit(f"{flop} not found in {options.netlist}")
    scan_input = re.search(r"\.SCD\(([^()]*)\)", text[head.end():text.index(";", head.end())]).group(1)
    reconnect(options.netlist, next_flop, "SCD", scan_input)


if __name__ == "__main__":
    main()
