import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# the deck's window edge, and the cut layers V0 to V9 of the GDS map
WINDOW_UM = 10.0
VIA_LAYERS = (18, 21, 25, 35, 45, 55, 65, 75, 85, 95)


def fail(message):
    sys.exit(f"drc windows: FAIL, {message}")


def die_area(def_path):
    text = open(def_path).read(20000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        fail(f"{def_path} gives no units or die area")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x0, y0, x1, y1


class Grid:
    """The sign-off command's windows: the die cut into whole columns and rows
    of at most 10 um."""

    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.columns = math.ceil((x1 - self.x0) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((y1 - self.y0) / WINDOW_UM - 1e-9)
        self.pitch_x = (x1 - self.x0) / self.columns
        self.pitch_y = (y1 - self.y0) / self.rows

    def cell(self, x, y):
        column = min(max(int((x - self.x0) // self.pitch_x), 0), self.columns - 1)
        row = min(max(int((y - self.y0) // self.pitch_y), 0), self.rows - 1)
        return column, row

    def box(self, column, row):
        return (self.x0 + column * self.pitch_x, self.y0 + row * self.pitch_y,
                self.x0 + (column + 1) * self.pitch_x, self.y0 + (row + 1) * self.pitch_y)


def clip_window(path, grid):
    """The grid cell that holds most of the clip's via shapes, with its count
    and the clip's total."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = {}
    total = 0
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            centre = grid.cell((box.left + box.right) / 2 * layout.dbu, (box.bottom + box.top) / 2 * layout.dbu)
            counts[centre] = counts.get(centre, 0) + 1
            total += 1
            shapes.next()
    if not counts:
        fail(f"{path} holds no via shapes")
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
        fail(f"{path}: cells {ranked[0][0]} and {ranked[1][0]} hold equally many via shapes ({ranked[0][1]})")
    return ranked[0][0], ranked[0][1], total


def draw_report(folder):
    """The draw's count of windows from the check's note, and its judged and
    stock markers."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail(f"{folder} holds no report.json")
    report = json.load(open(path))
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail(f"{path} has no drc check")
    if drc.get("status") != "pass":
        fail(f"{path}: the drc check did not pass ({drc.get('status')})")
    drawn = None
    for note in drc.get("notes", []):
        found = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if found:
            drawn = int(found.group(1)), int(found.group(2))
    if drawn is None:
        fail(f"{path}: no note gives the windows that the deck ran on")
    figures = drc.get("figures", {})
    judged = figures.get("drc_violations", {}).get("value")
    stock = figures.get("drc_stock_markers", {}).get("value")
    if judged is None or stock is None:
        fail(f"{path}: no drc_violations or drc_stock_markers figure")
    return drawn, judged, stock, report.get("inputs", {})


def markers(folder, grid):
    """Markers of the draw's violations list by grid cell of their centre."""
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    found = {}
    count = 0
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            fail(f"{path}:{number}: unparsed line {line.strip()!r}")
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        cell = grid.cell((x0 + x1) / 2, (y0 + y1) / 2)
        found[cell] = found.get(cell, 0) + 1
        count += 1
    return found, count


def net_boxes(def_path, names):
    """Bounding box of each named net's routing points in a DEF, in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    boxes = {}
    for entry in re.finditer(r"\n\s*- (\S+)(.*?);", text[begin:end], re.S):
        name = entry.group(1).replace("\\", "")
        if name not in names:
            continue
        xs, ys = [], []
        last = None
        body = entry.group(2)
        routed = body.find("+ ROUTED")
        if routed < 0:
            continue
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body[routed:]):
            if last is None and (x == "*" or y == "*"):
                continue
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            xs.append(x)
            ys.append(y)
            last = (x, y)
        if xs:
            boxes[name] = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    missing = names - set(boxes)
    if missing:
        fail(f"no routing found for {sorted(missing)[:5]}")
    return boxes


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the routed DEF that the draws read")
    parser.add_argument("--draw", action="append", required=True, help="NAME=FOLDER of a sign-off run with the drc check")
    parser.add_argument("--tsv", help="window table to write")
    parser.add_argument("--nets", help="a change's own net list, each net's routing box against the drawn windows")
    args = parser.parse_args()

    grid = Grid(die_area(args.layout))
    layout_sum = None
    rows = []
    read = {}
    for item in args.draw:
        name, folder = item.split("=", 1)
        (drawn, windows), judged, stock, inputs = draw_report(folder)
        if windows != grid.columns * grid.rows:
            fail(f"{name}: the check counts {windows} windows, the grid {grid.columns} x {grid.rows}")
        sums = {value for key, value in inputs.items() if key.endswith("final.def")}
        if len(sums) != 1:
            fail(f"{name}: the report names no single routed DEF")
        if layout_sum is None:
            layout_sum = sums.pop()
        elif sums.pop() != layout_sum:
            fail(f"{name} read another layout than the first draw")
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                       key=lambda path: int(re.search(r"(\d+)\.gds$", path).group(1)))
        if len(paths) != drawn:
            fail(f"{name}: {len(paths)} clips for {drawn} drawn windows")
        by_marker, marker_count = markers(folder, grid)
        if marker_count != judged + stock:
            fail(f"{name}: {marker_count} markers listed, the report counts {judged} judged and {stock} stock")
        cells = []
        for path in paths:
            cell, held, total = clip_window(path, grid)
            clip = int(re.search(r"(\d+)\.gds$", path).group(1))
            cells.append(cell)
            rows.append((name, clip, cell[0], cell[1], held, total, by_marker.get(cell, 0)))
        if len(set(cells)) != drawn:
            repeated = sorted({cell for cell in cells if cells.count(cell) > 1})
            fail(f"{name}: {len(set(cells))} different windows for {drawn} clips, repeated {repeated}")
        read[name] = set(cells)
        inside = sum(by_marker.get(cell, 0) for cell in cells)
        print(f"{name}: {drawn} windows, {judged} judged and {stock} stock markers, "
              f"{inside} in its windows and {marker_count - inside} in their margins")
        if judged:
            print(f"{name}: judged markers, see {folder}/drc/violations.txt")

    every = set().union(*read.values())
    total = grid.columns * grid.rows
    print(f"grid {grid.columns} x {grid.rows} windows of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")
    print(f"windows read by the {len(read)} draws together: {len(every)} of {total}, never read: {total - len(every)}")

    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("# written by flow/drc_windows.py from the draws' clips and violation lists\n")
            table.write(f"# layout\t{layout_sum}\n")
            table.write(f"# grid\t{grid.columns}\t{grid.rows}\n")
            table.write("draw\tclip\tcolumn\trow\tvias_in_window\tvias_in_clip\tmarkers\n")
            for row in rows:
                table.write("\t".join(str(value) for value in row) + "\n")

    if args.nets:
        names = {line.strip() for line in open(args.nets) if line.strip()}
        boxes = net_boxes(args.layout, names)
        covered = 0
        for name in sorted(boxes):
            box = boxes[name]
            hits = [draw for draw, cells in read.items() if any(overlaps(box, grid.box(*cell)) for cell in cells)]
            covered += bool(hits)
            print(f"net {name}: box ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um, "
                  f"in windows of {', '.join(hits) if hits else 'no draw'}")
        print(f"changed nets touching a drawn window: {covered} of {len(boxes)}")


if __name__ == "__main__":
    main()
