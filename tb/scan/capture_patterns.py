import argparse
import csv
import pathlib
import random
import sys

# held inputs during a capture: name, width and the value of the fixed patterns
INPUTS = [
    ("rst_n", 1, 1),
    ("cfg_rst_n", 1, 1),
    ("ctu_in_data", 128, 0),
    ("ctu_in_valid", 1, 0),
    ("ctu_in_last", 1, 0),
    ("split_out_ready", 1, 1),
    ("s_axi_awaddr", 14, 0),
    ("s_axi_awvalid", 1, 0),
    ("s_axi_wdata", 32, 0),
    ("s_axi_wstrb", 4, 0),
    ("s_axi_wvalid", 1, 0),
    ("s_axi_bready", 1, 1),
    ("s_axi_araddr", 14, 0),
    ("s_axi_arvalid", 1, 0),
    ("s_axi_rready", 1, 1),
]

# macro instances and word widths, by the level's weight memory
MACROS = {
    None: [("u_ctu_ram", 128), ("u_weight_ram0", 128), ("u_weight_ram1", 128),
           ("u_act_ram0", 64), ("u_act_ram1", 64), ("u_act_ram2", 64), ("u_act_ram3", 64)],
    "256x256": [("u_ctu_ram", 128), ("u_weight_ram", 256),
                ("u_act_ram0", 64), ("u_act_ram1", 64), ("u_act_ram2", 64), ("u_act_ram3", 64)],
}


def fail(message):
    sys.exit(f"capture patterns: {message}")


def read_table(path):
    with open(path, newline="") as table_file:
        rows = list(csv.DictReader(table_file, delimiter="\t"))
    if not rows or [int(row["index"]) for row in rows] != list(range(len(rows))):
        fail(f"{path} is empty or out of order")
    return rows


def netlist_macro_tasks(macros):
    """Tasks of the netlist testbench that fill the macros and save their state."""
    paths = [(name, f"dut.\\{name}.u_macro ") for name, _ in macros]
    lines = ["task automatic fill_macros();"]
    lines += [f"  $readmemh({{folder, \"/fill_{name}.hex\"}}, {path}.memory);" for name, path in paths]
    lines += ["endtask", "",
              "// macro contents and read data as shift leaves them, for the RTL simulation",
              "task automatic dump_macros(input int mode, input int pattern);",
              "  string stem;",
              "",
              "  stem = $sformatf(\"%s/macros/m%0d_p%0d\", folder, mode, pattern);"]
    lines += [f"  $writememh({{stem, \"_{name}.hex\"}}, {path}.memory);" for name, path in paths]
    lines.append(f"  $fwrite(read_data_file, \"%0d %0d{' %h' * len(macros)}\\n\", mode, pattern,")
    lines += [f"          {path}.rd_out{',' if number + 1 < len(paths) else ');'}"
              for number, (_, path) in enumerate(paths)]
    lines.append("endtask")
    return lines


