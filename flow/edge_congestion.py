"""Routing congestion of a placed stage by area, from the heat map that
flow/congestion_map.tcl writes: each gcell's use of its tracks, in percent.
The areas are the weight memory's pin edge (from the macro's edge to the
first slice group, along the macro), the array channel, the head unit's
region and the whole core."""
import argparse
import csv
import sys

from layout_db import flow_settings, read_layout
from units import bands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--map", required=True, help="heat map of flow/congestion_map.tcl")
    parser.add_argument("--slices", required=True, help="slice plan, for the first slice group's distance")
    args = parser.parse_args()

    settings = flow_settings()
    block = read_layout(args.def_path, settings)
    dbu = block.getDbUnitsPerMicron()
    name = settings.get("slice_macro", "u_weight_ram0")
    macro = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName().startswith(name + ".")]
    if len(macro) != 1:
        sys.exit(f"edge congestion: {name} not found")
    box = macro[0].getBBox()
    x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    east = macro[0].getOrient() == "MY"

    with open(args.slices, newline="") as plan:
        rows = list(csv.DictReader(plan, delimiter="\t"))
    if not rows:
        sys.exit(f"edge congestion: {args.slices} is empty")
    xs = [float(row["x_um"]) for row in rows]
    edge = (x1, min(xs)) if east else (max(xs), x0)
    core = block.getCoreArea()
    areas = {
        "pin edge": [(edge[0], y0, edge[1], y1)] if east else [(edge[0], y0, edge[1], y1)],
        "array channel": bands(block, settings)["array"],
        "head region": bands(block, settings)["head"],
        "core": [(core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)],
    }

    cells = []
    with open(args.map, newline="") as heat:
        reader = csv.reader(heat)
        header = next(reader, None)
        if header is None or len(header) != 5:
            sys.exit(f"edge congestion: {args.map} is not a heat map")
        for row in reader:
            gx0, gy0, gx1, gy1, value = map(float, row)
            cells.append(((gx0 + gx1) / 2, (gy0 + gy1) / 2, value))
    if not cells:
        sys.exit(f"edge congestion: {args.map} holds no gcell")

    print(f"congestion of {args.def_path}: {name} pins {'east' if east else 'west'}, "
          f"pin edge from {min(edge):.2f} to {max(edge):.2f} um")
    for area, boxes in areas.items():
        values = sorted(value for x, y, value in cells
                        if any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in boxes))
        if not values:
            sys.exit(f"edge congestion: no gcell in the {area}")
        mean = sum(values) / len(values)
        p95 = values[int(0.95 * (len(values) - 1))]
        print(f"{area:14} {len(values):6} gcells  mean {mean:5.1f}%  95th {p95:5.1f}%  max {values[-1]:5.1f}%  "
              f"over 100%: {sum(1 for value in values if value > 100.0)}")


if __name__ == "__main__":
    main()
