#!/usr/bin/env python3
# Layout picture of a routed level from flow/common/layout_picture.tcl's dump: hardened blocks and SRAMs in dark
# grey, the other cells coloured by their top module, written as an 8-bit RGB PNG without outside packages
# Usage: layout_picture.py DUMP PNG [WIDTH]
import struct
import sys
import zlib

PALETTE = [(123, 104, 238), (210, 105, 30), (0, 139, 139), (218, 165, 32), (70, 130, 180), (199, 21, 133),
           (60, 179, 113), (205, 92, 92), (106, 90, 205), (184, 134, 11), (32, 178, 170), (147, 112, 219)]
MACRO = (64, 64, 64)
BACKGROUND = (250, 250, 250)


def main():
    dump, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    cells = []
    die = None
    with open(dump) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                die = [float(v) for v in fields[1:5]]
                continue
            cells.append(([float(v) for v in fields[:4]], fields[4]))
    if die is None:
        raise SystemExit("layout_picture: the dump has no die line")
    scale = width / (die[2] - die[0])
    height = max(1, round((die[3] - die[1]) * scale))
    pixels = [[BACKGROUND] * width for _ in range(height)]
    groups = sorted({group for _, group in cells if group != "macro"})
    colours = {group: PALETTE[i % len(PALETTE)] for i, group in enumerate(groups)}
    # Macros first, cells over them
    for want_macro in (True, False):
        for (x0, y0, x1, y1), group in cells:
            if (group == "macro") != want_macro:
                continue
            colour = MACRO if want_macro else colours[group]
            c0 = int((x0 - die[0]) * scale)
            c1 = max(c0 + 1, int((x1 - die[0]) * scale))
            r0 = int((die[3] - y1) * scale)
            r1 = max(r0 + 1, int((die[3] - y0) * scale))
            for row in range(max(0, r0), min(height, r1)):
                line = pixels[row]
                for column in range(max(0, c0), min(width, c1)):
                    line[column] = colour
    raw = b"".join(b"\x00" + bytes(v for pixel in line for v in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(png, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"layout_picture: {png}, {width} x {height}, {len(cells)} cells in {len(groups)} groups")


if __name__ == "__main__":
    main()
