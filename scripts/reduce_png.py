#!/usr/bin/env python3
"""Copy a flow picture with its colours reduced to eight levels a channel, for runs/pictures."""
import argparse
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
args = parser.parse_args()


# READ
def paeth(a, b, c):
    estimate = a + b - c
    pa, pb, pc = abs(estimate - a), abs(estimate - b), abs(estimate - c)
    return a if pa <= pb and pa <= pc else (b if pb <= pc else c)


data = open(args.source, "rb").read()
if data[:8] != b"\x89PNG\r\n\x1a\n":
    sys.exit(f"{args.source} is not a PNG file")
position = 8
compressed = b""
header = None
while position < len(data):
    length = struct.unpack(">I", data[position:position + 4])[0]
    kind = data[position + 4:position + 8]
    body = data[position + 8:position + 8 + length]
    position += 12 + length
    if kind == b"IHDR":
        header = struct.unpack(">IIBBBBB", body)
    elif kind == b"IDAT":
        compressed += body
if header is None:
    sys.exit(f"{args.source} has no header")
width, height, depth, colour, _, _, interlace = header
if depth != 8 or interlace != 0 or colour not in (2, 6):
    sys.exit(f"{args.source}: only 8-bit RGB or RGBA without interlace is read")
step = 4 if colour == 6 else 3
stride = width * step
raw = zlib.decompress(compressed)
image = numpy.zeros((height, stride), dtype=numpy.int32)
previous = numpy.zeros(stride, dtype=numpy.int32)
for y in range(height):
    start = y * (stride + 1)
    kind = raw[start]
    line = numpy.frombuffer(raw[start + 1:start + 1 + stride], dtype=numpy.uint8).astype(numpy.int32)
    if kind == 0:
        row = line
    elif kind == 2:
        row = (line + previous) & 255
    else:
        row = numpy.zeros(stride, dtype=numpy.int32)
        for x in range(stride):
            left = row[x - step] if x >= step else 0
            corner = previous[x - step] if x >= step else 0
            if kind == 1:
                guess = left
            elif kind == 3:
                guess = (left + previous[x]) // 2
            else:
                guess = paeth(left, previous[x], corner)
            row[x] = (line[x] + guess) & 255
    image[y] = row
    previous = row
pixels = image.reshape(height, width, step)[:, :, :3].astype(numpy.uint8)

# WRITE
pixels = (pixels // 32) * 32 + 16
rows = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"{args.out}: {width} x {height} px")
