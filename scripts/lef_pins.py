"""Writes the size and pins of a block's abstract (LEF), without its obstructions.

Usage: python3 scripts/lef_pins.py ABSTRACT NOTE > PINS
"""

import sys


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    with open(argv[1]) as source:
        lines = source.read().splitlines()
    out = [f"# {argv[2]}"]
    inside_obs = False
    pins = 0
    for line in lines[1:] if lines and lines[0].startswith("#") else lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside_obs = True
            continue
        if inside_obs:
            if words == ["END"]:
                inside_obs = False
            continue
        if words[:1] == ["PIN"]:
            pins += 1
        out.append(line)
    if inside_obs or pins == 0 or not any(line.split()[:1] == ["SIZE"] for line in out):
        print(f"{argv[1]}: no abstract with a size and pins, or an unended OBS", file=sys.stderr)
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
