#!/usr/bin/env python3
"""Deliberate test bug: make a built change list of the ECO report edits."""

import re
import sys

COUNTS = re.compile(r"cells added \d+, resized \d+, rewired \d+, moved \d+, nets rerouted \d+")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_changes_edit.py CHANGES")
    path = sys.argv[1]
    text = open(path).read()
    text, count = COUNTS.subn("cells added 0, resized 0, rewired 3, moved 0, nets rerouted 5", text)
    if count != 1:
        sys.exit(f"{path}: {count} count lines, not one")
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
