"""The README's targets table against one run of make signoff or make release.

Reads the log of the run (the own checks' lines), the report of each sign-off
configuration and the README's table, and prints every row for every level:
the run's figure, the README's, and whether they agree at the README's
precision. Exits with 1 if any figure differs, or if a figure that a row
needs is missing from the log or the reports.

The log is cut into levels at the lines 'signoff: LEVEL passed' and
'signoff: LEVEL missed: ...' that make signoff prints at the end of each
level; cpc_1g25 reads the full-size layout's part.
"""
import argparse
from decimal import Decimal, ROUND_HALF_UP
import json
import os
import re
import sys

LEVELS = ["cpc", "cpc_1g25", "cpc_compact", "cpc_w256"]
LAYOUT_OF = {"cpc": "cpc", "cpc_1g25": "cpc", "cpc_compact": "cpc_compact", "cpc_w256": "cpc_w256"}
# the mode of each level's functional views
FUNC_MODE = {"cpc": "func", "cpc_1g25": "1g25_func", "cpc_compact": "func", "cpc_w256": "func"}

# the unit check's share of each unit's cells inside its bands
BAND_FIGURES = r"\w+_inside_band_pct"

NUMBER = re.compile(r"[+-]?\d{1,3}(?:,\d{3})+(?:\.\d+)?|[+-]?\d+(?:\.\d+)?")


class Missing(Exception):
    pass


def numbers(text):
    return [n.replace(",", "") for n in NUMBER.findall(text)]


def decimals(number):
    return len(number.split(".")[1]) if "." in number else 0


def split_log(path):
    """The log's lines by layout level, cut at make signoff's level ends."""
    parts, lines = {}, []
    end = re.compile(r"^signoff: (cpc\w*) (passed|missed:.*)$")
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        lines.append(line)
        match = end.match(line)
        if match:
            if match.group(1) in parts:
                raise SystemExit(f"target figures: {path} ends level {match.group(1)} twice")
            parts[match.group(1)] = {"lines": lines, "end": match.group(2)}
            lines = []
    return parts


class Level:
    def __init__(self, name, part, report_path):
        self.name = name
        self.lines = part["lines"] if part else None
        self.report_path = report_path
        self.report = json.load(open(report_path)) if os.path.isfile(report_path) else None

    def figure(self, key):
        if self.report is None:
            raise Missing(f"{self.report_path} is missing")
        value = self.report.get("figures", {}).get(key)
        if value is None:
            raise Missing(f"{self.report_path} has no figure {key}")
        return value

    def check_item(self, check, item):
        if self.report is None:
            raise Missing(f"{self.report_path} is missing")
        entry = self.report.get("checks", {}).get(check)
        if entry is None:
            raise Missing(f"{self.report_path} has no check {check}")
        if item is None:
            return entry
        for it in entry.get("items", []):
            if it.get("name") == item:
                return it
        raise Missing(f"{self.report_path} has no item {item} in check {check}")

    def log(self, pattern, what):
        """The last match of pattern in the level's part of the log."""
        if self.lines is None:
            raise Missing(f"the log holds no part of layout {LAYOUT_OF[self.name]}")
        regex = re.compile(pattern)
        found = None
        for line in self.lines:
            match = regex.search(line)
            if match:
                found = match
        if found is None:
            raise Missing(f"the log's part of {LAYOUT_OF[self.name]} has no {what}")
        return found

    def log_figure(self, name):
        return Decimal(self.log(rf"^FIGURE {re.escape(name)} (\S+)$", f"FIGURE {name}").group(1))

    def log_figures(self, pattern):
        if self.lines is None:
            raise Missing(f"the log holds no part of layout {LAYOUT_OF[self.name]}")
        regex = re.compile(rf"^FIGURE ({pattern}) (\S+)$")
        found = {}
        for line in self.lines:
            match = regex.match(line)
            if match:
                found[match.group(1)] = Decimal(match.group(2))
        if not found:
            raise Missing(f"the log's part of {LAYOUT_OF[self.name]} has no FIGURE {pattern}")
        return found


def exact(value):
    """A figure as the decimal that the report or the log writes."""
    return Decimal(repr(value)) if isinstance(value, float) else Decimal(str(value))


def ps(ns):
    return exact(ns) * 1000


def fixed(value, places, sign=False):
    """value rounded half up to places, as the README's figures are."""
    text = f"{exact(value).quantize(Decimal(1).scaleb(-places), rounding=ROUND_HALF_UP):f}"
    return ("+" + text) if sign and not text.startswith("-") else text


