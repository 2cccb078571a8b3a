import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="copy of a netlist, changed in place")
    parser.add_argument("--gate", default="u_ctu_ram.u_port_gate.u_icg",
                        help="clock gate whose functional enable is held on")
    args = parser.parse_args()
    gate = "\\" + args.gate.replace("\\", "") + " "

    with open(args.netlist) as netlist_file:
        text = netlist_file.read()
    start = text.find(f" {gate} (")
    if start < 0:
        sys.exit(f"gate enable on: {gate.strip()} is not in {args.netlist}")
    end = text.index(";", start)

    # shift opens every gate through SE anyway, so only a capture shows the fault
    cell, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b1)", text[start:end])
    if count != 1 or ".SE(" not in cell:
        sys.exit(f"gate enable on: {gate.strip()} is not a clock gate with one ENA pin")
    with open(args.netlist, "w") as netlist_file:
        netlist_file.write(text[:start] + cell + text[end:])
    print(f"held the enable of {gate.strip()} on in {args.netlist}")


if __name__ == "__main__":
    main()
