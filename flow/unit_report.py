import argparse
import sys

from layout_db import flow_settings, read_layout
from units import bands, inside, unit_of, unit_plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", help="write the unit table here as tab-separated values")
    parser.add_argument("--modules", action="store_true",
                        help="also list the area of each instance below the top, and of each MAC column")
    parser.add_argument("--check", action="store_true",
                        help="fail where a placed unit has less of its cell area inside its bands than the settings allow")
    args = parser.parse_args()

    settings = flow_settings()
    block = read_layout(args.def_path, settings)
    dbu = block.getDbUnitsPerMicron()
    plan = unit_plan(settings)
    band_of = {unit: band for unit, _, band in plan}
    band_boxes = bands(block, settings)
    least = float(settings["unit_inside_min"])

    units = {unit: {"cells": 0, "flops": 0, "area": 0.0, "inside": 0.0, "placed": 0, "x": [], "y": []}
             for unit, _, _ in plan}
    other = {"cells": 0, "area": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        unit = unit_of(inst.getName(), plan)
        if unit is None:
            other["cells"] += 1
            other["area"] += area
            continue
        figures = units[unit]
        figures["cells"] += 1
        figures["area"] += area
        figures["flops"] += master.getName().startswith(("DFF", "SDF"))
        if inst.isPlaced():
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
            figures["placed"] += 1
            figures["x"].append(x)
            figures["y"].append(y)
            if any(inside(x, y, band_boxes[band]) for band in band_of[unit]):
                figures["inside"] += area
    if not any(figures["cells"] for figures in units.values()):
        sys.exit(f"unit report: no cell of {args.def_path} is named by a unit")

    total = sum(figures["area"] for figures in units.values()) + other["area"]
    rows = []
    failures = []
    print(f"units of {args.def_path}: {total:.1f} um2 of standard cells")
    print(f"{'unit':9} {'bands':20} {'cells':>7} {'flops':>6} {'area um2':>9} {'share':>6} "
          f"{'inside':>7}  box of 90% of cells (um)")
    for unit, _, band in plan:
        figures = units[unit]
        share = 100.0 * figures["area"] / total
        row = [unit, " ".join(band), figures["cells"], figures["flops"], f"{figures['area']:.1f}", f"{share:.1f}"]
        text = (f"{unit:9} {' '.join(band):20} {figures['cells']:7d} {figures['flops']:6d} {figures['area']:9.1f} "
                f"{share:5.1f}%")
        if figures["placed"]:
            xs, ys = sorted(figures["x"]), sorted(figures["y"])
            low, high = int(0.05 * len(xs)), max(int(0.95 * len(xs)) - 1, 0)
            box = (xs[low], ys[low], xs[high], ys[high])
            within = 100.0 * figures["inside"] / figures["area"]
            text += f" {within:6.1f}%  ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})"
            row += [f"{within:.1f}"] + [f"{value:.1f}" for value in box]
            print(f"FIGURE {unit}_inside_band_pct {within:.1f}")
            if args.check and within < least:
                failures.append(f"{unit}: {within:.1f}% of its cell area inside its bands ({' '.join(band)}), "
                                f"under {least:.0f}%")
        print(text)
        rows.append(row)
    print(f"{'other':9} {'':20} {other['cells']:7d} {'':6} {other['area']:9.1f} "
          f"{100.0 * other['area'] / total:5.1f}%  (buffers and logic between units)")
    # each band's density: standard-cell area centred in it over the row area in it
    centres = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        centres.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu,
                        master.getWidth() * master.getHeight() / dbu / dbu))
    row_boxes = [(row.getBBox().xMin() / dbu, row.getBBox().yMin() / dbu, row.getBBox().xMax() / dbu,
                  row.getBBox().yMax() / dbu) for row in block.getRows()]
    for band, boxes in band_boxes.items():
        rows_area = sum(max(0.0, min(r[2], b[2]) - max(r[0], b[0])) * max(0.0, min(r[3], b[3]) - max(r[1], b[1]))
                        for r in row_boxes for b in boxes)
        cells_area = sum(area for x, y, area in centres if inside(x, y, boxes))
        density = f", density {100.0 * cells_area / rows_area:.1f}% of {rows_area:.0f} um2 of rows" if rows_area else ""
        print(f"band {band}: " + ", ".join(f"({b[0]:.1f}, {b[1]:.1f}) to ({b[2]:.1f}, {b[3]:.1f})" for b in boxes)
              + density)

    if args.modules:
        modules = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            parts = inst.getName().replace("\\", "").split(".")
            if unit_of(inst.getName(), plan) is None:
                module = "(between units)"
            elif parts[0] == "u_mac_array" and parts[1].startswith("g_column"):
                module = ".".join(parts[:3])
            else:
                module = parts[0]
            count, area, flops = modules.get(module, (0, 0.0, 0))
            modules[module] = (count + 1, area + master.getWidth() * master.getHeight() / dbu / dbu,
                               flops + master.getName().startswith(("DFF", "SDF")))
        print(f"{'instance':32} {'cells':>7} {'flops':>6} {'area um2':>9}")
        for module, (count, area, flops) in sorted(modules.items()):
            print(f"{module:32} {count:7d} {flops:6d} {area:9.1f}")

    if args.table:
        with open(args.table, "w") as table:
            table.write("unit\tband\tcells\tflops\tarea_um2\tshare_pct\tinside_pct\tx0\ty0\tx1\ty1\n")
            for row in rows:
                table.write("\t".join(str(value) for value in row) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"unit report: {len(failures)} units outside their bands")


if __name__ == "__main__":
    main()
