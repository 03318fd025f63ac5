#!/usr/bin/env python3
"""Share of the placement rows that standard cells fill, filler cells left out."""

import argparse
import re
import sys


def cell_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--site", type=float, nargs=2, default=(0.48, 3.78), help="site width and row height, um")
    parser.add_argument("--filler", default=r"sg13g2_(fill|decap)_\d+", help="masters left out")
    options = parser.parse_args()

    sizes = cell_sizes(options.lef)
    filler = re.compile(options.filler)
    units = None
    row_area = cell_area = 0.0
    cells = fillers = 0
    section = None
    for line in open(options.def_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            count_x, count_y = int(words[7]), int(words[9])
            row_area += count_x * count_y * options.site[0] * options.site[1]
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section == "components" and words[0] == "-":
            master = words[2]
            if master not in sizes:
                print(f"row-density: no size for {master}", file=sys.stderr)
                return 2
            width, height = sizes[master]
            if abs(height - options.site[1]) > 1e-6:
                continue
            if filler.fullmatch(master):
                fillers += 1
                continue
            cells += 1
            cell_area += width * height
    if not units or row_area == 0.0 or cells == 0:
        print("row-density: no units, rows or cells found", file=sys.stderr)
        return 2
    print(f"rows {row_area:.0f} um2, {cells} cells {cell_area:.0f} um2, density {100 * cell_area / row_area:.1f}% "
          f"({fillers} filler cells left out)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
