import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--share", type=float, default=30.0, help="percent of logic cells to leave on SLVT")
    args = parser.parse_args()

    with open(args.def_path) as def_file:
        text = def_file.read()
    begin = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    component = re.compile(r"(\n\s*- \S+ )(\w+?)_ASAP7_75t_(L|R|SL)\b")
    found = [match for match in component.finditer(text, begin, end) if not match.group(2).startswith(PHYSICAL)]
    wanted = round(len(found) * args.share / 100.0) - sum(match.group(3) == "SL" for match in found)
    if wanted <= 0:
        sys.exit(f"swap to slvt: {args.def_path} already holds {args.share}% SLVT cells")

    # the first cells of the list, until the share is reached
    swapped = 0
    pieces = []
    last = 0
    for match in found:
        if swapped == wanted:
            break
        if match.group(3) == "SL":
            continue
        pieces.append(text[last:match.start(3)])
        pieces.append("SL")
        last = match.end(3)
        swapped += 1
    pieces.append(text[last:])
    with open(args.def_path, "w") as def_file:
        def_file.write("".join(pieces))
    print(f"swapped {swapped} of {len(found)} cells in {args.def_path} to SLVT")


if __name__ == "__main__":
    main()
