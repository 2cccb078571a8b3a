import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--prefix", default="u_head.", help="cells of the unit to move")
    parser.add_argument("--share", type=float, default=30.0, help="percent of the unit's cells to move")
    parser.add_argument("--to-um", type=float, nargs=2, default=(130.0, 60.0), help="where they go")
    args = parser.parse_args()

    with open(args.def_path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placement = re.compile(r"(\n\s*- " + re.escape(args.prefix) + r"\S* \S+ .*?PLACED \( )(\d+) (\d+)")
    total = len(placement.findall(text))
    if total == 0:
        sys.exit(f"move unit cells: no placed cell of {args.prefix} in {args.def_path}")
    every = max(1, round(100.0 / args.share))
    seen = 0

    def move(match):
        nonlocal seen
        seen += 1
        if seen % every:
            return match.group(0)
        return f"{match.group(1)}{round(args.to_um[0] * units)} {round(args.to_um[1] * units)}"

    text = placement.sub(move, text)
    with open(args.def_path, "w") as def_file:
        def_file.write(text)
    print(f"moved {seen // every} of {total} cells of {args.prefix} to {args.to_um} um in {args.def_path}")


if __name__ == "__main__":
    main()
