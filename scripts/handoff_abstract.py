#!/usr/bin/env python3
"""Pins and blockages of the hand-off LEF abstract."""

import sys
from collections import Counter, defaultdict

SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "PORT"}
SIGNAL_USES = {"SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG"}


def union_area(rects):
    """Area that a set of rectangles covers, counting overlaps once."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def read(path):
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#") or words[0] in SKIPPED:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                continue
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "rects": []}
                pins[words[1]] = pin
            elif keyword in ("DIRECTION", "USE") and pin:
                pin[keyword.lower()] = words[1]
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = tuple(float(word) for word in words[1:5])
                if in_obs:
                    obstructions[layer].append(rect)
                elif pin:
                    pin["rects"].append((layer, rect))
                else:
                    sys.exit(f"abstract: {path}:{number}: a RECT outside a pin or OBS")
            elif keyword == "END":
                if len(words) > 1 and pin and words[1] == pin["name"]:
                    pin = None
                elif len(words) == 1 and in_obs:
                    in_obs = False
            else:
                sys.exit(f"abstract: {path}:{number}: unparsed line: {line.strip()}")
    if size is None or not pins:
        sys.exit(f"abstract: {path} has no SIZE or no PIN")
    return size, pins, obstructions


def edge(rect, size):
    left, bottom, right, top = rect
    width, height = size
    sides = [("west", left), ("east", width - right), ("south", bottom), ("north", height - top)]
    name, gap = min(sides, key=lambda side: side[1])
    return name if gap < 1e-6 else "inside"


def main():
    path = sys.argv[1]
    size, pins, obstructions = read(path)
    width, height = size
    print(f"abstract: {path}, {width} x {height} um, {len(pins)} pins")

    # Count the signal pins by edge and layer
    counts = Counter()
    for pin in pins.values():
        if pin.get("use", "SIGNAL") not in SIGNAL_USES:
            continue
        places = {(edge(rect, size), layer) for layer, rect in pin["rects"]}
        if len(places) != 1:
            sys.exit(f"abstract: pin {pin['name']} has shapes at {sorted(places)}")
        counts[places.pop()] += 1
    print(f"{'edge':8} {'layer':6} {'pins':>6}")
    for (side, layer), count in sorted(counts.items()):
        print(f"{side:8} {layer:6} {count:6d}")
    if any(side == "inside" for side, _ in counts):
        sys.exit("abstract: a signal pin lies inside the outline")

    # Describe the supply pins
    for pin in pins.values():
        if pin.get("use") in ("POWER", "GROUND"):
            layers = Counter(layer for layer, _ in pin["rects"])
            rects = [rect for _, rect in pin["rects"]]
            widths = sorted({round(rect[2] - rect[0], 3) for rect in rects})
            print(f"supply {pin['name']} ({pin['use'].lower()}): "
                  + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items()))
                  + f", {widths} um wide, x from {min(r[0] for r in rects)} to {max(r[2] for r in rects)}, "
                  f"y from {min(r[1] for r in rects)} to {max(r[3] for r in rects)}")

    # Measure how much of the outline each layer's blockage covers
    print(f"{'layer':8} {'shapes':>6} {'blocked':>8}")
    for layer, rects in obstructions.items():
        share = union_area(rects) / (width * height)
        print(f"{layer:8} {len(rects):6d} {100 * share:7.1f}%")
    if not obstructions:
        sys.exit("abstract: no OBS")


if __name__ == "__main__":
    main()