def signed(value, places=1):
    return fixed(value, places, sign=True)


def worst_hold(level, corner):
    return min(ps(level.figure(f"hold_slack_{mode}_{corner}_ns")) for mode in ("func", "shift"))


def input_hold(level):
    values = []
    for mode in (FUNC_MODE[level.name], "shift"):
        match = level.log(rf"^hold {mode} fast: worst input slack without a driving cell (\S+) ps",
                          f"input hold of {mode} at the fast corner")
        values.append(Decimal(match.group(1)))
    return min(values)


def port_budget(level):
    mode = FUNC_MODE[level.name]
    match = level.log(rf"^liberty {mode} slow: worst setup port slack through the model (\S+) ps \((\S+)\), "
                      rf"through the netlist (\S+) ps", f"setup port slack of {mode} at the slow corner")
    return Decimal(match.group(1)), match.group(2), Decimal(match.group(3))


def insertion(level, corner, clock):
    match = level.log(rf"^{corner}\s+{clock}\s+(\S+) to\s+(\S+) ps, published",
                      f"insertion of {clock} at the {corner} corner")
    return (Decimal(match.group(1)), Decimal(match.group(2)))


def layers(level):
    used = [i for i in range(1, 10) if level.figure(f"wire_length_M{i}_um") > 0]
    if not used:
        raise Missing(f"{level.report_path} has wire on no layer")
    return f"M{used[0]} to M{used[-1]}"


def caught(level, item):
    text = level.check_item("mutants", item)["text"]
    match = re.search(r"(\d+) of (\d+) caught", text)
    if not match:
        raise Missing(f"{level.report_path}: mutants {item} gives no count: {text}")
    return f"{match.group(1)} of {match.group(2)}"


def drc(level):
    """Judged markers of the sign-off run's own draw, which a release run
    makes; seeded draws are runs of their own."""
    markers = int(level.figure("drc_violations"))
    lvs = level.check_item("lvs", None).get("status")
    return f"{markers} in the default draw, {lvs}"


def slices(level):
    match = level.log(r"^slice check on \S+/final\.def: (\d+) registers, largest displacement (\S+) um across",
                      "slice check of the routed DEF")
    return f"{int(match.group(1)):,}, {match.group(2)} um"


# each row of the README's table: the run's figure of a level, in the
# README's wording, and how many of its numbers the README gives (None: all)
ROWS = {
    "Power at TT, workload": lambda lv: f"{fixed(lv.figure('power_mw'), 2)} mW",
    "Setup at SS, `func` and `shift`": lambda lv: (
        f"{signed(ps(lv.figure('setup_slack_func_SS_ns')))} ps, {fixed(lv.figure('setup_slack_shift_SS_ns'), 3, sign=True)} ns"),
    "Hold at SS and FF": lambda lv: f"{signed(worst_hold(lv, 'SS'))}, {signed(worst_hold(lv, 'FF'))} ps",
    "Input hold, no driving cell": lambda lv: f"{signed(input_hold(lv))} ps",
    "Port budgets, `split_out_ready` in the views": lambda lv: (
        "met, {0} ps ({1}) through the model, {2} ps through the netlist".format(
            signed(port_budget(lv)[0]), port_budget(lv)[1], signed(port_budget(lv)[2]))),
    "Clock skew": lambda lv: f"{fixed(ps(lv.figure('clock_skew_ns')), 1)} ps",
    "Port registers' skew": lambda lv: f"{fixed(ps(lv.figure('port_skew_ns')), 1)} ps",
    "`clk` insertion at SS, FF": lambda lv: "{0} to {1}, {2} to {3} ps".format(
        *(fixed(v, 1) for v in insertion(lv, "slow", "clk") + insertion(lv, "fast", "clk"))),
    "`cfg_clk` insertion at SS": lambda lv: "{0} to {1} ps".format(*(fixed(v, 1) for v in insertion(lv, "slow", "cfg_clk"))),
    "Cycles a CTU": lambda lv: f"{int(lv.figure('bench_ctu_cycles')):,}",
    "Starting utilization": lambda lv: f"{fixed(lv.log_figure('start_utilization_pct'), 2)}%",
    "Units in their bands, lowest": lambda lv: f"{fixed(min(lv.log_figures(BAND_FIGURES).values()), 1)}%",
    "Placed cells": lambda lv: f"{int(lv.figure('placed_cells')):,}",
    "Spare modules, cell share, farthest register": lambda lv: (
        f"{int(lv.log_figure('spare_modules'))}, {fixed(lv.log_figure('spare_share_pct'), 2)}%, "
        f"{fixed(lv.log_figure('spare_register_distance_um'), 1)} um"),
    "SLVT share": lambda lv: f"{fixed(lv.log_figure('slvt_pct'), 2)}%",
    "Static IR drop": lambda lv: f"{fixed(lv.figure('ir_drop_pct'), 2)}%",
    "Slice registers off their slot": slices,
    "Accumulator, read stages": lambda lv: (
        f"{int(lv.log_figure('accumulator_loop_cycles'))}, {int(lv.log_figure('read_latency_stages'))}"),
    "Signal layers": layers,
    "Scan chains, flip-flops": lambda lv: f"{int(lv.log_figure('scan_chains'))}, {int(lv.log_figure('scan_flops')):,}",
    "Line, branch coverage": lambda lv: f"{fixed(lv.figure('lines_percent'), 1)}%, {fixed(lv.figure('branches_percent'), 1)}%",
    "Mutants caught, all and control": lambda lv: f"{caught(lv, 'all')}, {caught(lv, 'control')}",
    "DRC judged markers, LVS": drc,
}

