#!/usr/bin/env python3
"""Draw a layout_dump.tcl table as PNG: macros grey, taps light grey, cells coloured by unit."""
import struct
import sys
import zlib

import numpy

COLOURS = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (57, 59, 121),
           (99, 121, 57), (140, 109, 49), (132, 60, 57), (123, 65, 115)]

table, output = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1500
rows = [line.rstrip("\n").split("\t") for line in open(table)]
die = next(row for row in rows if row[0] == "die")
die_x0, die_y0, die_x1, die_y1 = (int(value) for value in die[2:])
scale = width / (die_x1 - die_x0)
height = int((die_y1 - die_y0) * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

units = sorted({row[1] for row in rows if row[0] == "cell"} - {"logic"})
colour_of = {unit: COLOURS[index % len(COLOURS)] for index, unit in enumerate(units)}
colour_of["logic"] = (215, 215, 215)


def fill(x0, y0, x1, y1, colour):
    left = int((x0 - die_x0) * scale)
    right = max(int((x1 - die_x0) * scale), left + 1)
    top = height - max(int((y1 - die_y0) * scale), 1)
    bottom = height - int((y0 - die_y0) * scale)
    image[max(top, 0):max(bottom, top + 1), max(left, 0):right] = colour


for kind in ("tap", "logic", "cell", "macro", "pin"):
    for row in rows:
        if row[0] != kind and not (kind == "logic" and row[0] == "cell" and row[1] == "logic"):
            continue
        if kind == "cell" and row[1] == "logic":
            continue
        x0, y0, x1, y1 = (int(value) for value in row[2:])
        if kind in ("cell", "logic"):
            fill(x0, y0, x1, y1, colour_of[row[1]])
        elif kind == "macro":
            fill(x0, y0, x1, y1, (128, 128, 128))
        elif kind == "tap":
            fill(x0, y0, x1, y1, (200, 200, 200))
        else:
            grow = int(1.5 / scale)
            fill(x0 - grow, y0 - grow, x1 + grow, y1 + grow, (0, 0, 0))
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(output, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
with open(output + ".legend", "w") as legend:
    for unit in units:
        legend.write("%s\t#%02x%02x%02x\n" % ((unit,) + colour_of[unit]))
