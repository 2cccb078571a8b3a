import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

import klayout.db as db

from gds import flow_settings
from view_top import write_constraints, write_top

CORNERS = ("slow", "typical", "fast")

# constraint views of each level: the mode of each, and the design file and
# sign-off configuration whose clocks and port budgets it must carry
LEVEL_VIEWS = {
    "cpc": {
        "func": ("func", "design.json", "signoff/cpc.toml"),
        "1g25_func": ("func", "design_1g25.json", "signoff/cpc_1g25.toml"),
        "shift": ("shift", "design.json", "signoff/cpc.toml"),
    },
    "cpc_compact": {
        "func": ("func", "design.json", "signoff/cpc_compact.toml"),
        "shift": ("shift", "design.json", "signoff/cpc_compact.toml"),
    },
    "cpc_w256": {
        "func": ("func", "design_w256.json", "signoff/cpc_w256.toml"),
        "shift": ("shift", "design_w256.json", "signoff/cpc_w256.toml"),
    },
}
VIEWS = LEVEL_VIEWS["cpc"]
MODES = ("func", "shift")

# edges and layers of the specification
EDGES = (("ctu_in_", "west"), ("split_out_", "east"), ("s_axi_", "north"), ("scan_", "south"))
NORTH_PORTS = ("clk", "cfg_clk", "rst_n", "cfg_rst_n")
CLOCK_PORTS = ("clk", "cfg_clk")
SIGNAL_LAYERS = tuple(f"M{n}" for n in range(1, 8))
SUPPLY_LAYER = "M9"
CONFIG_PORTS = ("s_axi_", "cfg_rst_n")

# Agreement of the model with the netlist, in ps. OpenROAD reads one
# clock-to-output arc of the model for early and late paths alike, so hold at
# the outputs may read better through the model by the spread between the
# block's early and late output paths.
SETUP_OPTIMISM = 5.0
HOLD_OPTIMISM = 15.0
PESSIMISM = 30.0

GRID = 0.001

# Insertion delay at each clock's reference register, early and late, within
# this many ps of the figures that the integration notes publish from the
# release's record run (Clocks). The top balances its registers to them, so a
# view that moves them fails.
INSERTION_TOLERANCE = 5.0


def read_insertion(path):
    if not os.path.isfile(path):
        sys.exit(f"views check: FAIL, the published insertion delays {path} are missing")
    published = {}
    for row in read_table(path):
        try:
            published.setdefault(row["corner"], {})[row["clock"]] = (float(row["early"]), float(row["late"]))
        except (KeyError, ValueError):
            sys.exit(f"views check: FAIL, unreadable row in {path}: {row}")
    for corner in CORNERS:
        if sorted(published.get(corner, {})) != sorted(CLOCK_PORTS):
            sys.exit(f"views check: FAIL, {path} lacks {corner} figures for {CLOCK_PORTS}")
    return published


def port_edge(name):
    if name in NORTH_PORTS:
        return "north"
    for prefix, edge in EDGES:
        if name.startswith(prefix):
            return edge
    return None


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table if line.strip()]


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e9 else None


