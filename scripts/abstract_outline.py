#!/usr/bin/env python3
"""Fit a LEF abstract's obstructions to the rectilinear die of its DEF."""

import argparse
import re
import sys
from pathlib import Path


# DIE
def read_die(def_file):
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    area = re.search(r"DIEAREA(.*?);", text)
    if not area:
        raise ValueError(f"no DIEAREA in {def_file}")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area[1])]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return units, points


# Horizontal slabs between successive corner heights, each split where the
# die's vertical edges cross its middle.
def slabs(points):
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    if len(edges) * 2 != len(points):
        raise ValueError("the die is not rectilinear")
    heights = sorted({y for _, y in points})
    boxes = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            boxes.append((left, low, right, high))
    return boxes


# The slabs do not overlap, so a shape lies on the die when their overlaps
# with it add up to its area.
def inside(box, boxes):
    covered = 0
    for left, low, right, high in boxes:
        width = min(box[2], right) - max(box[0], left)
        height = min(box[3], high) - max(box[1], low)
        if width > 0 and height > 0:
            covered += width * height
    return covered == (box[2] - box[0]) * (box[3] - box[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, points = read_die(args.def_file)
    boxes = slabs(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    bounding = (min(xs), min(ys), max(xs), max(ys))

    # The abstract obstructs each occupied layer with the bounding box, which
    # would close the notch of an L to the neighbour. Each such rectangle
    # becomes the die's slabs, and every other shape must lie on the die.
    lines = []
    replaced = 0
    for line in Path(args.lef).read_text().splitlines():
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
        if not match:
            lines.append(line)
            continue
        box = tuple(round(float(value) * units) for value in match.group(2, 3, 4, 5))
        if box == bounding and len(boxes) > 1:
            for left, low, right, high in boxes:
                lines.append(f"{match[1]}RECT  {left / units:g} {low / units:g} {right / units:g} {high / units:g} ;")
            replaced += 1
            continue
        if not inside(box, boxes):
            raise ValueError(f"shape off the die: {line.strip()}")
        lines.append(line)

    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {len(boxes)} die rectangles, {replaced} bounding-box obstructions split")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, TypeError) as error:
        print(f"abstract_outline: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
