"""Draw a placed or routed database as a small PNG: macros dark, cells by module, signal pins red.

Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE [WIDTH]
"""
import struct
import sys
import zlib

import odb


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = bytearray([250, 250, 250] * width * height)

# Colours by the first level of the instance name
palette = [(70, 130, 180), (60, 179, 113), (218, 165, 32), (147, 112, 219), (205, 92, 92),
           (100, 149, 237), (46, 139, 87), (210, 105, 30), (123, 104, 238), (0, 139, 139)]
groups = {}


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        for x in range(max(0, x0), min(width, x1)):
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(colour)


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"):
        continue
    name = inst.getName()
    group = name.split("/")[0] if "/" in name else name.split(".")[0]
    if group not in groups:
        groups[group] = palette[len(groups) % len(palette)]
    paint(inst.getBBox(), groups[group])

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), (60, 60, 60))

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            paint(box, (220, 20, 20))

write_png(sys.argv[2], width, height, pixels)
