#!/usr/bin/env python3
"""Deliberate test bug: spare clusters on a grid with no row inside the band between u_pss_bank2 and u_pss_bank3."""

import argparse
import re
import sys

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MACRO_HEIGHT = 191.34
SPARE = re.compile(r"spare_c\d+_r\d+_\w+")


def band_of(lines, dbu):
    """Bottom and top of the band between bank 3 (below) and bank 2 (above), in DEF units."""
    origin = {}
    for line in lines:
        match = re.match(r"\s*- (\S*(u_pss_bank[23])\S*) " + SRAM + r" .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            origin[match.group(2)] = int(match.group(4))
    if len(origin) != 2:
        sys.exit(f"found {len(origin)} of the macros of u_pss_bank2 and u_pss_bank3")
    return origin["u_pss_bank3"] + round(MACRO_HEIGHT * dbu), origin["u_pss_bank2"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in", help="placed DEF")
    parser.add_argument("def_out", nargs="?", help="where to write the copy; the input is rewritten without it")
    options = parser.parse_args()

    lines = open(options.def_in).read().splitlines(keepends=True)
    dbu = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    low, high = band_of(lines, dbu)

    # Spares whose rows lie in the band
    removed = set()
    section = None
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif section and words[:1] == ["-"] and SPARE.fullmatch(words[1]):
            place = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            if place and low <= int(place.group(2)) < high:
                removed.add(words[1])
    if not removed:
        sys.exit(f"no spare cell between y {low / dbu:.2f} and {high / dbu:.2f} um")

    # Copy without them, their pins on nets, or nets left empty
    output, statement, section = [], [], None
    for line in lines:
        words = line.split()
        if section is None:
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section, header, count = words[0], len(output), 0
            output.append(line)
            continue
        if words[:2] == ["END", section]:
            output[header] = f"{section} {count} ;\n"
            output.append(line)
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        if section == "COMPONENTS" and text.split()[1] in removed:
            continue
        if section == "NETS":
            text = re.sub(r" \( (\S+) \S+ \)", lambda match: "" if match.group(1) in removed else match.group(0), text)
            if not re.search(r"\( \S+ \S+ \)", text.split("+")[0]):
                continue
        output.append(text)
        count += 1
    open(options.def_out or options.def_in, "w").write("".join(output))
    print(f"removed {len(removed)} spare cells in y {low / dbu:.2f} to {high / dbu:.2f} um, "
          f"the band between u_pss_bank3 and u_pss_bank2")


if __name__ == "__main__":
    main()
