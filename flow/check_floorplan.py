import argparse
import csv
import fnmatch
import re
import sys

from layout_db import center, flow_settings, read_layout

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def tcl_list(text):
    return re.findall(r"\{([^}]*)\}|(\S+)", text)


def words(text):
    return [braced or bare for braced, bare in tcl_list(text)]


def pairs(text):
    items = words(text)
    return dict(zip(items[0::2], items[1::2]))


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else None


def check_outline(block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    margin = round(float(settings["core_margin"]) * dbu)
    width, height = round(float(settings["die_width"]) * dbu), round(float(settings["die_height"]) * dbu)
    print(f"outline: die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, core {core.dx() / dbu:.3f} x "
          f"{core.dy() / dbu:.3f} um")
    check(die.xMin() == 0 and die.yMin() == 0 and die.dx() == width and die.dy() == height,
          f"outline: die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um at ({die.xMin() / dbu:.3f}, "
          f"{die.yMin() / dbu:.3f}), fixed at {width / dbu:.3f} x {height / dbu:.3f} um")
    check((core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax())
          == (margin, margin, margin, margin),
          f"outline: the core does not lie {settings['core_margin']} um inside the die on every side")


def find_macros(block, settings):
    plan = words(settings["macro_plan"])
    found = {}
    for name, band, offset, orient in zip(plan[0::4], plan[1::4], plan[2::4], plan[3::4]):
        matches = [inst for inst in block.getInsts()
                   if inst.getMaster().isBlock() and re.match(re.escape(name) + r"[./]", inst.getName())]
        if check(len(matches) == 1, f"macros: {name} matches {len(matches)} macros"):
            found[name] = (matches[0], band, float(offset), orient)
    check(len(found) == sum(1 for inst in block.getInsts() if inst.getMaster().isBlock()),
          "macros: the design holds macros that the plan does not place")
    return found


def check_macros(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    site = float(settings["site_width"])
    macros = find_macros(block, settings)

    for name, (inst, band, offset, orient) in macros.items():
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"), f"macros: {name} is not fixed")
        check(inst.getOrient() == orient, f"macros: {name} is {inst.getOrient()}, planned {orient}")
        # the pin edge, from the pins themselves
        pin_x, _ = center(inst.findITerm("rd_out[0]").getBBox())
        macro_x, _ = center(inst.getBBox())
        facing = "east" if pin_x > macro_x else "west"
        planned = "east" if orient == "MY" else "west"
        check(facing == planned, f"macros: {name} has its pins {facing}, planned {planned}")
        check(inst.getBBox().xMin() >= core.xMin() and inst.getBBox().xMax() <= core.xMax()
              and inst.getBBox().yMin() >= core.yMin() and inst.getBBox().yMax() <= core.yMax(),
              f"macros: {name} is not inside the core")

    single = settings.get("single_weight_macro")
    if not check(len(macros) == len(words(settings["macro_plan"])) // 4 == (6 if single else 7),
                 f"macros: {len(macros)} placed, the level plans {6 if single else 7}"):
        return

    def box(name):
        return macros[name][0].getBBox()

    # bands west to east
    ctu, side_x, side_y = box("u_ctu_ram"), box("u_act_ram1"), box("u_act_ram3")
    site_um = site
    if single:
        # the array channel runs to the head unit's strip
        west = box(single)
        strip = [b for region in block.getRegions() if region.getName() == "head" for b in region.getBoundaries()]
        if not check(len(strip) == 1, f"bands: the head unit's region has {len(strip)} boxes, planned one strip"):
            return
        east_edge = strip[0].xMin()
    else:
        west, east = box("u_weight_ram0"), box("u_weight_ram1")
        east_edge = east.xMax()
    widths = {
        "ingest strip": (ctu.xMin() - core.xMin()) / dbu,
        "window channel": (side_y.xMin() - side_x.xMax()) / dbu,
        "array channel": ((east_edge if single else east.xMin()) - west.xMax()) / dbu,
        "head strip": (core.xMax() - east_edge) / dbu,
    }
    print("bands: " + ", ".join(f"{band} {width:.2f} um" for band, width in widths.items()))
    for band, planned in (("ingest strip", "ingest_strip"), ("head strip", "head_strip")):
        if single and band == "head strip":
            continue
        check(abs(widths[band] - float(settings[planned])) < site_um,
              f"bands: {band} {widths[band]:.2f} um, planned {settings[planned]}")
    check(widths["window channel"] >= float(settings["window_channel_min"]),
          f"bands: window channel {widths['window channel']:.2f} um")
    check(widths["array channel"] >= float(settings["array_channel_min"]),
          f"bands: array channel {widths['array channel']:.2f} um")
    gap = round(float(settings["macro_gap"]) * dbu)
    check(all(gap <= space < gap + site * dbu for space in (side_x.xMin() - ctu.xMax(), west.xMin() - side_y.xMax())),
          f"bands: back-to-back macros are not {settings['macro_gap']} um to one site apart")
    if not single:
        check(west.yMin() == east.yMin(), "bands: W0 and W1 are not level")
    check(box("u_act_ram0").yMin() - side_x.yMax() == gap and box("u_act_ram2").yMin() - side_y.yMax() == gap,
          f"bands: A0 is not {settings['macro_gap']} um over A1, or A2 not over A3")

    # stacks
    boxes = sorted((macro.getBBox() for macro, _, _, _ in macros.values()), key=lambda b: (b.xMin(), b.yMin()))
    stacks = []
    for macro_box in boxes:
        for stack in stacks:
            if macro_box.xMin() < stack[1] and stack[0] < macro_box.xMax() and macro_box.yMin() <= stack[3] + gap + dbu:
                stack[1] = max(stack[1], macro_box.xMax())
                stack[3] = max(stack[3], macro_box.yMax())
                break
        else:
            stacks.append([macro_box.xMin(), macro_box.xMax(), macro_box.yMin(), macro_box.yMax()])
    tallest = max(stack[3] - stack[2] for stack in stacks) / dbu
    check(tallest <= float(settings["stack_height_max"]) + 0.001, f"stacks: one is {tallest:.2f} um tall")
    check(tallest < core.dy() / dbu, "stacks: taller than the core")


def check_region(block, settings):
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(settings["macro_halo"]) * dbu)
    core = block.getCoreArea()
    regions = {region.getName(): region for region in block.getRegions()}
    if not check("head" in regions, "region: the floorplan has no head unit region"):
        return
    found = {(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in regions["head"].getBoundaries()}
    if settings.get("single_weight_macro"):
        # a strip of the core's whole height at the east edge
        check(len(found) == 1 and all(b[1] == core.yMin() and b[2] == core.xMax() and b[3] == core.yMax()
                                      for b in found),
              "region: the head unit region is not a strip of the core's whole height at its east edge")
    else:
        check_head_arms(block, settings, regions, found, halo, core)
    check_sequencer(block, settings, regions, found, halo, core)


def check_head_arms(block, settings, regions, found, halo, core):
    dbu = block.getDbUnitsPerMicron()
    macro = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getName().startswith(settings["head_region_macro"] + ".")]
    if not check(len(macro) == 1, f"region: {settings['head_region_macro']} not found"):
        return
    box = macro[0].getBBox()
    planned = {
        (box.xMax() + halo, core.yMin(), core.xMax(), core.yMax()),
        (box.xMin() - halo - round(float(settings["head_north_arm"]) * dbu), box.yMax() + halo,
         box.xMax() + halo, core.yMax()),
        (box.xMin() - halo, core.yMin(), box.xMax() + halo, box.yMin() - halo),
    }
    check(found == planned, "region: the head unit region is not its strip and the rows north and south of W1")


def check_sequencer(block, settings, regions, found, halo, core):
    # sequencer: the rows north of W0
    macro = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getName().startswith(settings["sequencer_region_macro"] + ".")]
    if not check(len(macro) == 1, f"region: {settings['sequencer_region_macro']} not found"):
        return
    box = macro[0].getBBox()
    sequencer = {(b.xMin(), b.yMin(), b.xMax(), b.yMax())
                 for b in regions["sequencer"].getBoundaries()} if "sequencer" in regions else set()
    check(sequencer == {(box.xMin() - halo, box.yMax() + halo, box.xMax() + halo, core.yMax())},
          "region: the sequencer region is not the rows north of W0")
    # The group holds the head unit through global placement only, and the
    # unit check judges where its cells went.
    check(not block.getGroups(), "region: a placement group is left after detailed placement")
    print(f"region: head, {len(found)} boxes, and sequencer")


