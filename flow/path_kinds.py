import argparse
import os
import re
import sys

# Paths into a clock gate's enable or test enable are a kind of their own.
# The gates are told by their cell, because every scan flip-flop has an SE pin
# as well.
GATE_ENABLE = "clock gate enable"

# kinds of path after the gate enables, first match wins: (kind, endpoint
# pattern, startpoint pattern)
KINDS = [
    ("scan shift input", r"/SI$", None),
    ("SRAM read data", None, r"\.u_macro/rd_out"),
    ("SRAM inputs", r"\.u_macro/", None),
    ("west input", r"^ctu_in_", r"^ctu_in_"),
    ("east output", r"^split_out_", r"^split_out_"),
    ("AXI", r"^s_axi_", r"^s_axi_"),
    ("operand register", r"u_column\.operand_q", None),
    ("multiplier and adder tree", r"u_column\.(product|partial)_q", None),
    ("accumulate loop", r"u_column\.(sum|accumulator)_q", None),
    ("column requantizer and write queue", r"^u_mac_array\.", None),
    ("head unit", r"^u_head\.", None),
    ("window unit", r"^u_window\.|^u_act_ram|^u_weight_ram", None),
    ("ingest", r"^u_ingest\.|^u_ctu_ram", None),
    ("sequencer", r"^u_sequencer\.", None),
    ("registers", r"^u_regs\.", None),
]


def kind_of(endpoint, startpoint, gates):
    instance, _, pin = endpoint.rpartition("/")
    if instance in gates and pin in ("ENA", "SE"):
        return GATE_ENABLE
    for kind, end_pattern, start_pattern in KINDS:
        if end_pattern and re.search(end_pattern, endpoint):
            return kind
        if start_pattern and re.search(start_pattern, startpoint):
            return kind
    return "other"


def worst_by_kind(path, check):
    if not os.path.isfile(path):
        sys.exit(f"path kinds: {path} is missing")
    worst = {}
    rows = 0
    gates = set()
    cell_rows = 0
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                cell_rows += 1
                if fields[1].startswith("ICG"):
                    gates.update(fields[3:])
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"path kinds: unexpected line in {path}: {line.strip()}")
            if not fields[2].endswith(check):
                continue
            rows += 1
            slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
            kind = kind_of(endpoint, startpoint, gates)
            if kind not in worst or slack < worst[kind][0]:
                worst[kind] = (slack, startpoint, endpoint)
    if rows == 0:
        sys.exit(f"path kinds: no {check} slack in {path}")
    if cell_rows == 0:
        sys.exit(f"path kinds: no cell instances in {path}, so the clock gates are unknown")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", help="sign-off's timing folder of one mode, such as build/signoff/cpc/timing/func")
    parser.add_argument("--table", help="a stage's table from flow/stage_paths.tcl, in place of --timing")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup", help="with --table: the table's check")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    args = parser.parse_args()
    if bool(args.timing) == bool(args.table):
        sys.exit("path kinds: give --timing or --table")

    if args.table:
        worst = worst_by_kind(args.table, args.check)
        print(f"worst {args.check} slack by kind of path in {args.table}")
        for kind in [GATE_ENABLE] + [kind for kind, _, _ in KINDS] + ["other"]:
            if kind in worst:
                slack, startpoint, endpoint = worst[kind]
                print(f"  {kind:36} {1000 * slack:8.1f} ps  {startpoint} -> {endpoint}")
        return

    for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
        worst = worst_by_kind(os.path.join(args.timing, corner, "sta.tsv"), check)
        print(f"worst {check} slack at {corner} by kind of path")
        for kind in [GATE_ENABLE] + [kind for kind, _, _ in KINDS] + ["other"]:
            if kind in worst:
                slack, startpoint, endpoint = worst[kind]
                print(f"  {kind:36} {1000 * slack:8.1f} ps  {startpoint} -> {endpoint}")
        print()


if __name__ == "__main__":
    main()
