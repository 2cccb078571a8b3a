import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

from layout_db import flow_settings, read_layout
from units import bands, inside, tcl_words, unit_plan

MODULE = re.compile(r"^(spare_r\d+_c\d+)_(\w+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--chains", required=True, help="chain map of the stitching step")
    parser.add_argument("--share-min", type=float, default=2.0, help="least spare share of the cell area, percent")
    parser.add_argument("--share-max", type=float, default=4.0, help="largest spare share of the cell area, percent")
    parser.add_argument("--tsv", help="write the modules by unit here")
    parser.add_argument("--revision-bits", type=int, default=8, help="tie cells of the revision byte")
    args = parser.parse_args()

    settings = flow_settings()
    block = read_layout(args.def_path, settings)
    dbu = block.getDbUnitsPerMicron()
    plan = unit_plan(settings)
    band_boxes = bands(block, settings)

    # A band belongs to the unit that lists it first among its bands, else to
    # the first unit that lists it. The channels run the core's height, so the
    # rows above the macros are looked up first.
    owners = {}
    for unit, _, names in plan:
        owners.setdefault(names[0], unit)
    for unit, _, names in plan:
        for band in names:
            owners.setdefault(band, unit)
    owners["north"] = "north"
    order = ["north"] + [band for band in band_boxes if band != "north"]

    def band_of(x, y):
        for band in order:
            if band in owners and inside(x, y, band_boxes[band]):
                return f"{owners[band]}/{band}"
        return "none"

    expected = Counter({"SDF": 1, "TIEHI": 1, "TIELO": 1})
    module_words = tcl_words(settings["spare_module"])
    for cell, count in zip(module_words[0::3], module_words[1::3]):
        expected[cell] += int(count)
    expected[settings["spare_flop"]] = expected.pop("SDF")
    expected[settings["spare_tie_high"]] = expected.pop("TIEHI")
    expected[settings["spare_tie_low"]] = expected.pop("TIELO")

    revision = []
    modules = defaultdict(list)
    cell_area = 0.0
    registers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        if "u_revision" in inst.getName() and name.startswith("TIE"):
            revision.append(inst)
        found = MODULE.match(inst.getName())
        if found:
            modules[found.group(1)].append(inst)
        elif name.startswith("SDF"):
            box = inst.getBBox()
            registers.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    if not modules:
        sys.exit(f"spare report: {args.def_path} holds no spare module")
    if not registers:
        sys.exit(f"spare report: {args.def_path} holds no register")

    chained = {}
    with open(args.chains) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            chained[row["instance"]] = row["domain"]

    failures = []
    kinds = Counter()
    spare_area = 0.0
    centers = {}
    flops_by_domain = Counter()
    by_unit = Counter()
    for prefix, insts in sorted(modules.items()):
        found = Counter(inst.getMaster().getName() for inst in insts)
        if found != expected:
            failures.append(f"{prefix} holds {dict(found)}, not the planned module")
        kinds.update(found)
        xs, ys = [], []
        for inst in insts:
            master = inst.getMaster()
            spare_area += master.getWidth() * master.getHeight() / dbu / dbu
            box = inst.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2 / dbu)
            ys.append((box.yMin() + box.yMax()) / 2 / dbu)
            if not inst.isPlaced():
                failures.append(f"{inst.getName()} is not placed")
            tie_net = {"high": f"{prefix}_high", "low": f"{prefix}_low"}
            for iterm in inst.getITerms():
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if master.getName() == settings["spare_flop"]:
                    if pin == "D" and (net is None or net.getName() != tie_net["low"]):
                        failures.append(f"{inst.getName()}: D is not tied low")
                    if pin in ("CLK", "SE", "SI") and net is None:
                        failures.append(f"{inst.getName()}: {pin} is open")
                    continue
                if iterm.isOutputSignal():
                    loads = 0 if net is None else sum(1 for other in net.getITerms() if other.isInputSignal())
                    if master.getName().startswith("TIE"):
                        if loads == 0:
                            failures.append(f"{inst.getName()} ties nothing")
                    elif loads:
                        failures.append(f"{inst.getName()}: output {pin} drives {loads} pins, not open")
                elif iterm.isInputSignal():
                    if net is None or net.getName() not in tie_net.values():
                        failures.append(f"{inst.getName()}: input {pin} is not tied in its module")
            if master.getName() == settings["spare_flop"]:
                domain = chained.get(inst.getName())
                if domain is None:
                    failures.append(f"{inst.getName()} is on no scan chain")
                else:
                    flops_by_domain[domain] += 1
        cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
        centers[prefix] = (cx, cy)
        by_unit[band_of(cx, cy)] += 1

    farthest = 0.0
    for x, y in registers:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centers.values())
        farthest = max(farthest, nearest)
    share = 100.0 * spare_area / cell_area

    print(f"spare modules of {args.def_path}: {len(modules)} modules, {sum(kinds.values())} cells, "
          f"{spare_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of standard cells")
    for cell, count in sorted(kinds.items()):
        print(f"  {cell:24} {count:5}")
    print("modules by unit and band: " + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())))
    print("spare flip-flops by chain domain: " + ", ".join(f"{domain} {count}" for domain, count in sorted(flops_by_domain.items())))
    print(f"farthest register from a module: {farthest:.1f} um")
    print(f"FIGURE spare_modules {len(modules)}")
    print(f"FIGURE spare_share_pct {share:.2f}")
    print(f"FIGURE spare_register_distance_um {farthest:.1f}")
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("module\tx_um\ty_um\tband\n")
            for prefix, (cx, cy) in sorted(centers.items()):
                unit = band_of(cx, cy)
                table.write(f"{prefix}\t{cx:.2f}\t{cy:.2f}\t{unit}\n")

    # revision byte: a tie cell of its own for every bit
    revision_bits = 0
    for inst in revision:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None and any(other.isInputSignal() for other in net.getITerms()):
                revision_bits += 1
    print(f"revision tie cells: {len(revision)}, {revision_bits} of them driving the register read")
    print(f"FIGURE revision_tie_cells {revision_bits}")
    if revision_bits != args.revision_bits:
        failures.append(f"{revision_bits} revision tie cells drive a bit, not {args.revision_bits}")

    if not args.share_min <= share <= args.share_max:
        failures.append(f"spare share {share:.2f}% is outside {args.share_min}% to {args.share_max}%")
    if "cfg_clk" not in flops_by_domain or "clk" not in flops_by_domain:
        failures.append("spare flip-flops are missing from the clk or the cfg_clk chains")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"spare report: {len(failures)} failures")


if __name__ == "__main__":
    main()
