import argparse
import csv
import sys

MODES = ["clk", "cfg_clk", "both"]
CLOCKED = {"clk": {"clk"}, "cfg_clk": {"cfg_clk"}, "both": {"clk", "cfg_clk"}}
SHOWN = 20


def fail(message):
    print(f"scan capture: FAIL, {message}")
    sys.exit(1)


def read_blocks(path, lines_per_block):
    """Blocks headed 'capture MODE PATTERN', keyed by (mode, pattern)."""
    blocks = {}
    try:
        with open(path) as text_file:
            lines = text_file.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    if lines and lines[-1] == "":
        lines.pop()
    number = 0
    while number < len(lines):
        head = lines[number].split()
        if len(head) != 3 or head[0] != "capture" or not head[1].isdigit() or not head[2].isdigit():
            fail(f"{path} line {number + 1} not understood: {lines[number][:60]}")
        body = lines[number + 1:number + 1 + lines_per_block]
        if len(body) != lines_per_block:
            fail(f"{path} ends inside capture {head[1]} {head[2]}")
        blocks[(int(head[1]), int(head[2]))] = body
        number += 1 + lines_per_block
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="joined flip-flop table")
    parser.add_argument("--patterns", required=True, help="pattern listing")
    parser.add_argument("--values", required=True, help="loaded register values, one line a pattern")
    parser.add_argument("--unload", required=True, help="scan_out of the netlist simulation")
    parser.add_argument("--after", required=True, help="registers of the RTL simulation after capture")
    parser.add_argument("--report", required=True, help="every difference and unknown, one line each")
    args = parser.parse_args()

    with open(args.table, newline="") as table_file:
        rows = list(csv.DictReader(table_file, delimiter="\t"))
    with open(args.patterns, newline="") as pattern_file:
        names = [row["name"] for row in csv.DictReader(pattern_file, delimiter="\t")]
    with open(args.values) as values_file:
        values = [line.strip()[::-1] for line in values_file if line.strip()]
    flops = len(rows)
    if not rows or len(values) != len(names) or any(len(line) != flops for line in values):
        fail(f"{args.values} does not hold {len(names)} patterns of {flops} flip-flops")

    chains = max(int(row["chain"]) for row in rows) + 1
    length = [0] * chains
    for row in rows:
        length[int(row["chain"])] += 1
    last_inverted = {int(row["chain"]): int(row["inverted"]) for row in rows
                     if int(row["position"]) == length[int(row["chain"])] - 1}
    cycles = max(length) + 1

    unload = read_blocks(args.unload, cycles)
    after = read_blocks(args.after, 1)
    expected_keys = {(mode, pattern) for mode in range(len(MODES)) for pattern in range(len(names))}
    for blocks, path in ((unload, args.unload), (after, args.after)):
        if set(blocks) != expected_keys:
            fail(f"{path} holds {len(blocks)} captures, not {len(expected_keys)}")

    report = open(args.report, "w")
    report.write("mode\tpattern\tchain\tposition\tinstance\tregister\tloaded\texpected\tcaptured\tverdict\n")
    totals = {}
    shown = 0
    for mode, mode_name in enumerate(MODES):
        counts = {"compared": 0, "changed": 0, "differences": 0, "unknowns": 0}
        for pattern, pattern_name in enumerate(names):
            samples = unload[(mode, pattern)]
            if any(len(sample) != chains for sample in samples):
                fail(f"capture {mode} {pattern} of {args.unload} has samples of the wrong width")
            state = after[(mode, pattern)][0][::-1]
            if len(state) != flops:
                fail(f"capture {mode} {pattern} of {args.after} holds {len(state)} bits, not {flops}")

            for index, row in enumerate(rows):
                chain = int(row["chain"])
                position = int(row["position"])
                cycle = length[chain] - 1 - position
                sample = samples[cycle][chains - 1 - chain]
                loaded = values[pattern][index]
                same = row["polarity"] == "same"

                # the chain's inversions from this flip-flop to scan_out
                if sample in "01":
                    cell = int(sample) ^ int(row["inverted"]) ^ last_inverted[chain] ^ 1
                    captured = str(cell ^ same)
                else:
                    captured = "x"

                if row["register"] == "-":
                    # a spare captures its tied-low D, or keeps its load while its clock stays low
                    expected = "0" if row["domain"] in CLOCKED[mode_name] else loaded
                else:
                    expected = state[index]
                    if expected not in "01":
                        expected = "x"

                counts["compared"] += 1
                if captured != loaded:
                    counts["changed"] += 1
                if captured == expected and captured != "x":
                    continue
                if "x" in (captured, expected):
                    verdict = "unknown"
                    counts["unknowns"] += 1
                else:
                    verdict = "difference"
                    counts["differences"] += 1
                report.write(f"{mode_name}\t{pattern_name}\t{chain}\t{position}\t{row['instance']}\t{row['register']}"
                             f"\t{loaded}\t{expected}\t{captured}\t{verdict}\n")
                if shown < SHOWN:
                    print(f"{mode_name} {pattern_name}: {verdict} at chain {chain} position {position} "
                          f"{row['register'] if row['register'] != '-' else row['instance']}: "
                          f"loaded {loaded}, expected {expected}, captured {captured}")
                    shown += 1
        totals[mode_name] = counts
        print(f"scan capture: mode {mode_name}, {len(names)} patterns, {counts['compared']} flip-flop captures, "
              f"{counts['changed']} changed from the load, {counts['differences']} differences, "
              f"{counts['unknowns']} unknowns")
    report.close()

    differences = sum(counts["differences"] for counts in totals.values())
    unknowns = sum(counts["unknowns"] for counts in totals.values())
    print(f"FIGURE scan_capture_patterns {len(names)}")
    print(f"FIGURE scan_capture_flops {flops}")
    print(f"FIGURE scan_capture_differences {differences}")
    print(f"FIGURE scan_capture_unknowns {unknowns}")
    if differences or unknowns:
        fail(f"{differences} differences and {unknowns} unknowns, listed in {args.report}")
    print("scan capture: PASS")


if __name__ == "__main__":
    main()
