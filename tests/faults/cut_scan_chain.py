import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True, help="chain map of the stitching stage")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--position", type=int, default=300)
    args = parser.parse_args()

    with open(args.map) as map_file:
        rows = [row for row in csv.DictReader(map_file, delimiter="\t")
                if int(row["chain"]) == args.chain and int(row["position"]) == args.position]
    if len(rows) != 1:
        sys.exit(f"cut scan chain: chain {args.chain} has no flip-flop at position {args.position}")
    instance = "\\" + rows[0]["instance"].replace("\\", "") + " "

    # tie the scan input low, which cuts the chain ahead of this flip-flop
    with open(args.netlist) as netlist_file:
        text = netlist_file.read()
    start = text.find(f" {instance} (")
    if start < 0:
        sys.exit(f"cut scan chain: {instance.strip()} is not in {args.netlist}")
    end = text.index(";", start)
    cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"cut scan chain: {instance.strip()} has {count} SI pins")
    with open(args.netlist, "w") as netlist_file:
        netlist_file.write(text[:start] + cell + text[end:])
    print(f"tied the scan input of {instance.strip()} low in {args.netlist}")


if __name__ == "__main__":
    main()
