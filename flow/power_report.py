import argparse
import math
import os
import re
import statistics
import sys

from units import unit_of, unit_plan

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_PORTS = ("clk", "cfg_clk")
GROUPS = ("flip-flops", "clock gates", "clock tree buffers and inverters", "SRAM macros", "other logic")
GROUP_OF = {"flop": "flip-flops", "gate": "clock gates", "macro": "SRAM macros"}

# clock pins by kind of cell: a buffer or gate passes the clock on, a
# flip-flop or macro ends it
CLOCK_THROUGH = {"buffer": ("A", "Y"), "gate": ("CLK", "GCLK")}
CLOCK_END = {"flop": "CLK", "macro": "clk"}

TOKEN = re.compile(r"\\(\S+)|(\d+'[bdhoBDHO]\w+|[\w$]+(?:\[\d+\])*)|([()\[\]{},.=:])|(\S)")


def fail(message):
    sys.exit(f"power report: {message}")


def kind_of(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(("BUF", "INV")):
        return "buffer"
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical"
    return "logic"


def tcl_setting(path, name):
    text = open(path).read()
    match = re.search(rf"^set {name} \{{", text, re.M)
    if not match:
        fail(f"{path} sets no {name}")
    depth = 1
    for position in range(match.end(), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[match.end():position]
    fail(f"{path}: {name} has no closing brace")


def read_netlist(path):
    """Cells by instance, their pins' nets, and the pins on each net."""
    cells, pins, aliases = {}, {}, {}
    line = 1
    for statement in open(path).read().split(";"):
        where = f"{path} line {line + statement[:len(statement) - len(statement.lstrip())].count(chr(10))}"
        line += statement.count("\n")
        tokens = []
        for escaped, word, mark, stray in TOKEN.findall(statement):
            if stray:
                fail(f"{where}: cannot read '{stray}' in: {statement.strip()[:120]}")
            tokens.append(escaped or word or mark)
        if not tokens or tokens[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if tokens[0] == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                fail(f"{where}: cannot read: {statement.strip()[:120]}")
            aliases[tokens[1]] = tokens[3]
            continue

        # instance: CELL NAME ( .PIN(NET), .PIN({NET, NET}), ... )
        cell, name = tokens[0], tokens[1]
        if tokens[2:] == ["(", ")"]:
            tokens.insert(3, ".")
        if len(tokens) < 5 or tokens[2:4] != ["(", "."] or tokens[-1] != ")" or name in cells:
            fail(f"{where}: cannot read: {statement.strip()[:120]}")
        connections = {}
        for pin in filter(None, " ".join(tokens[4:-1]).split(" , . ")):
            words = pin.split(" ")
            if len(words) < 3 or words[1] != "(" or words[-1] != ")":
                fail(f"{where}: cannot read pin '{pin}' of {name}")
            connections[words[0]] = [word for word in words[2:-1] if word not in ("{", "}", ",")]
        cells[name] = cell
        pins[name] = connections

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = {}
    for name, connections in pins.items():
        for pin, nets in connections.items():
            for net in nets:
                loads.setdefault(resolve(net), []).append((name, pin))
    if not cells:
        fail(f"{path} holds no cells")
    return cells, pins, loads, resolve


def trace_clocks(cells, pins, loads, resolve):
    """The buffers and gates on the clock nets, and the nearest gate above
    each flip-flop and macro (None where no gate is)."""
    tree, gates, gate_of = set(), set(), {}
    for port in CLOCK_PORTS:
        if not loads.get(resolve(port)):
            fail(f"the clock port {port} drives nothing in the netlist")
        stack, seen = [(resolve(port), None)], set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                kind = kind_of(cells[name])
                through = CLOCK_THROUGH.get(kind)
                if through and pin == through[1]:
                    continue
                if through and pin == through[0]:
                    (gates if kind == "gate" else tree).add(name)
                    output = pins[name].get(through[1])
                    if not output:
                        fail(f"{name} ({cells[name]}) on the clock from {port} drives nothing")
                    stack.append((resolve(output[0]), name if kind == "gate" else gate))
                elif CLOCK_END.get(kind) == pin:
                    gate_of[name] = gate
                else:
                    fail(f"the clock from {port} reaches pin {pin} of {name} ({cells[name]}), "
                         "which is no clock pin, buffer, inverter or gate input")

    unclocked = [name for name, cell in cells.items()
                 if kind_of(cell) in ("flop", "macro") and name not in gate_of
                 or kind_of(cell) == "gate" and name not in gates]
    if unclocked:
        fail(f"{len(unclocked)} flip-flops, macros or gates get no clock from {' or '.join(CLOCK_PORTS)}, "
             f"such as {unclocked[0]}")
    return tree, gates, gate_of


def read_table(path, cells):
    """Rows of the power table as (cell, internal, switching, leakage), and
    the count of tap and filler cells, which must draw no power."""
    rows, physical = {}, 0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        order = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line.strip()[:120]}")
            name, cell, *text = (fields[index] for index in order)
            try:
                internal, switching, leakage, total = (float(value) for value in text)
            except ValueError:
                fail(f"{path} line {number} has a value that is no number: {line.strip()[:120]}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path} line {number} has a value that is not finite")
            if not math.isclose(total, internal + switching + leakage, rel_tol=1e-6, abs_tol=1e-15):
                fail(f"{path} line {number}: total_w {total:g} is not the sum of its parts "
                     f"{internal + switching + leakage:g} ({name})")
            if name in rows:
                fail(f"{path} line {number}: {name} is listed twice")
            if kind_of(cell) == "physical":
                if total != 0:
                    fail(f"{path} line {number}: the physical cell {name} ({cell}) draws {total:g} W")
                physical += 1
                if name not in cells:
                    continue
            elif name not in cells:
                fail(f"{path} line {number}: {name} ({cell}) is not in the netlist")
            if cells[name] != cell:
                fail(f"{path} line {number}: {name} is {cell} in the table and {cells[name]} in the netlist")
            rows[name] = (cell, internal, switching, leakage)
    absent = [name for name in cells if name not in rows]
    if absent:
        fail(f"{len(absent)} instances of the netlist are not in {path}, such as {absent[0]}")
    return rows, physical


def milliwatts(value):
    return f"{1e3 * value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--netlist", required=True, help="the routed netlist that the table was made from")
    parser.add_argument("--tsv", help="also write the figures here as tab-separated values, in mW")
    args = parser.parse_args()
    for path in (args.table, args.netlist):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    plan = unit_plan({"unit_plan": tcl_setting(os.path.join(os.path.dirname(__file__), "settings.tcl"), "unit_plan")})
    units = [unit for unit, _, _ in plan] + ["top level"]
    cells, pins, loads, resolve = read_netlist(args.netlist)
    tree, gates, gate_of = trace_clocks(cells, pins, loads, resolve)
    rows, physical = read_table(args.table, cells)

    def unit_name(name):
        return unit_of(name, plan) or "top level"

    # groups by unit
    power = {(unit, group): 0.0 for unit in units for group in GROUPS + ("leakage", "total")}
    count = {(unit, group): 0 for unit in units for group in GROUPS + ("total",)}
    for name, (cell, internal, switching, leakage) in rows.items():
        kind = kind_of(cell)
        if kind == "physical":
            continue
        unit = unit_name(name)
        group = GROUP_OF.get(kind) or ("clock tree buffers and inverters" if name in tree else "other logic")
        if kind == "macro":
            power[unit, group] += internal + switching + leakage
        else:
            power[unit, group] += internal + switching
            power[unit, "leakage"] += leakage
        power[unit, "total"] += internal + switching + leakage
        count[unit, group] += 1
        count[unit, "total"] += 1
    for group in GROUPS + ("leakage", "total"):
        power["all", group] = sum(power[unit, group] for unit in units)
    for group in GROUPS + ("total",):
        count["all", group] = sum(count[unit, group] for unit in units)
    parts = sum(power["all", group] for group in GROUPS + ("leakage",))
    if not math.isclose(parts, power["all", "total"], rel_tol=1e-9):
        fail(f"the groups sum to {1e3 * parts:.6f} mW and the instances to {1e3 * power['all', 'total']:.6f} mW")

    # flip-flops behind a gate, by unit
    bank = {gate: 0 for gate in gates}
    for name, gate in gate_of.items():
        if gate and kind_of(cells[name]) == "flop":
            bank[gate] += 1
    gating = {}
    flops = [name for name in gate_of if kind_of(cells[name]) == "flop"]
    for unit in units + ["all"]:
        mine = [name for name in flops if unit in ("all", unit_name(name))]
        gated = [name for name in mine if gate_of[name]]
        widths = sorted(bank[gate] for gate in gates if bank[gate] and unit in ("all", unit_name(gate)))
        dynamic = {name: rows[name][1] + rows[name][2] for name in mine}
        gating[unit] = {
            "flops": len(mine),
            "gated": len(gated),
            "gates": len(widths),
            "widths": (widths[0], statistics.median(widths), widths[-1]) if widths else None,
            "gated_w": sum(dynamic[name] for name in gated),
            "ungated_w": sum(dynamic.values()) - sum(dynamic[name] for name in gated),
        }
    macro_only = sum(1 for gate in gates if not bank[gate])

    print(f"power by group, {args.table}")
    print(f"{'group':34} {'instances':>9} {'mW':>8}")
    for group in GROUPS:
        print(f"{group:34} {count['all', group]:9,} {milliwatts(power['all', group]):>8}")
    print(f"{'leakage outside the macros':34} {'':9} {milliwatts(power['all', 'leakage']):>8}")
    print(f"{'total':34} {count['all', 'total']:9,} {milliwatts(power['all', 'total']):>8}")
    print("Every group but the macros counts internal and switching power. The leakage of the cells outside")
    print("the macros has its own line, and the macros' line includes their own leakage, so each watt counts once.")
    print(f"The {physical:,} tap and filler cells draw no power and are left out.")

    print()
    print("power by unit in mW (macros by the unit that owns them, clock buffers at the top level)")
    short = ("flops", "gates", "tree", "macros", "other", "leakage", "total")
    print(f"{'unit':10} {'instances':>9} " + " ".join(f"{title:>8}" for title in short))
    for unit in units + ["all"]:
        print(f"{unit:10} {count[unit, 'total']:9,} "
              + " ".join(f"{milliwatts(power[unit, group]):>8}" for group in GROUPS + ("leakage", "total")))

    print()
    print("clock-gated flip-flops by unit (gates by their own unit, widths in flip-flops per gate)")
    print(f"{'unit':10} {'flops':>7} {'gated':>7} {'share':>7} {'gates':>6} {'min':>5} {'median':>7} {'max':>5} "
          f"{'gated mW':>9} {'ungated mW':>11}")
    for unit in units + ["all"]:
        figures = gating[unit]
        share = f"{100.0 * figures['gated'] / figures['flops']:.1f}%" if figures["flops"] else "-"
        low, middle, high = [f"{value:g}" for value in figures["widths"] or ()] or ["-"] * 3
        print(f"{unit:10} {figures['flops']:7,} {figures['gated']:7,} {share:>7} {figures['gates']:6} "
              f"{low:>5} {middle:>7} {high:>5} {milliwatts(figures['gated_w']):>9} "
              f"{milliwatts(figures['ungated_w']):>11}")
    print(f"{len(gates)} clock gates, of which {macro_only} clock a macro and no flip-flop. "
          "Flip-flop power is internal and switching.")

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("table\tunit\tfigure\tvalue\n")
            for unit in units + ["all"]:
                for group in GROUPS + ("leakage", "total"):
                    out.write(f"power_mw\t{unit}\t{group}\t{1e3 * power[unit, group]:.6f}\n")
                for group in GROUPS + ("total",):
                    out.write(f"instances\t{unit}\t{group}\t{count[unit, group]}\n")
                figures = gating[unit]
                for figure in ("flops", "gated", "gates"):
                    out.write(f"gating\t{unit}\t{figure}\t{figures[figure]}\n")
                for figure, value in zip(("width_min", "width_median", "width_max"), figures["widths"] or ()):
                    out.write(f"gating\t{unit}\t{figure}\t{value}\n")
                for figure in ("gated_w", "ungated_w"):
                    out.write(f"gating\t{unit}\t{figure.replace('_w', '_mw')}\t{1e3 * figures[figure]:.6f}\n")


if __name__ == "__main__":
    main()
