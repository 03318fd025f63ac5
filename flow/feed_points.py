#!/usr/bin/env python3
"""Print the [power] sources of sign-off: where the chip's TopMetal2 straps cross the block's TopMetal1 straps."""

import argparse
import re


def straps(def_text, net):
    """TopMetal1 stripes of one supply net, as (x, y_low, y_high) in um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = def_text[def_text.index("SPECIALNETS"):def_text.index("END SPECIALNETS")]
    body = re.search(rf"^\s*- {net} .*?;\s*$", section, re.S | re.M).group(0)
    found = []
    for match in re.finditer(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", body):
        x, y1, x2, y2 = match.groups()
        if x2 not in ("*", x):
            continue
        low, high = sorted((int(y1), int(y2)))
        found.append((int(x) / units, low / units, high / units))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=300.0, help="TopMetal2 pitch of each net, um")
    parser.add_argument("--offset", type=float, default=150.0, help="first VDD strap above the die's lower edge, um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    # VDD rows every pitch from the offset, VSS rows half a pitch above each
    for net, start in (("VDD", args.offset), ("VSS", args.offset + args.pitch / 2)):
        rows = []
        y = start
        while y < die[3]:
            rows.append(round(y, 2))
            y += args.pitch
        lines = []
        for row in rows:
            points = [f'["TopMetal1", {x:.2f}, {row:.2f}]' for x, low, high in sorted(straps(text, net)) if low <= row <= high]
            if points:
                lines.append("    " + ", ".join(points) + ",")
        print(f"sources.{net} = [")
        print("\n".join(lines))
        print("]")


if __name__ == "__main__":
    main()
