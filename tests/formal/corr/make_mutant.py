"""Writes the PSS correlator with one fault, which the equivalence proof must catch."""

import pathlib
import sys

# The heads fetch the current tap again instead of the next one. The first
# sample after reset reaches a head in its tap cycle 15, 33 cycles in.
CORRECT = "heads[24*g +: 24] <= start ? line[g][1] : line[g][fetch_tap];"
FAULTY = "heads[24*g +: 24] <= start ? line[g][1] : line[g][tap];"


def main():
    source, target = (pathlib.Path(name) for name in sys.argv[1:3])
    text = source.read_text()
    if text.count(CORRECT) != 1:
        raise SystemExit(f"{source} has no single head load to break")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(CORRECT, FAULTY))


if __name__ == "__main__":
    main()
