#!/usr/bin/env python3
"""Monitor keep-out in the hand-off abstract.

The chip places its process monitor in the 10 x 10 um box that the
requirements reserve on the vertical midline, 25 um in from the south edge,
from the block's abstract. The abstract must therefore leave the box free of
every obstruction and pin shape on M1 to M4 and the cuts between them, and
still obstruct those layers right up to the box's edges, so that the opening
is the box and no more.

Usage: check_abstract.py LEF
"""
import re
import sys

BOX_X = (-5.0, 5.0)  # um from the vertical midline
BOX_Y = (25.0, 35.0)  # um from the south edge
LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")
ROUTING = ("M1", "M2", "M3", "M4")
RING = 2.0  # um around the box that each routing layer's obstruction must cover

NUMBER = r"(-?[\d.]+(?:[eE][-+]?\d+)?)"


def parse(text):
    """The macro's size and its rectangles as (section, layer, rect)."""
    size = None
    origin = (0.0, 0.0)
    rects = []
    section = None
    layer = None
    problems = []
    depth = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(rf"SIZE\s+{NUMBER}\s+BY\s+{NUMBER}\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            continue
        match = re.match(rf"ORIGIN\s+{NUMBER}\s+{NUMBER}\s*;", line)
        if match:
            origin = (float(match.group(1)), float(match.group(2)))
            continue
        if re.match(r"PIN\s+\S+", line):
            depth.append("PIN")
            section = line.split()[1]
            continue
        if line == "OBS":
            depth.append("OBS")
            section = "OBS"
            layer = None
            continue
        if line == "PORT":
            depth.append("PORT")
            layer = None
            continue
        if re.match(r"END(\s+\S+)?$", line):
            if depth:
                depth.pop()
            if not depth:
                section = None
            continue
        if section is None:
            continue
        match = re.match(r"LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(rf"RECT\s+(?:MASK\s+\d+\s+)?{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;", line)
        if match:
            x1, y1, x2, y2 = (float(match.group(index)) for index in range(1, 5))
            rects.append((section, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            continue
        if re.match(r"(DIRECTION|USE|SHAPE|CLASS|ANTENNA\w*)\b", line) and depth and depth[-1] == "PIN":
            continue
        problems.append(f"line {number}: {line}")
    return size, origin, rects, problems


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def uncovered_area(region, rects):
    """Area of the region, a list of rectangles, that the rectangles leave open."""
    xs = sorted({value for rect in region + rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in region + rects for value in (rect[1], rect[3])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            inside = any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in region)
            covered = any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects)
            if inside and not covered:
                area += (x2 - x1) * (y2 - y1)
    return area


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        with open(argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL abstract: {error}")
        return 1
    size, origin, rects, problems = parse(text)
    failures = 0

    def verdict(item, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        failures += 0 if ok else 1

    verdict("abstract parsed", size is not None and origin == (0.0, 0.0) and not problems,
            f"size {size}, origin {origin}, {len(rects)} rectangles, {len(problems)} lines not understood "
            f"{problems[:3]}")
    if size is None:
        print("CHECK ABSTRACT FAIL")
        return 1
    middle = size[0] / 2
    box = (middle + BOX_X[0], BOX_Y[0], middle + BOX_X[1], BOX_Y[1])
    print(f"box {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")

    for layer in LAYERS:
        inside = [(section, rect) for section, rect_layer, rect in rects
                  if rect_layer == layer and overlaps(rect, box)]
        verdict(f"abstract {layer} over the box", not inside,
                f"{len(inside)} rectangles {inside[:3]}")

    # What the block puts over the box, on every layer, for the record.
    above = {}
    for section, layer, rect in rects:
        if overlaps(rect, box):
            kind = "obstruction" if section == "OBS" else f"pin {section}"
            above.setdefault((layer, kind), []).append(rect)
    for layer, kind in sorted(above):
        shapes = above[(layer, kind)]
        area = sum((min(r[2], box[2]) - max(r[0], box[0])) * (min(r[3], box[3]) - max(r[1], box[1]))
                   for r in shapes)
        print(f"over the box: {layer} {kind}: {len(shapes)} rectangles, {area:.3f} um2 (overlaps counted twice)")

    # Each routing layer stays obstructed in a ring around the box.
    ring = [(box[0] - RING, box[1] - RING, box[2] + RING, box[1]),
            (box[0] - RING, box[3], box[2] + RING, box[3] + RING),
            (box[0] - RING, box[1], box[0], box[3]),
            (box[2], box[1], box[2] + RING, box[3])]
    for layer in ROUTING:
        obstructions = [rect for section, rect_layer, rect in rects if section == "OBS" and rect_layer == layer]
        open_area = uncovered_area(ring, obstructions)
        verdict(f"abstract {layer} around the box", open_area < 1e-9,
                f"{len(obstructions)} obstructions leave {open_area:.3f} um2 open within {RING} um of the box")

    print(f"CHECK ABSTRACT {'FAIL' if failures else 'PASS'} ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