def check_keepouts(block, settings):
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(settings["macro_halo"]) * dbu)
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for macro in macros:
        box = macro.getBBox()
        keepout = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        check(any(b.xMin() <= keepout[0] and b.yMin() <= keepout[1] and b.xMax() >= keepout[2]
                  and b.yMax() >= keepout[3] for b in blockages),
              f"keep-outs: no blockage covers {macro.getName()} and its halo")
        intruders = [inst.getName() for inst in block.getInsts()
                     if not inst.getMaster().isBlock() and inst.isPlaced()
                     and inst.getBBox().xMin() < keepout[2] and keepout[0] < inst.getBBox().xMax()
                     and inst.getBBox().yMin() < keepout[3] and keepout[1] < inst.getBBox().yMax()]
        check(not intruders, f"keep-outs: {len(intruders)} cells inside the keep-out of {macro.getName()}, "
                             f"such as {intruders[:3]}")

    # rows
    print(f"rows: {len(block.getRows())} segments, the narrowest "
          f"{min(row.getBBox().dx() for row in block.getRows()) / dbu:.2f} um; keep-outs of "
          f"{float(settings['macro_halo'])} um around {len(macros)} macros")
    shortest = float(settings["row_min_width"])
    short = [row.getName() for row in block.getRows() if row.getBBox().dx() / dbu < shortest - 1e-6]
    check(not short, f"rows: {len(short)} row segments under {shortest} um, such as {short[:3]}")
    inside = []
    for row in block.getRows():
        row_box = row.getBBox()
        for macro in macros:
            box = macro.getBBox()
            if (row_box.xMin() < box.xMax() + halo and box.xMin() - halo < row_box.xMax()
                    and row_box.yMin() < box.yMax() + halo and box.yMin() - halo < row_box.yMax()):
                inside.append(row.getName())
    check(not inside, f"rows: {len(inside)} row segments run into keep-outs, such as {inside[:3]}")


