import argparse
import csv
import os
import sys

# Insertion delay at each clock's reference register, early and late in ps,
# as the integration notes publish it for each release (Clocks).
PUBLISHED = {
    "1.0": {
        "slow": {"clk": (202.4, 238.9), "cfg_clk": (207.7, 237.0)},
        "typical": {"clk": (149.7, 175.6), "cfg_clk": (156.2, 177.8)},
        "fast": {"clk": (120.4, 140.6), "cfg_clk": (126.8, 144.0)},
    },
    "1.1": {
        "slow": {"clk": (221.3, 261.7), "cfg_clk": (213.6, 246.5)},
        "typical": {"clk": (168.2, 198.0), "cfg_clk": (158.0, 181.5)},
        "fast": {"clk": (138.5, 162.6), "cfg_clk": (125.6, 143.9)},
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the views read-back, with clocks_CORNER.tsv")
    parser.add_argument("--release", choices=sorted(PUBLISHED), help="published figures to hold")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps either way")
    parser.add_argument("--compare", help="a second read-back folder, whose figures must equal these")
    parser.add_argument("--compare-tolerance", type=float, default=1.0, help="ps either way")
    args = parser.parse_args()
    if not args.release and not args.compare:
        sys.exit("clock insertion: give --release, --compare or both")

    def read(folder, corner):
        path = os.path.join(folder, f"clocks_{corner}.tsv")
        if not os.path.isfile(path):
            sys.exit(f"clock insertion: {path} is missing, so the views read-back has not run")
        with open(path) as table:
            rows = {row["clock"]: row for row in csv.DictReader(table, delimiter="\t")}
        return rows

    faults = []
    for corner, clocks in PUBLISHED["1.1"].items():
        rows = read(args.work, corner)
        other = read(args.compare, corner) if args.compare else {}
        for clock in clocks:
            if clock not in rows:
                faults.append(f"{corner}: no arrival read for {clock}")
                continue
            early, late = float(rows[clock]["early"]), float(rows[clock]["late"])
            if not args.release:
                print(f"{corner:8} {clock:8} {early:7.1f} to {late:7.1f} ps")
            for side, value, reference in (() if not args.release else (
                    ("early", early, PUBLISHED[args.release][corner][clock][0]),
                    ("late", late, PUBLISHED[args.release][corner][clock][1]))):
                if side == "early":
                    published = PUBLISHED[args.release][corner][clock]
                    print(f"{corner:8} {clock:8} {early:7.1f} to {late:7.1f} ps, release {args.release} published "
                          f"{published[0]:.1f} to {published[1]:.1f} ps ({early - published[0]:+.1f}, {late - published[1]:+.1f})")
                if abs(value - reference) > args.tolerance:
                    faults.append(f"{corner}: {clock} {side} {value:.1f} ps, more than {args.tolerance:.0f} ps from "
                                  f"release {args.release}'s {reference:.1f} ps")
            if args.compare:
                if clock not in other:
                    faults.append(f"{corner}: no arrival read for {clock} in {args.compare}")
                    continue
                for side in ("early", "late"):
                    before = float(other[clock][side])
                    value = float(rows[clock][side])
                    print(f"{'':8} {clock:8} {side} {value:.1f} ps against {before:.1f} ps in {args.compare}")
                    if abs(value - before) > args.compare_tolerance:
                        faults.append(f"{corner}: {clock} {side} moved {value - before:+.1f} ps from {args.compare}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"clock insertion: {len(faults)} faults")
    if args.release:
        print(f"clock insertion: within {args.tolerance:.0f} ps of release {args.release}'s published figures")
    if args.compare:
        print(f"clock insertion: within {args.compare_tolerance:.0f} ps of {args.compare}")


if __name__ == "__main__":
    main()