def rtl_macro_tasks(macros):
    """Task of the RTL testbench that loads the macro state saved by the netlist's."""
    widest = max(width for _, width in macros)
    scans = ", ".join(f"read_data[{number}]" for number in range(len(macros)))
    lines = [f"logic [{widest - 1}:0] read_data [{len(macros)}];", "",
             "// macro contents and read data from the netlist simulation at the end of shift",
             "task automatic load_macros(input int read_data_file, input int mode, input int pattern);",
             "  string stem;",
             "  int file_mode;",
             "  int file_pattern;",
             "",
             f"  if ($fscanf(read_data_file, \"%d %d{' %h' * len(macros)}\\n\", file_mode, file_pattern,",
             f"              {scans}) != {len(macros) + 2} || file_mode != mode || file_pattern != pattern) begin",
             "    fail($sformatf(\"read data of mode %0d pattern %0d missing\", mode, pattern));",
             "  end"]
    lines += [f"  force dut.{name}.u_macro.rd_out = read_data[{number}][{width - 1}:0];"
              for number, (name, width) in enumerate(macros)]
    lines += [f"  release dut.{name}.u_macro.rd_out;" for name, _ in macros]
    lines += ["", "  stem = $sformatf(\"%s/macros/m%0d_p%0d\", folder, mode, pattern);"]
    lines += [f"  $readmemh({{stem, \"_{name}.hex\"}}, dut.{name}.u_macro.memory);" for name, _ in macros]
    lines.append("endtask")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="joined flip-flop table")
    parser.add_argument("--random", type=int, default=20, help="random patterns after the four fixed ones")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for the pattern files")
    parser.add_argument("--weight-memory", choices=[name for name in MACROS if name],
                        help="the level's one weight memory, in place of the two 256x128")
    args = parser.parse_args()
    macros = MACROS[args.weight_memory]

    if args.random < 12:
        fail("at least twelve random patterns are needed")
    rows = read_table(args.table)
    out = pathlib.Path(args.out)
    generator = random.Random(args.seed)

    chains = max(int(row["chain"]) for row in rows) + 1
    members = [[] for _ in range(chains)]
    for index, row in enumerate(rows):
        members[int(row["chain"])].append(index)
    longest = max(len(chain) for chain in members)
    # One cycle more than the longest chain, so that the state of every
    # flip-flop before the last shift edge is also set by the pattern.
    cycles = longest + 1
    inverted = [int(row["inverted"]) for row in rows]
    same = [row["polarity"] == "same" for row in rows]

    # Every macro must be read at the last shift edge, or its read data is
    # unknown in capture. Each request register before that edge holds what
    # its successor on the chain holds at the end, so that bit is set.
    enables = {}
    for name, _ in macros:
        found = [index for index, row in enumerate(rows) if row["register"] == f"{name}/request_q"]
        if len(found) != 1:
            fail(f"{name}/request_q is on {len(found)} chain places")
        enables[name] = found[0]

    fixed = [
        ("zeros", lambda index: 0),
        ("ones", lambda index: 1),
        ("checkerboard", lambda index: int(rows[index]["position"]) % 2),
        ("checkerboard_inverse", lambda index: 1 - int(rows[index]["position"]) % 2),
    ]
    patterns = [(name, [rule(index) for index in range(len(rows))], False) for name, rule in fixed]
    for number in range(args.random):
        cells = [generator.getrandbits(1) for _ in rows]
        patterns.append((f"random_{number}", cells, True))

    shift_lines = []
    value_lines = []
    held_lines = []
    listing = ["index\tname\tforced"]
    for number, (name, cells, random_inputs) in enumerate(patterns):
        pads = [[0] * (cycles - len(chain)) for chain in members]
        forced = 0
        for index in enables.values():
            chain = int(rows[index]["chain"])
            position = int(rows[index]["position"])
            if position + 1 < len(members[chain]):
                successor = members[chain][position + 1]
                if successor in enables.values():
                    fail(f"the request registers of two macros follow each other on chain {chain}")
                wanted = 1 ^ inverted[index] ^ inverted[successor]
                forced += cells[successor] != wanted
                cells[successor] = wanted
            else:
                pads[chain][-1] = 1 ^ inverted[index]

        # scan_in bits by cycle
        # The bit shifted in at cycle e ends at position cycles - 1 - e.
        streams = []
        for chain, indexes in enumerate(members):
            bits = pads[chain] + [cells[index] ^ inverted[index] for index in reversed(indexes)]
            streams.append(bits)
        for cycle in range(cycles):
            shift_lines.append("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))))

        # A cell whose QN has the register's own polarity stores its complement.
        values = [cell ^ same[index] for index, cell in enumerate(cells)]
        value_lines.append("".join(str(value) for value in reversed(values)))

        # held inputs, idle in the fixed patterns
        held = ""
        for port, width, idle in INPUTS:
            value = generator.getrandbits(width) if random_inputs else idle
            held += format(value, f"0{width}b")
        held_lines.append(held)
        listing.append(f"{number}\t{name}\t{forced}")

    # macro contents before the first shift
    for name, width in macros:
        words = [format(generator.getrandbits(width), f"0{width // 4}x") for _ in range(256)]
        (out / f"fill_{name}.hex").write_text("\n".join(words) + "\n")

    (out / "shift.mem").write_text("\n".join(shift_lines) + "\n")
    (out / "values.mem").write_text("\n".join(value_lines) + "\n")
    (out / "held.mem").write_text("\n".join(held_lines) + "\n")
    (out / "patterns.tsv").write_text("\n".join(listing) + "\n")

    fields = "\n".join(f"  logic [{width - 1}:0] {port};" if width > 1 else f"  logic {port};"
                       for port, width, _ in INPUTS)
    setup = [
        f"localparam int CHAINS = {chains};",
        f"localparam int FLOPS = {len(rows)};",
        f"localparam int CYCLES = {cycles};",
        f"localparam int PATTERNS = {len(patterns)};",
        "",
        "typedef struct packed {",
        fields,
        "} held_inputs;",
    ]
    (out / "capture_setup.svh").write_text("\n".join(setup) + "\n")
    (out / "capture_macros.svh").write_text("\n".join(netlist_macro_tasks(macros)) + "\n")
    (out / "capture_macros_rtl.svh").write_text("\n".join(rtl_macro_tasks(macros)) + "\n")

    print(f"capture patterns: {len(patterns)} patterns ({len(fixed)} fixed, {args.random} random, seed {args.seed}), "
          f"{cycles} shift cycles for chains of up to {longest} flip-flops")


if __name__ == "__main__":
    main()
