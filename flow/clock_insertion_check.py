import argparse
import csv
import os
import sys

CORNERS = ("slow", "typical", "fast")
CLOCKS = ("clk", "cfg_clk")


def read_arrivals(folder, corner):
    path = os.path.join(folder, f"clocks_{corner}.tsv")
    if not os.path.isfile(path):
        sys.exit(f"clock insertion: {path} is missing, so the views read-back has not run")
    with open(path) as table:
        rows = {row["clock"]: row for row in csv.DictReader(table, delimiter="\t")}
    missing = [clock for clock in CLOCKS if clock not in rows]
    if missing:
        sys.exit(f"clock insertion: {path} has no arrival for {missing}")
    return {clock: (float(rows[clock]["early"]), float(rows[clock]["late"])) for clock in CLOCKS}


def read_published(path):
    if not os.path.isfile(path):
        sys.exit(f"clock insertion: {path} is missing")
    published = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            published.setdefault(row["corner"], {})[row["clock"]] = (float(row["early"]), float(row["late"]))
    for corner in CORNERS:
        if sorted(published.get(corner, {})) != sorted(CLOCKS):
            sys.exit(f"clock insertion: {path} lacks {corner} figures for {CLOCKS}")
    return published


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the views read-back, with clocks_CORNER.tsv")
    parser.add_argument("--published", help="published figures to hold: corner, clock, early, late in ps")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps either way")
    parser.add_argument("--compare", help="a second read-back folder, whose figures must equal these")
    parser.add_argument("--compare-tolerance", type=float, default=1.0, help="ps either way")
    parser.add_argument("--write", help="write this read-back's figures as a table to publish")
    args = parser.parse_args()
    if not (args.published or args.compare or args.write):
        sys.exit("clock insertion: give --published, --compare or --write")

    arrivals = {corner: read_arrivals(args.work, corner) for corner in CORNERS}
    if args.write:
        with open(args.write, "w") as table:
            table.write("corner\tclock\tearly\tlate\n")
            for corner in CORNERS:
                for clock in CLOCKS:
                    early, late = arrivals[corner][clock]
                    table.write(f"{corner}\t{clock}\t{early:.1f}\t{late:.1f}\n")
        print(f"clock insertion: wrote {args.write} from {args.work}")

    published = read_published(args.published) if args.published else None
    faults = []
    for corner in CORNERS:
        other = read_arrivals(args.compare, corner) if args.compare else None
        for clock in CLOCKS:
            early, late = arrivals[corner][clock]
            line = f"{corner:8} {clock:8} {early:7.1f} to {late:7.1f} ps"
            if published:
                reference = published[corner][clock]
                line += (f", published {reference[0]:.1f} to {reference[1]:.1f} ps "
                         f"({early - reference[0]:+.1f}, {late - reference[1]:+.1f})")
                for side, value, figure in (("early", early, reference[0]), ("late", late, reference[1])):
                    if abs(value - figure) > args.tolerance:
                        faults.append(f"{corner}: {clock} {side} {value:.1f} ps, more than {args.tolerance:.0f} ps from "
                                      f"the published {figure:.1f} ps")
            if other:
                before = other[clock]
                line += f", {before[0]:.1f} to {before[1]:.1f} ps in {args.compare}"
                for side, value, figure in (("early", early, before[0]), ("late", late, before[1])):
                    if abs(value - figure) > args.compare_tolerance:
                        faults.append(f"{corner}: {clock} {side} moved {value - figure:+.1f} ps from {args.compare}")
            print(line)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"clock insertion: {len(faults)} faults")
    if published:
        print(f"clock insertion: within {args.tolerance:.0f} ps of {args.published}")
    if args.compare:
        print(f"clock insertion: within {args.compare_tolerance:.0f} ps of {args.compare}")


if __name__ == "__main__":
    main()
