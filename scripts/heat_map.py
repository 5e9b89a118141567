#!/usr/bin/env python3
"""Draw a sign-off run's static IR drop or instance power over the die as a small PNG."""
import argparse
import csv
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the run's layout/final.def")
parser.add_argument("--voltage", help="ir/NET.voltage.csv: map the drop on that rail")
parser.add_argument("--supply", type=float, help="rail voltage of the corner, for a VDD map")
parser.add_argument("--power", help="power/instances.tsv: map the power of each instance")
parser.add_argument("--skip", help="cells whose master matches this pattern stay off the power map")
parser.add_argument("--bin", type=float, default=2.0, help="square bin in um")
parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
parser.add_argument("--out", required=True)
args = parser.parse_args()
if bool(args.voltage) == bool(args.power):
    sys.exit("give either --voltage or --power")


# DIE AND PLACEMENT
def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    places = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
        places[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    return points, places


points, places = read_def(args.def_file)
xs = [x for x, _ in points]
ys = [y for _, y in points]
width = max(xs) - min(xs)
height = max(ys) - min(ys)
columns = int(width / args.bin) + 1
rows = int(height / args.bin) + 1
grid = numpy.full((rows, columns), numpy.nan)


def add(x, y, value, combine):
    column = min(columns - 1, max(0, int((x - min(xs)) / args.bin)))
    row = min(rows - 1, max(0, int((y - min(ys)) / args.bin)))
    old = grid[row, column]
    grid[row, column] = value if numpy.isnan(old) else combine(old, value)


# VALUES
if args.voltage:
    rail = "VSS" if args.supply is None else "VDD"
    count = 0
    with open(args.voltage) as table:
        for row in csv.DictReader(table):
            try:
                voltage = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{args.voltage}: unreadable row {row}")
            drop = args.supply - voltage if args.supply is not None else voltage
            add(x, y, drop * 1000.0, max)
            count += 1
    unit = "mV of drop"
else:
    count = 0
    missing = 0
    skipped = 0.0
    with open(args.power) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                power = float(row["total_w"]) * 1000.0
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{args.power}: unreadable row {row}")
            if args.skip and re.search(args.skip, row["cell"]):
                skipped += power
                continue
            place = places.get(row["instance"].replace("\\", ""))
            if place is None:
                missing += 1
                continue
            add(*place, power, lambda a, b: a + b)
            count += 1
    if missing:
        sys.exit(f"{args.power}: {missing} instances are not placed in {args.def_file}")
    grid = grid / (args.bin * args.bin)
    unit = "mW/um2" + (f", {skipped:.3g} mW of {args.skip} left out" if args.skip else "")
if count == 0:
    sys.exit("nothing to draw")

# COLOURS
# Dark blue through cyan and yellow to red; bins without a value stay black.
low = float(numpy.nanmin(grid))
high = float(numpy.nanmax(grid))
share = numpy.clip((grid - low) / (high - low if high > low else 1.0), 0.0, 1.0)
stops = numpy.array([[0, 0, 120], [0, 200, 255], [255, 230, 0], [220, 0, 0]], dtype=float)
position = numpy.nan_to_num(share) * (len(stops) - 1)
index = numpy.minimum(position.astype(int), len(stops) - 2)
fraction = (position - index)[..., None]
colour = stops[index] * (1 - fraction) + stops[index + 1] * fraction
colour[numpy.isnan(grid)] = 0
image = numpy.flipud(colour.astype(numpy.uint8))
image = image.repeat(args.scale, axis=0).repeat(args.scale, axis=1)

# PNG
height_px, width_px, _ = image.shape
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height_px))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"{args.out}: {width_px} x {height_px} px, {count} points, {args.bin} um bins, "
      f"{low:.4g} to {high:.4g} {unit} from dark blue to red")
