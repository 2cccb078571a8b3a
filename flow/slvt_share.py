import argparse
import sys

from layout_db import flow_settings, read_layout

# Physical cells (taps, fillers, decaps) hold no logic and are not counted,
# though the kit has SLVT fillers.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="percent of cells")
    args = parser.parse_args()

    block = read_layout(args.def_path, flow_settings())

    cells = 0
    slvt = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(PHYSICAL):
            continue
        flavour = name.rpartition("_ASAP7_75t_")[2]
        if flavour not in ("L", "R", "SL"):
            unknown.append(name)
            continue
        cells += 1
        slvt += flavour == "SL"
    if unknown:
        sys.exit(f"slvt share: {len(unknown)} cells of no known threshold flavour, such as {sorted(set(unknown))[:3]}")
    if cells == 0:
        sys.exit(f"slvt share: {args.def_path} holds no standard cells")

    share = 100.0 * slvt / cells
    print(f"slvt share on {args.def_path}: {slvt} of {cells} cells ({share:.2f}%), limit {args.limit:.0f}%")
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > args.limit:
        sys.exit(f"slvt share: {share:.2f}% is over {args.limit:.0f}%")


if __name__ == "__main__":
    main()