def run_session(openroad, script, environment, log):
    with open(log, "w") as output:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script],
                                env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def check_lef(work, faults):
    rows = read_table(f"{work}/lef.tsv")
    size = [row for row in rows if row["kind"] == "size"]
    width, height = float(size[0]["x_max"]), float(size[0]["y_max"])
    pins = {}
    for row in rows:
        if row["kind"] == "pin":
            pins.setdefault(row["name"], []).append(row)

    for name, shapes in pins.items():
        use = shapes[0]["use"]
        if use in ("POWER", "GROUND"):
            off = [shape["layer"] for shape in shapes if shape["layer"] != SUPPLY_LAYER]
            if off:
                faults.append(f"lef: supply pin {name} has shapes on {sorted(set(off))}, not {SUPPLY_LAYER} alone")
            continue
        edge = port_edge(name)
        if edge is None:
            faults.append(f"lef: pin {name} belongs to no edge of the specification")
            continue
        for shape in shapes:
            box = [float(shape[key]) for key in ("x_min", "y_min", "x_max", "y_max")]
            touches = {"west": box[0] <= GRID, "east": box[2] >= width - GRID,
                       "south": box[1] <= GRID, "north": box[3] >= height - GRID}
            if not touches[edge]:
                faults.append(f"lef: pin {name} at {box} is not on the {edge} edge")
            if shape["layer"] not in SIGNAL_LAYERS:
                faults.append(f"lef: pin {name} is on {shape['layer']}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            faults.append(f"lef: no supply pin {supply}")

    # M1 to M7 closed over the die, M9 free for the top's grid
    obstructions = {}
    for row in rows:
        if row["kind"] == "obstruction":
            box = [float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")]
            obstructions.setdefault(row["layer"], []).append(box)
    for layer in SIGNAL_LAYERS:
        if not any(box[0] <= GRID and box[1] <= GRID and box[2] >= width - GRID and box[3] >= height - GRID
                   for box in obstructions.get(layer, [])):
            faults.append(f"lef: {layer} is not obstructed over the whole block")
    if SUPPLY_LAYER in obstructions:
        faults.append(f"lef: {SUPPLY_LAYER} carries obstructions besides the supply pins")
    return width, height, pins, obstructions


def check_ports(work, faults):
    netlist = read_table(f"{work}/ports.tsv")
    bits = {row["port"] for row in netlist}
    buses = {name.split("[")[0] for name in bits if "[" in name}
    lef = {row["name"] for row in read_table(f"{work}/lef.tsv") if row["kind"] == "pin" and row["use"] in ("SIGNAL", "CLOCK")}
    if lef != bits:
        faults.append(f"lef: pins and netlist ports differ: {sorted(lef ^ bits)[:6]}")
    for corner in CORNERS:
        names = {row["pin"] for row in read_table(f"{work}/liberty_{corner}.tsv")}
        missing = [bit for bit in bits if bit not in names and bit.split("[")[0] not in names]
        extra = [name for name in names if name not in bits and name not in buses]
        if missing or extra:
            faults.append(f"liberty {corner}: pins and netlist ports differ: {sorted(missing + extra)[:6]}")
    return netlist


def check_timing(work, view, held, published, faults, summary):
    for corner in CORNERS:
        rows = read_table(f"{work}/ports_{corner}.tsv" if view == "func" else f"{work}/ports_{view}_{corner}.tsv")
        worst = {}
        for row in rows:
            name = row["port"]
            if name in CLOCK_PORTS or name in held:
                continue
            model_setup, netlist_setup = number(row["model_setup"]), number(row["netlist_setup"])
            model_hold, netlist_hold = number(row["model_hold"]), number(row["netlist_hold"])
            if model_setup is None and model_hold is None:
                if row["netlist_paths"] not in ("0", "-"):
                    faults.append(f"liberty {corner}: {name} has no arc in the model, but the netlist times paths there")
                continue
            pairs = (("setup", model_setup, netlist_setup, SETUP_OPTIMISM), ("hold", model_hold, netlist_hold, HOLD_OPTIMISM))
            for check, model, netlist, optimism in pairs:
                if model is None or netlist is None:
                    faults.append(f"liberty {corner}: {name} {check} is timed in only one of model ({row['model_' + check]}) "
                                  f"and netlist ({row['netlist_' + check]})")
                    continue
                if model < 0:
                    faults.append(f"liberty {view} {corner}: {name} misses its budget by {-model:.1f} ps in {check} through the model")
                difference = model - netlist
                if difference > optimism:
                    faults.append(f"liberty {view} {corner}: {name} {check} slack is {difference:.1f} ps better through the model "
                                  f"than through the netlist")
                if -difference > PESSIMISM:
                    faults.append(f"liberty {view} {corner}: {name} {check} slack is {-difference:.1f} ps worse through the model "
                                  f"than through the netlist")
                for copy, value in (("model", model), ("netlist", netlist)):
                    if (check, copy) not in worst or value < worst[check, copy][0]:
                        worst[check, copy] = (value, name)
                key = (check, "difference")
                if key not in worst or difference > worst[key][0]:
                    worst[key] = (difference, name)
        clocks = read_table(f"{work}/clocks_{corner}.tsv") if view == "func" else []
        if view == "func" and sorted(row["clock"] for row in clocks) != sorted(CLOCK_PORTS):
            faults.append(f"clock {corner}: no arrival read for {CLOCK_PORTS}")
        for row in clocks:
            figures = published[corner][row["clock"]]
            summary.append(f"clock {corner}: {row['clock']} reaches its reference register at {row['early']} to "
                           f"{row['late']} ps, published {figures[0]} to {figures[1]} ps")
            for side, value, reference in (("early", row["early"], figures[0]), ("late", row["late"], figures[1])):
                value = number(value)
                if value is None or abs(value - reference) > INSERTION_TOLERANCE:
                    faults.append(f"clock {corner}: {row['clock']} reaches its reference register at {row[side]} ps "
                                  f"{side}, more than {INSERTION_TOLERANCE:.0f} ps from the published {reference} ps")
        for check in ("setup", "hold"):
            if (check, "model") in worst:
                summary.append(f"liberty {view} {corner}: worst {check} port slack through the model {worst[check, 'model'][0]:.1f} ps "
                               f"({worst[check, 'model'][1]}), through the netlist {worst[check, 'netlist'][0]:.1f} ps "
                               f"({worst[check, 'netlist'][1]}), largest lead of the model "
                               f"{worst[check, 'difference'][0]:+.1f} ps ({worst[check, 'difference'][1]})")


def check_input_hold(work, netlist, held_by_mode, faults, summary):
    """Hold at every input without a driving cell, in each mode and at each corner."""
    inputs = [row["port"] for row in netlist if row["direction"] == "input" and row["port"] not in CLOCK_PORTS]
    for mode in VIEWS:
        held = held_by_mode.get(mode)
        if held is None:
            continue
        for corner in CORNERS:
            rows = {row["port"]: row for row in read_table(f"{work}/hold_{mode}_{corner}.tsv")}
            worst = None
            for port in inputs:
                if port in held:
                    continue
                row = rows.get(port)
                if row is None:
                    faults.append(f"hold {mode} {corner}: {port} was not read back")
                    continue
                slack = number(row["slack"])
                if slack is None:
                    if row["untimed_paths"] != "0":
                        faults.append(f"hold {mode} {corner}: {port} reaches registers on paths without a hold check")
                    continue
                if slack < 0:
                    faults.append(f"hold {mode} {corner}: {port} misses hold by {-slack:.1f} ps without a driving cell, "
                                  f"at {row['endpoint']}")
                if worst is None or slack < worst[0]:
                    worst = (slack, port, row["endpoint"])
            if worst is None:
                faults.append(f"hold {mode} {corner}: no input is timed")
                continue
            summary.append(f"hold {mode} {corner}: worst input slack without a driving cell {worst[0]:.1f} ps "
                           f"({worst[1]} to {worst[2]})")


def port_entries(project, config):
    """Port entries of a sign-off configuration and the files it includes, in the order that they bind."""
    with open(os.path.join(project, config), "rb") as source:
        settings = tomllib.load(source)
    entries = []
    includes = settings.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        with open(os.path.join(project, name), "rb") as source:
            entries += tomllib.load(source).get("timing", {}).get("port", [])
    return entries + settings.get("timing", {}).get("port", [])


DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\]\s+-(min|max)\s+(.*)$")


def check_sdc(views, project, netlist, faults, summary):
    """Port budgets of each constraint view, and the ports that each holds."""
    directions = {row["port"]: row["direction"] for row in netlist}
    held_by_mode = {}
    for view, (mode, design, config) in VIEWS.items():
        with open(os.path.join(project, design)) as source:
            periods = {clock["port"]: clock["period_ns"] for clock in json.load(source)["clocks"]}
        entries = port_entries(project, config)
        path = f"{views}/cpc_{view}.sdc"
        if not os.path.exists(path):
            faults.append(f"sdc {view}: {path} is missing")
            continue
        delays, held, clocks = {}, set(), {}
        held_by_mode[view] = held
        with open(path) as sdc:
            for number_, line in enumerate(sdc, 1):
                line = line.strip()
                if re.match(r"(source|read_\w+|package|load|exec|open)\b", line) or "/opt/" in line or "env(" in line:
                    faults.append(f"sdc {view}: line {number_} reaches outside the views: {line[:80]}")
                clock = re.match(r"create_(?:generated_)?clock -name (\S+)(?: -period (\S+))?", line)
                if clock:
                    clocks[clock.group(1)] = float(clock.group(2) or 0)
                case = re.match(r"set_case_analysis \S+ \[get_ports \{(.*)\}\]", line)
                if case:
                    held.update(case.group(1).split())
                match = DELAY.match(line)
                if match:
                    kind, value, clock_name, side, rest = match.groups()
                    reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", rest)
                    ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", rest)
                    if not ports:
                        faults.append(f"sdc {view}: line {number_} names no port")
                        continue
                    for port in ports.group(1).split():
                        delays.setdefault(port, []).append((kind, side, float(value), clock_name, bool(reference)))
        if mode == "func" and abs(clocks.get("clk", 0) - 1000 * periods["clk"]) > 0.01:
            faults.append(f"sdc {view}: clk has a period of {clocks.get('clk')}, not {1000 * periods['clk']} ps")
        checked = 0
        for port, direction in directions.items():
            if port in CLOCK_PORTS or port in held:
                continue
            kind = "input" if direction == "input" else "output"
            given = [delay for delay in delays.get(port, []) if delay[0] == kind]
            if not given:
                faults.append(f"sdc {view}: {port} has no {kind} delay")
                continue
            expected_clock = "cfg_clk" if port.startswith(CONFIG_PORTS) else "clk"
            for _, side, value, clock_name, referenced in given:
                if clock_name != expected_clock:
                    faults.append(f"sdc {view}: {port} counts from {clock_name}, not {expected_clock}")
                if not referenced:
                    faults.append(f"sdc {view}: {port} has a {side} {kind} delay without the register it counts from")
            for entry in entries:
                if mode not in entry.get("modes", MODES) or f"{kind}_ns" not in entry:
                    continue
                if not fnmatch.fnmatchcase(port, entry["name"]):
                    continue
                low, high = (1000 * limit for limit in entry[f"{kind}_ns"])
                for _, side, value, _, _ in given:
                    budget = high if side == "max" else low
                    if abs(value - budget) > 0.01:
                        faults.append(f"sdc {view}: {port} has a {side} {kind} delay of {value} ps, "
                                      f"its budget ({entry['name']}) is {budget} ps")
                checked += 1
                break
            else:
                faults.append(f"sdc {view}: {port} has no budget in the limits")
        summary.append(f"sdc {view}: {len(clocks)} clocks, {checked} port budgets as the limits give them, "
                       f"{len(held)} ports held by case analysis")
    return held_by_mode


def layer_map(settings):
    with open(settings["layer_map_tech"]) as tech:
        text = tech.read()
    pairs = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def check_gds(views, width, height, pins, obstructions, faults, summary):
    settings = flow_settings()
    layers = layer_map(settings)
    layout = db.Layout()
    layout.read(f"{views}/cpc.gds")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "cpc":
        faults.append(f"gds: top cells {[cell.name for cell in tops]}, not cpc alone")
        return
    top = tops[0]
    dbu = layout.dbu

    def region(name, cell=top, recursive=False):
        index = layout.find_layer(*layers[name])
        if index is None:
            return db.Region()
        shapes = cell.begin_shapes_rec(index) if recursive else cell.shapes(index)
        return db.Region(shapes)

    def box(values):
        return db.Box(*(round(value / dbu) for value in values))

    die = region("DIEAREA").bbox()
    if die != box((0, 0, width, height)):
        faults.append(f"gds: die {die} differs from the abstract's {width} x {height} um")
    if not top.bbox().inside(die):
        faults.append("gds: shapes lie outside the die")

    # cells merged from the library
    # The kit has no layout for the SRAM macros, so their cells stay empty and
    # the top's merge supplies them.
    macros = {os.path.basename(path).removesuffix(".lef") for path in settings["macro_lefs"].split()}
    empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.bbox().empty()
             and cell.name not in macros]
    placeholders = sorted(cell.name for cell in layout.each_cell() if cell.name in macros)
    if empty:
        faults.append(f"gds: {len(empty)} cells have no layout, such as {empty[:3]}")

    # every pin of the abstract drawn and labelled
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for text in top.shapes(index).each():
            if text.is_text():
                labels.setdefault(text.text_string, []).append(((info.layer, info.datatype), text.text_pos))
    regions = {}
    unmatched = []
    for name, shapes in pins.items():
        for shape in shapes:
            layer = shape["layer"]
            if layer not in regions:
                regions[layer] = region(f"{layer}.PIN")
            pin_box = box([float(shape[key]) for key in ("x_min", "y_min", "x_max", "y_max")])
            if (db.Region(pin_box) - regions[layer]).area() > 0:
                unmatched.append(f"{name} (shape)")
        label_layer = layers[f"{shapes[0]['layer']}.LABEL"]
        if not any(layer == label_layer and any(box([float(s[k]) for k in ("x_min", "y_min", "x_max", "y_max")])
                                                .enlarged(1, 1).contains(position) for s in shapes)
                   for layer, position in labels.get(name, [])):
            unmatched.append(f"{name} (label)")
    if unmatched:
        faults.append(f"gds: {len(unmatched)} pins of the abstract are not drawn as pins, such as {unmatched[:4]}")

    # every M8 shape of the block inside an obstruction of the abstract
    m8 = region("M8")
    covered = db.Region()
    for values in obstructions.get("M8", []):
        covered.insert(box(values))
    if not (m8 - covered).is_empty():
        faults.append("gds: M8 metal of the block lies outside the abstract's M8 obstructions")
    summary.append(f"gds: top cell cpc, die {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um, "
                   f"{layout.cells() - 1} cells below it ({', '.join(placeholders)} empty), {len(pins)} pins drawn and labelled, "
                   f"{m8.count()} M8 shapes inside the abstract's obstructions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--insertion", required=True, help="published insertion delays: corner, clock, early, late in ps")
    parser.add_argument("--level", default="cpc", choices=sorted(LEVEL_VIEWS), help="the level whose views these are")
    args = parser.parse_args()
    global VIEWS
    VIEWS = LEVEL_VIEWS[args.level]
    project = os.getcwd()
    flow = os.path.dirname(os.path.abspath(__file__))
    views = os.path.abspath(args.views)
    work = os.path.abspath(args.work)

    required = ["cpc.gds", "cpc.lef", "cpc.v", "cpc.spef", "scan_chains.tsv", "slices.tsv"]
    required += [f"cpc_{corner}.lib" for corner in CORNERS] + [f"cpc_{view}.sdc" for view in VIEWS]
    missing = [name for name in required if not os.path.exists(f"{views}/{name}")]
    if missing:
        sys.exit(f"views check: FAIL, missing {missing}")

    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    write_top(f"{views}/cpc.v", work)
    published = read_insertion(args.insertion)
    for view in VIEWS:
        write_constraints(f"{views}/cpc_{view}.sdc", f"{work}/top_{view}.sdc")

    # one session a corner and grade with the model and the netlist, one a view
    # for the constraints, and one a view and corner for hold at the inputs
    timed = [view for view, (mode, _, _) in VIEWS.items() if mode == "func"]
    sessions = [(f"{flow}/views_check.tcl", {"VIEW_CORNER": corner, "VIEW_SDC": view},
                 f"{work}/timing_{corner}.log" if view == "func" else f"{work}/timing_{view}_{corner}.log")
                for view in timed for corner in CORNERS]
    sessions += [(f"{flow}/views_sdc_check.tcl", {"VIEW_MODE": view}, f"{work}/sdc_{view}.log") for view in VIEWS]
    sessions += [(f"{flow}/views_hold_check.tcl", {"VIEW_MODE": mode, "VIEW_CORNER": corner},
                  f"{work}/hold_{mode}_{corner}.log") for mode in VIEWS for corner in CORNERS]
    faults, summary = [], []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        runs = {pool.submit(run_session, args.openroad, script, {"VIEW_DIR": views, "CHECK_DIR": work, **environment}, log): log
                for script, environment, log in sessions}
        for run in concurrent.futures.as_completed(runs):
            if run.result():
                faults.append(f"session failed (exit {run.result()}), see {runs[run]}")
    for mode in VIEWS:
        with open(f"{work}/sdc_{mode}.log") as log:
            summary += [line.strip() for line in log if line.startswith("view sdc")]

    outputs = ["lef.tsv", "ports.tsv"] + [f"{kind}_{corner}.tsv" for kind in ("ports", "liberty", "clocks") for corner in CORNERS]
    outputs += [f"ports_{view}_{corner}.tsv" for view in timed if view != "func" for corner in CORNERS]
    outputs += [f"hold_{mode}_{corner}.tsv" for mode in VIEWS for corner in CORNERS]
    absent = [name for name in outputs if not os.path.exists(f"{work}/{name}")]
    if absent:
        faults.append(f"no read-back for {absent}")
    else:
        width, height, pins, obstructions = check_lef(work, faults)
        netlist = check_ports(work, faults)
        held = check_sdc(views, project, netlist, faults, summary)
        for view in timed:
            check_timing(work, view, held.get(view, set()), published, faults, summary)
        check_input_hold(work, netlist, held, faults, summary)
        check_gds(views, width, height, pins, obstructions, faults, summary)
        summary.insert(0, f"lef: cpc {width} x {height} um, {len(pins)} pins, obstructions on "
                          f"{', '.join(sorted(obstructions, key=lambda name: (len(name), name)))}")

    with open(f"{work}/report.txt", "w") as report:
        for line in summary + faults:
            report.write(line + "\n")
    for line in summary:
        print(line)
    for line in faults[:40]:
        print("FAIL " + line)
    if faults:
        sys.exit(f"views check: FAIL, {len(faults)} faults, see {work}/report.txt")
    print("views check: PASS")


if __name__ == "__main__":
    main()
