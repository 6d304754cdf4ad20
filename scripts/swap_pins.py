"""Swap the places of two signal pins in a DEF: swap_pins.py IN.def OUT.def A B

A bad input for the floorplan check's pin order comparison.
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, first, second = sys.argv[1:]
    lines = open(source).read().split("\n")
    places = {}
    name = None
    in_pins = False
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and line.lstrip().startswith("- "):
            name = line.split()[1]
        elif in_pins and name in (first, second):
            if re.match(r"\s*\+ (PLACED|FIXED) \(", line):
                places[name] = index
    if len(places) != 2:
        sys.exit(f"swap_pins: {first} and {second} are not both placed pins of {source}")
    a, b = places[first], places[second]
    lines[a], lines[b] = lines[b], lines[a]
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
