import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--east-um", type=float, default=10.0)
    parser.add_argument("--north-um", type=float, default=0.0)
    args = parser.parse_args()

    with open(args.def_path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.compile(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;")
    match = die.search(text)
    if match is None:
        sys.exit(f"move die edge: {args.def_path} has no rectangular DIEAREA")
    east = int(match.group(3)) + round(args.east_um * units)
    north = int(match.group(4)) + round(args.north_um * units)
    text = text[:match.start(3)] + f"{east} {north}" + text[match.end(4):]
    with open(args.def_path, "w") as def_file:
        def_file.write(text)
    print(f"moved the die corner of {args.def_path} from ({int(match.group(3)) / units}, {int(match.group(4)) / units}) "
          f"to ({east / units}, {north / units}) um")


if __name__ == "__main__":
    main()
