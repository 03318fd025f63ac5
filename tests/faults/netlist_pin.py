#!/usr/bin/env python3
"""Deliberate test bug: reconnect one pin of one instance in a built netlist."""

import argparse
import re
import sys

CONSTANTS = {"low": "1'b0", "high": "1'b1"}


def reconnect(path, instance, pin, net):
    """Give one pin of the instance whose name starts with the given text a new net."""
    text = open(path).read()
    heads = list(re.finditer(r"\n\s*\w+\s+\\?" + re.escape(instance) + r"(\$\S*)?\s+\(", text))
    if len(heads) != 1:
        sys.exit(f"{len(heads)} instances named {instance} in {path}")
    start = heads[0].end()
    end = text.index(";", start)
    connection = re.compile(r"\." + pin + r"\(([^()]*)\)")
    body = text[start:end]
    if not connection.search(body):
        sys.exit(f"{instance} has no pin {pin}")
    body = connection.sub(lambda match: f".{pin}({CONSTANTS.get(net, net)})", body, count=1)
    open(path, "w").write(text[:start] + body + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name without its escape, and without a $ suffix if unique")
    parser.add_argument("pin")
    parser.add_argument("net", help="net name, low or high")
    options = parser.parse_args()
    reconnect(options.netlist, options.instance, options.pin, options.net)


if __name__ == "__main__":
    main()
