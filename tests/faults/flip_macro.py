import argparse
import re
import sys

MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro", required=True, help="instance name of the macro's wrapper")
    args = parser.parse_args()

    with open(args.def_path) as def_file:
        text = def_file.read()
    placement = re.compile(r"(\n\s*- " + re.escape(args.macro) + r"\.u_macro \S+ \+ (?:PLACED|FIXED) \( \d+ \d+ \) )(\w+)")
    match = placement.search(text)
    if match is None or match.group(2) not in MIRROR:
        sys.exit(f"flip macro: {args.macro} is not placed in {args.def_path}")
    text = text[:match.start(2)] + MIRROR[match.group(2)] + text[match.end(2):]
    with open(args.def_path, "w") as def_file:
        def_file.write(text)
    print(f"mirrored {args.macro} from {match.group(2)} to {MIRROR[match.group(2)]} in {args.def_path}")


if __name__ == "__main__":
    main()
