import argparse
import csv
import sys

from layout_db import flow_settings, read_layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    settings = flow_settings()
    block = read_layout(args.def_path, settings)
    dbu = block.getDbUnitsPerMicron()
    row_height = float(settings["row_height"])
    tolerance = float(settings["slice_tolerance"])

    with open(args.plan) as plan_file:
        plan = list(csv.DictReader(plan_file, delimiter="\t"))
    if not plan:
        sys.exit(f"slice check: {args.plan} holds no slots")

    failures = []
    worst_x = 0.0
    worst_y = 0.0
    total = 0.0
    for slot in plan:
        inst = block.findInst(slot["instance"])
        if inst is None or not inst.isPlaced():
            failures.append(f"{slot['instance']}: missing or unplaced")
            continue
        x, y = inst.getLocation()
        dx = abs(x / dbu - float(slot["x_um"]))
        dy = abs(y / dbu - float(slot["y_um"]))
        worst_x = max(worst_x, dx)
        worst_y = max(worst_y, dy)
        total += (dx * dx + dy * dy) ** 0.5
        if dx > tolerance + 1e-6 or dy > row_height + 1e-6:
            failures.append(f"{slot['instance']}: {dx:.3f} um across, {dy / row_height:.1f} rows up or down")

    print(f"slice check on {args.def_path}: {len(plan)} registers, largest displacement "
          f"{worst_x:.3f} um across and {worst_y:.3f} um ({worst_y / row_height:.1f} rows) up or down, "
          f"mean {total / len(plan):.3f} um")
    for failure in failures[:20]:
        print(f"  off slot: {failure}")
    if failures:
        sys.exit(f"slice check: {len(failures)} registers off their slots "
                 f"(limit {tolerance} um across and one row)")


if __name__ == "__main__":
    main()
