#!/usr/bin/env python3
import struct
import sys
import zlib

import numpy

COLOURS = {
    "engine": (220, 60, 40),
    "lane": (40, 120, 220),
    "nco": (40, 170, 80),
    "dump": (230, 170, 30),
    "other": (150, 150, 150),
}
MACRO = (0, 0, 0)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: unit_image.py CELLS.txt WIDTH IMAGE.png")
    lines = [line.split() for line in open(sys.argv[1])]
    x0, y0, x1, y1 = map(int, lines[0][1:])
    width = int(sys.argv[2])
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    macros = []

    def span(low, high, size, origin):
        first = int((low - origin) * scale)
        last = max(first + 1, int((high - origin) * scale))
        return max(0, first), min(size, last)

    for kind, *box in lines[1:]:
        left, bottom, right, top = map(int, box)
        if kind == "macro":
            macros.append((left, bottom, right, top))
            continue
        column = span(left, right, width, x0)
        row = span(bottom, top, height, y0)
        pixels[height - row[1]:height - row[0], column[0]:column[1]] = COLOURS[kind]
    for left, bottom, right, top in macros:
        column = span(left, right, width, x0)
        row = span(bottom, top, height, y0)
        pixels[height - row[1]:height - row[0], [column[0], column[1] - 1]] = MACRO
        pixels[[height - row[1], height - row[0] - 1], column[0]:column[1]] = MACRO
    write_png(sys.argv[3], pixels)


if __name__ == "__main__":
    main()
