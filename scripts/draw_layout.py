# Layout picture
# Run inside OpenROAD's Python: openroad -python scripts/draw_layout.py DB PNG [WIDTH]
import struct
import sys
import zlib

import odb


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / (die.xMax() - die.xMin())
    height = int((die.yMax() - die.yMin()) * scale) + 1
    pixels = bytearray([250, 250, 250] * width * height)
    print(f"draw: {block.getName()} {width} x {height} pixels")

    # Paint one rectangle, flipped so that north is up
    def paint(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            for x in range(max(0, x0), min(width, x1)):
                pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(colour)

    # Standard cells by kind, then macros on top
    counts = {"flops": 0, "cells": 0, "macros": 0}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            continue
        if not instance.isPlaced():
            continue
        name = master.getName()
        if name.startswith(("TAP", "FILL", "DECAP")):
            continue
        if name.startswith(("DFF", "SDF")):
            colour = (200, 60, 60)
            counts["flops"] += 1
        else:
            colour = (70, 110, 190)
            counts["cells"] += 1
        paint(instance.getBBox(), colour)
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            paint(instance.getBBox(), (60, 160, 90))
            counts["macros"] += 1
    print(f"draw: {counts['macros']} macros, {counts['flops']} flops, {counts['cells']} other cells")
    write_png(png_path, width, height, pixels)
    print(f"draw: wrote {png_path}")


main()
