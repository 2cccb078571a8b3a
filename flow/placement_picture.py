import argparse
import struct
import sys
import zlib

import numpy

from layout_db import flow_settings, read_layout
from units import bands, unit_of, unit_plan

COLOURS = {
    "ingest": (31, 119, 180),
    "window": (44, 160, 44),
    "array": (255, 127, 14),
    "head": (214, 39, 40),
    "sequencer": (23, 190, 207),
    "regs": (148, 103, 189),
    "other": (170, 170, 170),
    "spare": (0, 0, 0),
    "macro": (90, 90, 90),
    "band": (0, 0, 0),
}

# 5 x 7 glyphs for the legend, one string of five bits a row
GLYPHS = {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01111 10000 10000 10000 10000 10000 01111", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01111 10000 10000 10011 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111", "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "W": "10001 10001 10001 10101 10101 10101 01010",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "X": "10001 01010 00100 00100 00100 01010 10001",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def text(image, x, y, label, colour, scale=2):
    for glyph in label.upper():
        rows = GLYPHS[glyph].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    settings = flow_settings()
    block = read_layout(args.def_path, settings)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = args.width / die.dx()
    height = int(round(die.dy() * scale))
    legend = 40
    image = numpy.full((height + legend, args.width, 3), 255, dtype=numpy.uint8)

    def pixels(x0, y0, x1, y1):
        # database units to rows and columns, north up
        return (int(x0 * scale), int(height - y1 * scale), max(int(x1 * scale), int(x0 * scale) + 1),
                max(int(height - y0 * scale), int(height - y1 * scale) + 1))

    plan = unit_plan(settings)
    placed = 0
    spares = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        if master.isBlock():
            kind = "macro"
        else:
            kind = unit_of(inst.getName(), plan) or "other"
            placed += 1
        if inst.getName().startswith("spare_"):
            spares.append(box)
            continue
        c0, r0, c1, r1 = pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        image[r0:r1, c0:c1] = COLOURS[kind]

    # spare cells on top, a pixel wider, so that every module shows
    for box in spares:
        c0, r0, c1, r1 = pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        image[max(r0 - 1, 0):r1 + 1, max(c0 - 1, 0):c1 + 1] = COLOURS["spare"]
    if placed == 0:
        sys.exit(f"placement picture: {args.def_path} has no placed standard cells")

    # band and region outlines
    for boxes in bands(block, settings).values():
        for x0, y0, x1, y1 in boxes:
            c0, r0, c1, r1 = pixels(x0 * dbu, y0 * dbu, x1 * dbu, y1 * dbu)
            image[r0:r1, [c0, min(c1, args.width - 1)]] = COLOURS["band"]
            image[[r0, min(r1, height - 1)], c0:c1] = COLOURS["band"]

    x = 8
    for kind in ("ingest", "window", "sequencer", "array", "head", "regs", "other", "spare", "macro"):
        image[height + 12:height + 26, x:x + 14] = COLOURS[kind]
        text(image, x + 20, height + 12, kind, (0, 0, 0))
        x += 20 + 12 * len(kind) + 24
    write_png(args.out, image)
    print(f"placement picture: {placed} cells of {args.def_path} in {args.out}")


if __name__ == "__main__":
    main()
