"""Compare two abstracts of the block: lef_compare.py RELEASED BUILT

Every line outside the obstructions (size, pins and their shapes, pin
order, properties) must be equal. The obstructions are compared layer by
layer and their differing lines counted, since the routed metal and the
threshold implants they are drawn from change with any ECO.
"""

import collections
import difflib
import sys


def split(path):
    outside, obstructions = [], collections.defaultdict(list)
    layer = None
    inside = False
    for line in open(path).read().splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
            outside.append(line)
            continue
        if inside and words[:1] == ["END"] and len(words) == 1:
            inside = False
        if inside:
            if words[:1] == ["LAYER"]:
                layer = words[1]
            else:
                obstructions[layer].append(line)
            continue
        outside.append(line)
    if not outside or not obstructions:
        sys.exit(f"lef_compare: FAIL, {path} has no abstract with obstructions")
    return outside, obstructions


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    released, built = split(sys.argv[1]), split(sys.argv[2])
    if released[0] != built[0]:
        diff = list(difflib.unified_diff(released[0], built[0], lineterm="", n=0))
        print("\n".join(diff[:20]))
        sys.exit(f"lef_compare: FAIL, {len([d for d in diff if d[:1] in '+-']) - 2} lines differ "
                 "outside the obstructions")
    print(f"lef_compare: outside the obstructions all {len(released[0])} lines are equal")
    total = 0
    for layer in sorted(set(released[1]) | set(built[1])):
        old, new = released[1].get(layer, []), built[1].get(layer, [])
        changed = sum(1 for d in difflib.ndiff(old, new) if d[:1] in "+-")
        total += changed
        print(f"lef_compare: obstructions on {layer}: {len(old)} and {len(new)} rectangles, "
              f"{changed} lines differ")
    print(f"lef_compare: {total} obstruction lines differ")


if __name__ == "__main__":
    main()