def check_pins(block, settings):
    die = block.getDieArea()
    sides = pairs(settings["pin_sides"])
    signal_top = layer_number(settings["signal_layers"].split("-")[1])
    supply_layer = settings["supply_pin_layer"]
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check(layers == {supply_layer}, f"pins: supply pin {name} on {sorted(layers)}, not {supply_layer}")
            continue
        expected = [side for side, patterns in sides.items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in words(patterns))]
        counts[expected[0] if len(expected) == 1 else "unplanned"] = \
            counts.get(expected[0] if len(expected) == 1 else "unplanned", 0) + 1
        if not check(len(expected) == 1, f"pins: {name} has {len(expected)} planned sides"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not check(boxes and all(pin.getPlacementStatus() != "NONE" for pin in bterm.getBPins()),
                     f"pins: {name} is not placed"):
            continue
        for box in boxes:
            actual = {"left": box.xMin() == die.xMin(), "right": box.xMax() == die.xMax(),
                      "top": box.yMax() == die.yMax(), "bottom": box.yMin() == die.yMin()}
            check(actual[expected[0]], f"pins: {name} is not on the {expected[0]} edge")
            number = layer_number(box.getTechLayer().getName())
            check(number is not None and 1 <= number <= signal_top,
                  f"pins: {name} on {box.getTechLayer().getName()}, outside M1 to M{signal_top}")
    print("pins: " + ", ".join(f"{count} {side}" for side, count in counts.items()))


def check_layers(def_path, settings):
    signal = settings["signal_layers"].split("-")
    clock = settings["clock_layers"].split("-")
    check(layer_number(signal[1]) <= 7 and layer_number(clock[1]) <= 7,
          f"layers: signals up to {signal[1]} and clocks up to {clock[1]}, beyond M7")

    # signal wiring, where the DEF has any
    with open(def_path) as def_file:
        text = def_file.read()
    nets = text[text.find("\nNETS "):text.find("\nEND NETS")]
    high = sorted({layer for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", nets)
                   if layer_number(layer) > 7})
    check(not high, f"layers: signal wires on {high}")


def repeater(master_name):
    """None for a cell that is no buffer or inverter, else whether it inverts."""
    if re.match(r"(BUF|HB\dx)", master_name):
        return False
    if re.match(r"(INV|CKINV)", master_name):
        return True
    return None


def clock_root(iterm, roots):
    net = iterm.getNet()
    if net is None:
        return None
    name = net.getName()
    if name not in roots:
        if net.getBTerms():
            roots[name] = net.getBTerms()[0].getName()
        else:
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            roots[name] = None
            if len(drivers) == 1:
                gate = drivers[0].getInst()
                inputs = [term for term in gate.getITerms()
                          if term.isInputSignal() and term.getMTerm().getName() in ("CLK", "A")]
                if len(inputs) == 1:
                    roots[name] = clock_root(inputs[0], roots)
    return roots[name]


def followers(net, inverted):
    """Scan inputs and ports that a net reaches through buffers and inverters, with their polarity."""
    reached = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        inverts = repeater(inst.getMaster().getName())
        if term.getMTerm().getName() == "SI":
            reached.append((inst, inverted))
        elif inverts is not None:
            output = [out for out in inst.getITerms() if out.isOutputSignal()]
            if output and output[0].getNet() is not None:
                reached.extend(followers(output[0].getNet(), inverted ^ inverts))
    for bterm in net.getBTerms():
        if re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
            reached.append((bterm, inverted))
    return reached


def scan_enabled(block):
    """Instances whose SE pin scan_en reaches through buffers and pairs of inverters."""
    enable = block.findNet("scan_en")
    enabled = set()
    pending = [(enable, False)] if enable else []
    while pending:
        net, inverted = pending.pop()
        for term in net.getITerms():
            inst = term.getInst()
            inverts = repeater(inst.getMaster().getName())
            if term.getMTerm().getName() == "SE" and not inverted:
                enabled.add(inst.getName())
            elif term.isInputSignal() and inverts is not None:
                pending.extend((out.getNet(), inverted ^ inverts)
                               for out in inst.getITerms() if out.isOutputSignal() and out.getNet())
    return enabled


def check_chains(block, chain_map, enabled):
    flops = [inst for inst in block.getInsts() if re.match(r"(SDF|DFF)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    check(not plain, f"chains: {len(plain)} flip-flops are not scan flip-flops, such as {plain[:3]}")
    roots = {}

    # scan enable reaches every flip-flop
    missing = [inst.getName() for inst in flops if inst.getName() not in enabled]
    check(not missing, f"chains: {len(missing)} flip-flops not enabled by scan_en, such as {missing[:3]}")

    # walk each chain from its input port
    inputs = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())),
                    key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    check(inputs, "chains: no scan_in ports")
    walked = {}
    on_chain = set()
    for bterm in inputs:
        index = int(re.search(r"\d+", bterm.getName()).group())
        steps = []
        net = bterm.getNet()
        inverted = False
        ended = None
        while net is not None:
            reached = followers(net, inverted)
            scan_inputs = [(inst, polarity) for inst, polarity in reached if not hasattr(inst, "getIoType")]
            ports = [(port, polarity) for port, polarity in reached if hasattr(port, "getIoType")]
            if len(scan_inputs) > 1 or (scan_inputs and ports):
                failures.append(f"chains: chain {index} forks after {len(steps)} flip-flops")
                break
            if ports:
                ended = ports[0][0].getName()
                break
            if not scan_inputs:
                break
            inst, polarity = scan_inputs[0]
            if inst.getName() in on_chain:
                failures.append(f"chains: {inst.getName()} is on two chains or loops")
                break
            on_chain.add(inst.getName())
            steps.append((inst, polarity))
            net = inst.findITerm("QN").getNet()
            inverted = not polarity
        check(ended == f"scan_out[{index}]", f"chains: chain {index} ends at {ended}, not scan_out[{index}]")
        check(steps, f"chains: chain {index} is empty")
        domains = {clock_root(inst.findITerm("CLK"), roots) for inst, _ in steps}
        check(len(domains) == 1 and None not in domains, f"chains: chain {index} mixes clocks {sorted(map(str, domains))}")
        walked[index] = (domains.pop() if len(domains) == 1 else None, steps)

    off_chain = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    check(not off_chain, f"chains: {len(off_chain)} flip-flops on no chain, such as {off_chain[:3]}")

    # the map must describe the chains as they are
    with open(chain_map) as map_file:
        rows = list(csv.DictReader(map_file, delimiter="\t"))
    mapped = {}
    for row in rows:
        mapped.setdefault(int(row["chain"]), []).append(row)
    for index, (domain, steps) in walked.items():
        entries = sorted(mapped.get(index, []), key=lambda row: int(row["position"]))
        same = [(row["instance"], row["inverted"] == "1", row["domain"]) for row in entries] == \
               [(inst.getName(), polarity, domain) for inst, polarity in steps]
        check(same, f"chains: the map does not match chain {index}")
    lengths = [len(steps) for _, steps in walked.values()]
    by_domain = {}
    for domain, steps in walked.values():
        by_domain.setdefault(domain, []).append(len(steps))
    print(f"chains: {len(walked)} chains, {sum(lengths)} of {len(flops)} flip-flops, "
          + ", ".join(f"{domain} {len(counts)} chains of {min(counts)} to {max(counts)}"
                      for domain, counts in sorted(by_domain.items(), key=lambda item: str(item[0]))))


def check_gates(block, enabled):
    # Every gate must be open in shift, or the registers behind it drop chain data.
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    for inst in gates:
        pin = inst.findITerm("SE")
        net = pin.getNet() if pin is not None else None
        if net is None:
            failures.append(f"gates: {inst.getName()} has its test enable unconnected")
        elif inst.getName() not in enabled:
            failures.append(f"gates: {inst.getName()} has its test enable on {net.getName()}, not on scan_en")
    print(f"gates: {len(gates)} clock gates, {sum(inst.getName() in enabled for inst in gates)} "
          f"with their test enable on scan_en")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of a placed stage")
    parser.add_argument("--chains", required=True, help="chain map of the stitching stage")
    args = parser.parse_args()

    settings = flow_settings()
    floorplan = read_layout(args.floorplan, settings)
    check_outline(floorplan, settings)

    placed = read_layout(args.placed, settings)
    check_macros(placed, settings)
    check_region(placed, settings)
    check_keepouts(placed, settings)
    check_pins(placed, settings)
    check_layers(args.placed, settings)
    enabled = scan_enabled(placed)
    check_chains(placed, args.chains, enabled)
    check_gates(placed, enabled)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"floorplan check: {len(failures)} failures")
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
