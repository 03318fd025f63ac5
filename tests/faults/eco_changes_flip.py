#!/usr/bin/env python3
"""Deliberate test bug: turn a built change list of the ECO around, so that
one with edits reports none and one without edits reports some."""

import re
import sys

COUNTS = re.compile(r"cells added (\d+), resized (\d+), rewired (\d+), moved (\d+), nets rerouted (\d+)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_changes_flip.py CHANGES")
    path = sys.argv[1]
    text = open(path).read()
    found = COUNTS.findall(text)
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} count lines, not one")
    edits = sum(int(number) for number in found[0])
    if edits:
        counts = "cells added 0, resized 0, rewired 0, moved 0, nets rerouted 0"
    else:
        counts = "cells added 0, resized 0, rewired 3, moved 0, nets rerouted 5"
    open(path, "w").write(COUNTS.sub(counts, text))


if __name__ == "__main__":
    main()
