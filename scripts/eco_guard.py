#!/usr/bin/env python3
"""Stop an ECO whose change list holds edits that its sign-off configuration
would not judge frozen."""

import re
import sys
import tomllib

COUNTS = re.compile(r"cells added (\d+), resized (\d+), rewired (\d+), moved (\d+), nets rerouted (\d+)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_guard.py CHANGES CONFIG")
    changes_path, config_path = sys.argv[1:]

    try:
        with open(changes_path) as changes:
            found = [COUNTS.search(line) for line in changes]
        with open(config_path, "rb") as config_file:
            config = tomllib.load(config_file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"eco-guard FAILED: {error}")

    counts = [match for match in found if match]
    if len(counts) != 1:
        sys.exit(f"eco-guard FAILED: {changes_path} has {len(counts)} count lines, not one")
    edits = sum(int(number) for number in counts[0].groups())

    frozen = config.get("frozen")
    if edits and not frozen:
        sys.exit(f"eco-guard FAILED: {changes_path} lists {edits} edits and {config_path} has no [frozen] table")
    if frozen and not edits:
        sys.exit(f"eco-guard FAILED: {changes_path} lists no edit, so [frozen] in {config_path} would compare the layout with itself")
    if edits and not frozen.get("start"):
        sys.exit(f"eco-guard FAILED: [frozen] in {config_path} names no start")
    state = "frozen against " + frozen["start"] if frozen else "no edit, so no [frozen] table"
    print(f"eco-guard: {edits} edits, {config_path}: {state}")


main()
