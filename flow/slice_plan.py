import argparse
import fnmatch
import math
import re
import sys

from layout_db import center, flow_settings, read_layout

LANES = 16
GROUPS = ("operand_q", "product_q", "accumulator_q")
# names as the database keeps them, with escaped brackets
REGISTER = re.compile(r"g_column\\?\[(\d+)\\?\]\.u_column\.(" + "|".join(GROUPS)
                      + r")\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]")


def column_lanes(columns):
    widths = [math.ceil((LANES - c) / columns) for c in range(columns)]
    starts = [sum(widths[:c]) for c in range(columns)]
    return starts, widths


def derived_offset(block, settings, pins):
    """The keep-out and the rows that the registers between the read-data pins
    and the slices need: their flip-flops and the cells that drive their data
    inputs, at the placement density over the pins' span, rounded up to the
    site grid."""
    dbu = block.getDbUnitsPerMicron()
    patterns = settings["slice_offset_registers"].split()
    flops = [inst for inst in block.getInsts()
             if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in patterns)]
    if not flops:
        sys.exit(f"slice plan: no registers match {patterns}")
    cells = {inst.getName(): inst for inst in flops}
    for inst in flops:
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL" or not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            if iterm.getMTerm().getName() not in ("D", "SI"):
                continue
            for driver in iterm.getNet().getITerms():
                if driver.isOutputSignal() and not driver.getInst().getMaster().isBlock():
                    master = driver.getInst().getMaster()
                    if not master.isSequential():
                        cells[driver.getInst().getName()] = driver.getInst()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells.values()) / dbu / dbu
    span = (max(y for _, y in pins) - min(y for _, y in pins)) / dbu
    halo = float(settings["macro_halo"])
    site = float(settings["site_width"])
    rows_um = area / float(settings["place_density"]) / span
    offset_um = math.ceil((halo + rows_um) / site) * site
    print(f"slice plan: {len(flops)} registers and {len(cells) - len(flops)} data-input cells, {area:.1f} um2, "
          f"need {rows_um:.2f} um of rows over {span:.2f} um at density {settings['place_density']}, "
          f"slice offset {offset_um:.3f} um")
    return round(offset_um * dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = flow_settings()
    block = read_layout(args.def_path, settings)
    dbu = block.getDbUnitsPerMicron()
    site = round(float(settings["site_width"]) * dbu)
    gap = round(float(settings["slice_group_gap"]) * dbu)

    # slotted registers from the netlist's names
    registers = {}
    for inst in block.getInsts():
        match = REGISTER.search(inst.getName())
        if match:
            column, group, word, bit = match.groups()
            registers.setdefault((int(column), group), {})[(int(word), int(bit))] = inst
    columns = sorted({column for column, _ in registers})
    if not columns or columns != list(range(len(columns))):
        sys.exit(f"slice plan: column registers not found or not numbered from 0: {columns}")
    starts, widths = column_lanes(len(columns))

    # read-data pins of W0, or of the level's one weight memory
    macro_name = settings.get("slice_macro", "u_weight_ram0")
    lane_pins = int(settings.get("slice_lane_pins", "8"))
    stride = int(settings.get("slice_pin_stride", "1"))
    weight_ram = [inst for inst in block.getInsts()
                  if inst.getMaster().isBlock() and re.match(re.escape(macro_name) + r"[./]", inst.getName())]
    if len(weight_ram) != 1:
        sys.exit(f"slice plan: {macro_name} not found")
    weight_ram = weight_ram[0]
    pins = [center(weight_ram.findITerm(f"rd_out[{b}]").getBBox()) for b in range(lane_pins * LANES)]
    macro_x, _ = center(weight_ram.getBBox())
    direction = 1 if pins[0][0] > macro_x else -1
    edge = weight_ram.getBBox().xMax() if direction > 0 else weight_ram.getBBox().xMin()
    offset = round(float(settings["slice_offset"]) * dbu)
    if settings.get("slice_offset_registers"):
        offset = derived_offset(block, settings, pins)

    # Each slot is as wide as the largest scan flip-flop, so that timing repair
    # can size a slotted register up without moving it.
    pitch = max(master.getWidth() for lib in block.getDataBase().getLibs() for master in lib.getMasters()
                if re.match(r"SDFHx\d_", master.getName()))
    pitch = math.ceil(pitch / site) * site

    # slot columns of each group, the same in every column's band
    bytes_of = {}
    for (column, group), bits in registers.items():
        bytes_of[(column, group)] = sorted({(word, bit // 8) for word, bit in bits})
    group_columns = {group: max(math.ceil(len(bytes_of.get((column, group), [])) / widths[column])
                                for column in columns) for group in GROUPS}
    distance = {}
    position = offset
    for group in GROUPS:
        distance[group] = position
        position += group_columns[group] * pitch + gap

    rows = list(block.getRows())

    def row_at(x, y):
        for row in rows:
            box = row.getBBox()
            if box.yMin() <= y < box.yMax() and box.xMin() <= x < box.xMax():
                return row
        sys.exit(f"slice plan: no row at ({x / dbu:.3f}, {y / dbu:.3f}) um")

    # slots by row
    wanted = {}
    for (column, group), bits in sorted(registers.items()):
        for index, (word, byte) in enumerate(bytes_of[(column, group)]):
            lane = starts[column] + index % widths[column]
            step = distance[group] + (index // widths[column]) * pitch
            for b in range(8):
                inst = bits.get((word, 8 * byte + b))
                if inst is None:
                    continue
                pin = lane_pins * lane + stride * b
                x = edge + direction * step
                row = row_at(x + direction * pitch // 2, round(pins[pin][1]))
                wanted.setdefault((row.getBBox().xMin(), row.getBBox().yMin()), (row, []))[1].append(
                    (step, inst, column, group, lane, b, pin))

    # Taps and end caps are already placed, so a slot that meets one moves on
    # past it, and the slots behind it in that row follow.
    fixed = [inst for inst in block.getInsts()
             if inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "PLACED")
             and not inst.getMaster().isBlock()]
    slots = []
    for row, entries in wanted.values():
        box = row.getBBox()
        blocked = sorted((inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in fixed
                         if inst.getBBox().yMin() == box.yMin())
        cursor = None
        for step, inst, column, group, lane, b, pin in sorted(entries, key=lambda entry: entry[0]):
            if cursor is not None:
                step = max(step, cursor)
            while True:
                low = edge + direction * step if direction > 0 else edge - step - pitch
                low = box.xMin() + math.ceil((low - box.xMin()) / site) * site
                hits = [end for start, end in blocked if start < low + pitch and low < end]
                if not hits:
                    break
                step += site
            if low < box.xMin() or low + pitch > box.xMax():
                sys.exit(f"slice plan: {inst.getName()} falls outside its row")
            cursor = step + pitch
            slots.append((inst.getName(), low, box.yMin(), row.getOrient(), column, group, lane, b, pin))

    with open(args.out, "w") as out:
        out.write("instance\tx_um\ty_um\torient\tcolumn\tgroup\tlane\tbit\tpin\n")
        for name, x, y, orient, column, group, lane, b, pin in sorted(slots, key=lambda slot: slot[0]):
            out.write(f"{name}\t{x / dbu:.3f}\t{y / dbu:.3f}\t{orient}\t{column}\t{group}\t{lane}\t{b}\t{pin}\n")
    total = sum(len(bits) for bits in registers.values())
    print(f"slice plan: {len(slots)} of {total} registers in {len(columns)} columns, "
          f"lanes {list(zip(starts, widths))}, pitch {pitch / dbu:.3f} um, "
          f"groups at {[round(distance[group] / dbu, 3) for group in GROUPS]} um from the pin edge")
    if len(slots) != total:
        sys.exit("slice plan: not every register has a slot")


if __name__ == "__main__":
    main()
