"""Move the first signal pin of a DEF by one micron along its edge:
move_pin.py IN.def OUT.def

A bad input for the floorplan check's pin comparison.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lines = open(sys.argv[1]).read().split("\n")
    in_pins = False
    signal = False
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and line.lstrip().startswith("- "):
            signal = "USE SIGNAL" in line
        elif in_pins and signal:
            found = re.match(r"(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)", line)
            if found:
                head, x, y, tail = found.groups()
                # pins on the north and south edges move east, the others north
                x, y = int(x), int(y)
                if "LAYER M5" in lines[index - 1]:
                    x += 1000
                else:
                    y += 1000
                lines[index] = f"{head}{x} {y}{tail}"
                open(sys.argv[2], "w").write("\n".join(lines))
                print(f"move_pin: moved the pin above line {index + 1} by 1 um")
                return
    sys.exit("move_pin: no placed signal pin found")


main()
