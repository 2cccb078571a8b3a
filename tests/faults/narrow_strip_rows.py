import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--width-um", type=float, default=11.5, help="new width of the west strip's row segments")
    parser.add_argument("--strip-um", type=float, default=20.0, help="segments at the west core edge narrower than this")
    args = parser.parse_args()

    with open(args.def_path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    row = re.compile(r"^(ROW \S+ \S+ (\d+) \d+ \w+ DO )(\d+)( BY 1 STEP (\d+) 0 ;)$", re.M)
    west = min(int(match.group(2)) for match in row.finditer(text))

    # segments between the west core edge and the first macro
    narrowed = 0

    def narrow(match):
        nonlocal narrowed
        step = int(match.group(5))
        if int(match.group(2)) != west or int(match.group(3)) * step >= args.strip_um * units:
            return match.group(0)
        narrowed += 1
        return f"{match.group(1)}{int(args.width_um * units / step)}{match.group(4)}"

    text = row.sub(narrow, text)
    if not narrowed:
        sys.exit(f"narrow strip rows: {args.def_path} has no row segments in the west strip")
    with open(args.def_path, "w") as def_file:
        def_file.write(text)
    print(f"narrowed {narrowed} row segments of {args.def_path} to {args.width_um} um")


if __name__ == "__main__":
    main()
