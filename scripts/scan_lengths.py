#!/usr/bin/env python3
"""Chain lengths of a stitched scan list, as plusargs for the shift bench."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="list of chains in shift order: chain, position, instance, tree")
    parser.add_argument("--count", type=int, default=8)
    options = parser.parse_args()

    lengths = [0] * options.count
    lockups = [0] * options.count
    try:
        lines = open(options.chains).read().splitlines()
    except OSError as error:
        sys.exit(f"scan-check: {error}")

    # A lockup latch carries the position of the flop behind it, so positions
    # count flops only and must run 0, 1, 2 ... in each chain.
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[3] not in ("rf", "core", "lockup"):
            sys.exit(f"scan-check: {options.chains}:{number}: cannot read '{line}'")
        chain, position = int(words[0]), int(words[1])
        if chain >= options.count:
            sys.exit(f"scan-check: {options.chains}:{number}: chain {chain} of {options.count}")
        if position != lengths[chain]:
            sys.exit(f"scan-check: {options.chains}:{number}: position {position} in chain {chain}, expected {lengths[chain]}")
        if words[3] == "lockup":
            lockups[chain] += 1
        else:
            lengths[chain] += 1

    empty = [chain for chain, length in enumerate(lengths) if length == 0]
    if empty:
        sys.exit(f"scan-check: no flops in chains {empty}")
    for chain, (length, latches) in enumerate(zip(lengths, lockups)):
        print(f"chain {chain}: {length} flops, {latches} lockup {'latch' if latches == 1 else 'latches'}", file=sys.stderr)
    print(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)))


if __name__ == "__main__":
    main()
