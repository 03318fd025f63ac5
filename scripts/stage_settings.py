#!/usr/bin/env python3
"""Print the flow settings that some layout scripts read, so that a stage's stamp changes only with its own settings."""

import re
import subprocess
import sys


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: stage_settings.py CONFIG [SCRIPT...]")
    config, scripts = sys.argv[1], sys.argv[2:]
    if not scripts:
        return
    listing = f"source {{{config}}}\nforeach name [lsort [info globals]] {{ if {{![array exists ::$name]}} {{ puts \"$name\\t[list [set ::$name]]\" }} }}\n"
    text = subprocess.run(["tclsh"], input=listing, capture_output=True, text=True, check=True).stdout
    settings = dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)
    used = set()
    for script in scripts:
        used |= set(re.findall(r"\$(?:::)?(\w+)", open(script).read()))
    for name in sorted(used & settings.keys()):
        print(f"{name}\t{settings[name]}")


if __name__ == "__main__":
    main()
