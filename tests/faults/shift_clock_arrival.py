import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="sign-off's sta.tsv of one corner")
    parser.add_argument("--register", required=True, help="pattern of the register names")
    parser.add_argument("--ps", type=float, default=-5.0)
    args = parser.parse_args()

    with open(args.table) as table:
        lines = table.readlines()
    pattern = re.compile(args.register)
    moved = 0
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and pattern.search(fields[2]):
            fields[3] = f"{float(fields[3]) + args.ps / 1000:.6f}"
            lines[index] = "\t".join(fields) + "\n"
            moved += 1
    if moved == 0:
        sys.exit(f"shift clock arrival: no clock arrival in {args.table} matches {args.register}")
    with open(args.table, "w") as table:
        table.writelines(lines)
    print(f"moved the clock arrival of {moved} registers in {args.table} by {args.ps:+.1f} ps")


if __name__ == "__main__":
    main()
