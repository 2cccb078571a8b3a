import argparse
import glob
import os
import re
import sys

import klayout.db as db


def window_box(path):
    """The window of a clip of the DRC check, from the extent of its first
    front-end layer (1/0), in um."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(1, 0)
    if index is None:
        sys.exit(f"drc windows: {path} has no layer 1/0")
    box = top.bbox_per_layer(index)
    if box.empty():
        sys.exit(f"drc windows: layer 1/0 of {path} is empty")
    return tuple(round(value * layout.dbu, 3) for value in (box.left, box.bottom, box.right, box.top))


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
        sys.exit(f"drc windows: no routing found for {sorted(missing)[:5]}")
    return boxes


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", action="append", required=True, help="NAME=FOLDER of a sign-off run's drc clips")
    parser.add_argument("--def", dest="def_path", help="changed layout, for the nets below")
    parser.add_argument("--nets", help="the change's own net list")
    args = parser.parse_args()

    draws = {}
    for item in args.draw:
        name, folder = item.split("=", 1)
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda p: int(re.search(r"(\d+)\.gds$", p).group(1)))
        if not paths:
            sys.exit(f"drc windows: {folder} holds no window clips")
        draws[name] = {window_box(path) for path in paths}
        centres = sorted((round((b[0] + b[2]) / 2), round((b[1] + b[3]) / 2)) for b in draws[name])
        print(f"{name}: {len(draws[name])} windows: " + " ".join(f"({x}, {y})" for x, y in centres))
    every = set().union(*draws.values())
    print(f"windows covered by the {len(draws)} draws together: {len(every)}")

    if args.def_path and args.nets:
        names = {line.strip() for line in open(args.nets) if line.strip()}
        boxes = net_boxes(args.def_path, names)
        covered = 0
        for name in sorted(boxes):
            box = boxes[name]
            hits = [draw for draw, windows in draws.items() if any(overlaps(box, window) for window in windows)]
            covered += bool(hits)
            print(f"net {name}: box ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um, "
                  f"in windows of {', '.join(hits) if hits else 'no draw'}")
        print(f"changed nets touching a drawn window: {covered} of {len(boxes)}")


if __name__ == "__main__":
    main()
