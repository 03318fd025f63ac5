#!/usr/bin/env python3
"""Deliberate test bug: shift every value of one timing arc in a built timing model."""

import argparse
import re
import sys


def shift(path, pin, timing_type, amount):
    text = open(path).read()
    head = re.search(r'\n\s*pin\("' + re.escape(pin) + r'"\)\s*\{', text)
    if not head:
        sys.exit(f"no pin {pin} in {path}")
    arc = re.compile(r"timing\(\)\s*\{[^{}]*?timing_type\s*:\s*" + timing_type + r";")
    found = arc.search(text, head.end())
    next_pin = re.compile(r'\n\s*pin\(').search(text, head.end())
    if not found or (next_pin and found.start() > next_pin.start()):
        sys.exit(f"pin {pin} has no {timing_type} arc")

    # The arc's tables run to the first brace that closes the timing group.
    depth, end = 1, found.end()
    while depth:
        depth += (text[end] == "{") - (text[end] == "}")
        end += 1

    def moved(values):
        numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group()) + amount:.5f}", values.group(1))
        return f"values({numbers})"

    arc_text = re.sub(r"values\(([^()]*)\)", moved, text[found.start():end])
    open(path, "w").write(text[:found.start()] + arc_text + text[end:])
    print(f"{path}: {timing_type} of {pin} moved by {amount:+.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("pin")
    parser.add_argument("timing_type", help="for example setup_rising or rising_edge")
    parser.add_argument("amount", type=float, help="ns")
    options = parser.parse_args()
    shift(options.model, options.pin, options.timing_type, options.amount)


if __name__ == "__main__":
    main()
