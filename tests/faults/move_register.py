import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="slice plan whose first slot is moved")
    parser.add_argument("--east-um", type=float, default=3.0)
    args = parser.parse_args()

    with open(args.plan) as plan_file:
        instance = next(csv.DictReader(plan_file, delimiter="\t"))["instance"]
    with open(args.def_path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    placement = re.compile(r"(\n\s*- " + re.escape(instance) + r" \S+ .*?(?:PLACED|FIXED) \( )(\d+) (\d+)")

    def move(match):
        x = int(match.group(2)) + round(args.east_um * units)
        return f"{match.group(1)}{x} {match.group(3)}"

    text, count = placement.subn(move, text, count=1)
    if count != 1:
        sys.exit(f"move register: {instance} is not placed in {args.def_path}")
    with open(args.def_path, "w") as def_file:
        def_file.write(text)
    print(f"moved {instance} {args.east_um} um east in {args.def_path}")


if __name__ == "__main__":
    main()
