#!/usr/bin/env python3
"""Deliberate test bug: the antenna diodes on one input port's net are taken off it in a routed DEF."""

import argparse
import os
import re
import shutil
import sys
import tempfile

TOKEN = re.compile(r"\([^()]*\)|(?<!\S)[+;](?!\S)")


def connections_end(text):
    """Where the connections of a net statement end, or None while they go on."""
    for match in TOKEN.finditer(text):
        if match.group() in ("+", ";"):
            return match.start()
    return None


def strip_diodes(text, port, diodes):
    """The statement's head without its diode connections, and the diodes taken off."""
    end = connections_end(text)
    head = text[:end]
    groups = [match for match in TOKEN.finditer(head) if match.group().startswith("(")]
    if not any(match.group()[1:-1].split()[:2] == ["PIN", port] for match in groups):
        return text, []
    taken = []
    for match in reversed(groups):
        words = match.group()[1:-1].split()
        if words and words[0] in diodes:
            taken.append(words[0])
            start = match.start()
            while start > 0 and head[start - 1] in " \t":
                start -= 1
            head = head[:start] + head[match.end():]
    return head + text[end:], taken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("port")
    parser.add_argument("--diode", default="sg13g2_antennanp", help="master of the antenna diode")
    options = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(options.def_file))
    handle, scratch = tempfile.mkstemp(dir=folder, suffix=".def")
    diodes = set()
    taken = []
    section = None
    statement = []
    try:
        with open(options.def_file) as source, os.fdopen(handle, "w") as out:
            for line in source:
                words = line.split()
                if section is None and words and words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                elif words[:1] == ["END"] and words[1:2] == [section]:
                    section = None
                elif section == "COMPONENTS" and words[:1] == ["-"] and len(words) > 2 and words[2] == options.diode:
                    diodes.add(words[1])
                elif section == "NETS" and (statement or words[:1] == ["-"]):
                    statement.append(line)
                    text = "".join(statement)
                    if connections_end(text) is None:
                        continue
                    statement = []
                    if not taken:
                        text, taken = strip_diodes(text, options.port, diodes)
                    out.write(text)
                    continue
                out.write(line)
            out.write("".join(statement))
    except BaseException:
        os.unlink(scratch)
        raise
    if not taken:
        os.unlink(scratch)
        sys.exit(f"no {options.diode} on the net of port {options.port} in {options.def_file}")
    shutil.copymode(options.def_file, scratch)
    os.replace(scratch, options.def_file)
    print(f"{', '.join(taken)} taken off the net of port {options.port}")


if __name__ == "__main__":
    main()