# numbers of a run's figure that are not compared: the port's name has none,
# and the port budget's netlist figure is compared only where the README
# gives it
def compared(run_numbers, readme_numbers, row):
    if row == "Port budgets, `split_out_ready` in the views":
        return run_numbers[:len(readme_numbers)] if len(readme_numbers) in (1, 2) else run_numbers
    return run_numbers


def readme_table(path):
    lines = open(path).read().splitlines()
    try:
        start = lines.index("## Targets and results")
    except ValueError:
        raise SystemExit(f"target figures: {path} has no 'Targets and results' section")
    rows, header = {}, None
    for line in lines[start + 1:]:
        if line.startswith("## "):
            break
        if not line.startswith("|"):
            if header is not None and rows:
                break
            continue
        cells = [c.strip() for c in line.strip().strip("|").split("|")]
        if header is None:
            header = cells
            continue
        if set(line) <= set("|-: "):
            continue
        rows[cells[0]] = dict(zip(header, cells))
    if header is None:
        raise SystemExit(f"target figures: {path} has no targets table")
    for level in LEVELS:
        if f"`{level}`" not in header:
            raise SystemExit(f"target figures: {path}'s targets table has no column `{level}`")
    return rows


def agree(run_text, readme_text, row):
    run = numbers(run_text)
    readme = numbers(readme_text)
    run = compared(run, readme, row)
    if len(run) != len(readme):
        return False
    for r, m in zip(run, readme):
        places = decimals(m)
        if fixed(Decimal(r), places) != fixed(Decimal(m), places):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="the log of make signoff or make release")
    parser.add_argument("--signoff", default="build/signoff", help="the sign-off runs' folders")
    parser.add_argument("--readme", default="README.md")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    args = parser.parse_args()

    if not os.path.isfile(args.log):
        sys.exit(f"target figures: {args.log} is missing")
    parts = split_log(args.log)
    table = readme_table(args.readme)
    missing_rows = [row for row in ROWS if row not in table]
    extra_rows = [row for row in table if row not in ROWS]
    if missing_rows or extra_rows:
        sys.exit(f"target figures: the README's rows and this script's differ: "
                 f"not in the README {missing_rows}, not read here {extra_rows}")

    levels = {}
    for name in args.levels:
        part = parts.get(LAYOUT_OF[name])
        levels[name] = Level(name, part, os.path.join(args.signoff, name, "report.json"))
        state = part["end"] if part else "not in the log"
        print(f"level {name}: layout {LAYOUT_OF[name]} {state}, report {levels[name].report_path}")

    differ, missing = 0, 0
    for row, figure in ROWS.items():
        print(row)
        previous = None
        for name in LEVELS:
            readme = table[row][f"`{name}`"]
            if readme == "the same":
                readme = previous
            previous = readme
            if name not in levels:
                continue
            try:
                run = figure(levels[name])
            except Missing as error:
                missing += 1
                print(f"  MISSING  {name:12s} {error}")
                continue
            same = agree(run, readme, row)
            differ += not same
            print(f"  {'same   ' if same else 'DIFFERS'}  {name:12s} run: {run} | README: {readme}")
    print(f"target figures: {differ} differ, {missing} missing")
    if differ or missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
