import argparse
import sys

import numpy

from layout_db import flow_settings, read_layout
from placement_picture import GLYPHS, text, write_png
from units import bands, macro_boxes

CLASSES = {
    "never read": (225, 225, 225),
    "read no marker": (44, 160, 44),
    "read with marker": (255, 127, 14),
}
MACRO = (60, 60, 60)
BAND = (0, 0, 0)
GLYPHS.setdefault("V", "10001 10001 10001 10001 10001 01010 00100")

# a window this much over macros is read as over a macro: the rest is halo
OVER_MACRO = 0.9

# a window centre in several bands takes the first named here
BAND_ORDER = ("ingest", "window", "array", "head", "ctu_rows", "act_rows", "w0_rows", "north")


def read_table(path):
    layout = None
    grid = None
    windows = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("# layout"):
            layout = fields[1]
        elif line.startswith("# grid"):
            grid = int(fields[1]), int(fields[2])
        elif line.startswith("#") or fields[0] == "draw":
            continue
        elif len(fields) == 7:
            cell = int(fields[2]), int(fields[3])
            windows.setdefault(cell, []).append((fields[0], int(fields[6])))
        else:
            sys.exit(f"drc map: FAIL, {path}: unparsed line {line.strip()!r}")
    if layout is None or grid is None or not windows:
        sys.exit(f"drc map: FAIL, {path} gives no layout, grid or windows")
    return layout, grid, windows


def covered(box, boxes):
    x0, y0, x1, y1 = box
    area = 0.0
    for bx0, by0, bx1, by1 in boxes:
        width = min(x1, bx1) - max(x0, bx0)
        height = min(y1, by1) - max(y0, by0)
        if width > 0 and height > 0:
            area += width * height
    return area / ((x1 - x0) * (y1 - y0))


def inside_box(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", action="append", required=True, help="window tables of flow/drc_windows.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1050)
    args = parser.parse_args()

    settings = flow_settings()
    block = read_layout(args.def_path, settings)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_um = die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu

    grid = None
    windows = {}
    for path in args.table:
        _, table_grid, table_windows = read_table(path)
        if grid not in (None, table_grid):
            sys.exit(f"drc map: FAIL, {path} has a {table_grid} grid, the first table {grid}")
        grid = table_grid
        for cell, draws in table_windows.items():
            windows.setdefault(cell, []).extend(draws)
    columns, rows = grid
    pitch_x = (die_um[2] - die_um[0]) / columns
    pitch_y = (die_um[3] - die_um[1]) / rows

    def window_box(column, row):
        return (die_um[0] + column * pitch_x, die_um[1] + row * pitch_y,
                die_um[0] + (column + 1) * pitch_x, die_um[1] + (row + 1) * pitch_y)

    macros = macro_boxes(block, settings)
    band_boxes = bands(block, settings)

    # class of every window
    kinds = {}
    for column in range(columns):
        for row in range(rows):
            draws = windows.get((column, row))
            if not draws:
                kinds[column, row] = "never read"
            elif any(count for _, count in draws):
                kinds[column, row] = "read with marker"
            else:
                kinds[column, row] = "read no marker"
    counts = {kind: sum(1 for value in kinds.values() if value == kind) for kind in CLASSES}
    print("windows: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))

    # what lies in each window never read
    unread = {}
    for (column, row), kind in sorted(kinds.items(), key=lambda item: (item[0][1], item[0][0])):
        if kind != "never read":
            continue
        box = window_box(column, row)
        share = covered(box, macros.values())
        centre = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        over = [name for name, macro in macros.items() if covered(box, [macro]) > 0]
        if share >= OVER_MACRO:
            place = "over a macro"
            detail = f"{', '.join(over)}, {share:.0%}"
        elif column in (0, columns - 1) or row in (0, rows - 1):
            place = "at the die edge"
            detail = f"{share:.0%} over a macro" if share else "no macro"
        else:
            place = "in a band"
            named = [name for name in BAND_ORDER if any(bx0 <= centre[0] <= bx1 and by0 <= centre[1] <= by1
                                                        for bx0, by0, bx1, by1 in band_boxes.get(name, []))]
            named += [f"over {name}" for name in over if inside_box(centre, macros[name])]
            detail = (named[0] if named else "between bands") + (f", {share:.0%} over a macro" if share else "")
        unread.setdefault(place, []).append((column, row, detail))
    for place in ("over a macro", "in a band", "at the die edge"):
        entries = unread.get(place, [])
        print(f"never read, {place}: {len(entries)}")
        for column, row, detail in entries:
            print(f"  ({column}, {row}) {detail}")

    # the map, north up
    scale = args.width / (die_um[2] - die_um[0])
    height = int(round((die_um[3] - die_um[1]) * scale))
    legend = 40
    image = numpy.full((height + legend, args.width, 3), 255, dtype=numpy.uint8)

    def pixels(x0, y0, x1, y1):
        return (int((x0 - die_um[0]) * scale), int(height - (y1 - die_um[1]) * scale),
                max(int((x1 - die_um[0]) * scale), int((x0 - die_um[0]) * scale) + 1),
                max(int(height - (y0 - die_um[1]) * scale), int(height - (y1 - die_um[1]) * scale) + 1))

    for (column, row), kind in kinds.items():
        c0, r0, c1, r1 = pixels(*window_box(column, row))
        image[r0 + 1:r1 - 1, c0 + 1:c1 - 1] = CLASSES[kind]
    for x0, y0, x1, y1 in macros.values():
        c0, r0, c1, r1 = pixels(x0, y0, x1, y1)
        for width in range(2):
            image[r0:r1, [c0 + width, min(c1 - 1 - width, args.width - 1)]] = MACRO
            image[[r0 + width, min(r1 - 1 - width, height - 1)], c0:c1] = MACRO
    for name in ("ingest", "window", "array", "head"):
        for x0, y0, x1, y1 in band_boxes.get(name, []):
            c0, r0, c1, r1 = pixels(x0, y0, x1, y1)
            image[r0:r1, [c0, min(c1, args.width - 1)]] = BAND

    x = 8
    for kind, colour in list(CLASSES.items()) + [("macro", MACRO)]:
        image[height + 12:height + 28, x:x + 16] = colour
        text(image, x + 22, height + 13, kind, (0, 0, 0))
        x += 22 + 12 * len(kind) + 24
    write_png(args.out, image)
    print(f"map: {args.out}")


if __name__ == "__main__":
    main()
