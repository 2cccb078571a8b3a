import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="copy of a netlist, changed in place")
    parser.add_argument("--instance", default="u_window.ctu_read_q[2]$_DFF_P_",
                        help="flip-flop whose functional data input is tied")
    parser.add_argument("--value", type=int, choices=(0, 1), default=0)
    args = parser.parse_args()
    instance = "\\" + args.instance.replace("\\", "") + " "

    with open(args.netlist) as netlist_file:
        text = netlist_file.read()
    start = text.find(f" {instance} (")
    if start < 0:
        sys.exit(f"tie flop data: {instance.strip()} is not in {args.netlist}")
    end = text.index(";", start)

    # only D changes, so the flip-flop still shifts and only a capture shows the fault
    cell, count = re.subn(r"\.D\([^)]*\)", f".D(1'b{args.value})", text[start:end])
    if count != 1:
        sys.exit(f"tie flop data: {instance.strip()} has {count} D pins")
    with open(args.netlist, "w") as netlist_file:
        netlist_file.write(text[:start] + cell + text[end:])
    print(f"tied the data input of {instance.strip()} to {args.value} in {args.netlist}")


if __name__ == "__main__":
    main()
