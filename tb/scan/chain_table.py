import argparse
import csv
import sys

COLUMNS = ["chain", "domain", "position", "inverted", "instance"]


def verilog_name(instance):
    """The netlist's escaped identifier for a database instance name."""
    return "\\" + instance.replace("\\", "") + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="chain map written by the stitching stage")
    parser.add_argument("--table", required=True, help="flip-flop table for the testbench")
    parser.add_argument("--probes", required=True, help="include that taps every flip-flop's output")
    args = parser.parse_args()

    chains = {}
    seen = set()
    with open(args.map, newline="") as map_file:
        reader = csv.reader(map_file, delimiter="\t")
        if next(reader, None) != COLUMNS:
            sys.exit(f"chain table: {args.map} does not start with the columns {' '.join(COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError(f"{len(row)} fields")
                chain, position, inverted = int(row[0]), int(row[2]), int(row[3])
                if inverted not in (0, 1) or chain < 0 or position < 0 or not row[4]:
                    raise ValueError("field out of range")
            except ValueError as error:
                sys.exit(f"chain table: {args.map} line {line} not understood ({error}): {row}")
            if row[4] in seen:
                sys.exit(f"chain table: {row[4]} is mapped twice")
            seen.add(row[4])
            chains.setdefault(chain, {})[position] = (inverted, row[4])

    if not chains:
        sys.exit(f"chain table: {args.map} maps no flip-flops")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"chain table: chains {sorted(chains)} are not numbered from 0 without gaps")
    for chain, flops in chains.items():
        if sorted(flops) != list(range(len(flops))):
            sys.exit(f"chain table: chain {chain} has gaps in its positions")

    # one row and one probe a flip-flop, in the same order
    with open(args.table, "w") as table, open(args.probes, "w") as probes:
        count = sum(len(flops) for flops in chains.values())
        probes.write(f"localparam int FLOPS = {count};\n")
        probes.write("wire [FLOPS-1:0] probe;\n")
        index = 0
        for chain in sorted(chains):
            for position in sorted(chains[chain]):
                inverted, instance = chains[chain][position]
                table.write(f"{chain} {position} {inverted}\n")
                probes.write(f"assign probe[{index}] = dut.{verilog_name(instance)}.QN;\n")
                index += 1

    lengths = [len(flops) for flops in chains.values()]
    print(f"chain table: {len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops, {count} in all")


if __name__ == "__main__":
    main()
