"""Obstruct whole layers of a block's abstract but its pins:
abstract_whole.py LEF HALO LAYER...

Each named layer's obstructions in LEF are replaced by rectangles that
cover the whole block but each signal pin on that layer and a halo of HALO
microns round it, so that later edits inside the block leave the abstract
unchanged. Other layers' obstructions, the size and the pins stay as
written. The file is rewritten in place.
"""

import sys


def read_abstract(lines):
    size = None
    pins = []
    name = None
    use = "SIGNAL"
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and name is None and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name, use = words[1], "SIGNAL"
        elif words[0] == "USE" and name is not None:
            use = words[1].rstrip(";")
        elif words[0] == "LAYER" and name is not None:
            layer = words[1]
        elif words[0] == "RECT" and name is not None and use == "SIGNAL":
            pins.append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and name is not None and words[1:2] == [name]:
            name = None
        elif words[0] == "OBS":
            break
    if size is None or not pins:
        sys.exit("abstract_whole: FAIL, no size or no signal pins in the abstract")
    return size, pins


def cover(width, height, holes):
    """Rectangles covering the box but the holes, in horizontal slabs,
    slabs of equal spans joined."""
    ys = sorted({0.0, height, *(y for hole in holes for y in (hole[1], hole[3]))})
    rectangles = []
    open_spans = {}
    for bottom, top in zip(ys, ys[1:]):
        if top - bottom <= 0:
            continue
        cuts = sorted((x1, x2) for x1, y1, x2, y2 in holes if y1 < top and y2 > bottom)
        spans = []
        x = 0.0
        for x1, x2 in cuts:
            if x1 > x:
                spans.append((x, x1))
            x = max(x, x2)
        if x < width:
            spans.append((x, width))
        following = {}
        for span in spans:
            following[span] = open_spans.pop(span, bottom)
        for span, start in open_spans.items():
            rectangles.append((span[0], start, span[1], bottom))
        open_spans = following
    for span, start in open_spans.items():
        rectangles.append((span[0], start, span[1], height))
    return sorted(rectangles, key=lambda r: (r[1], r[0]))


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    path, halo, layers = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
    lines = open(path).read().split("\n")
    (width, height), pins = read_abstract(lines)
    try:
        start = next(i for i, line in enumerate(lines) if line.split()[:1] == ["OBS"])
        end = next(i for i in range(start, len(lines)) if lines[i].split() == ["END"])
    except StopIteration:
        sys.exit("abstract_whole: FAIL, the abstract has no obstructions")
    kept = []
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if layer not in layers:
            kept.append(line)
    whole = []
    for layer in layers:
        holes = [(max(0.0, x1 - halo), max(0.0, y1 - halo), min(width, x2 + halo), min(height, y2 + halo))
                 for pin_layer, x1, y1, x2, y2 in pins if pin_layer == layer]
        whole.append(f"    LAYER {layer} ;")
        for x1, y1, x2, y2 in cover(width, height, holes):
            whole.append(f"      RECT  {number(x1)} {number(y1)} {number(x2)} {number(y2)} ;")
    lines[start + 1:end] = whole + kept
    open(path, "w").write("\n".join(lines))
    print(f"abstract_whole: {', '.join(layers)} obstructed over the block but {len(pins)} pins, "
          f"halo {halo} um")


main()
