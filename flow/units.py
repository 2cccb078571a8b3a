import fnmatch
import re

# Synthesis names every cell by its unit's instance path, so a cell's unit is
# read from the first part of its name. Clock, repair and port buffers that
# layout adds belong to no unit.


def tcl_words(text):
    return [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", text)]


def unit_plan(settings):
    """[(unit, [patterns], [bands])] in the order of the settings."""
    items = tcl_words(settings["unit_plan"])
    return [(unit, tcl_words(patterns), tcl_words(names))
            for unit, patterns, names in zip(items[0::3], items[1::3], items[2::3])]


def unit_of(name, plan):
    for unit, patterns, _ in plan:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return unit
    return None


def macro_boxes(block, settings):
    """Placed macro boxes by plan name, in microns."""
    dbu = block.getDbUnitsPerMicron()
    plan = tcl_words(settings["macro_plan"])
    boxes = {}
    for name in plan[0::4]:
        for inst in block.getInsts():
            if inst.getMaster().isBlock() and re.match(re.escape(name) + r"[./]", inst.getName()):
                box = inst.getBBox()
                boxes[name] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    if len(boxes) != len(plan) // 4:
        raise SystemExit(f"units: found {len(boxes)} of the {len(plan) // 4} planned macros")
    return boxes


def bands(block, settings):
    """Each band as a list of boxes in microns. The channels between the macro
    columns run the core's height, the rows above and below each macro column
    belong to the band on its pin side, and a unit's placement region, where
    the floorplan gives one, replaces the band of that name."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x0, y0, x1, y1 = core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu
    macro = macro_boxes(block, settings)
    top = max(box[3] for box in macro.values())
    bottom = min(box[1] for box in macro.values())

    def rows(*names):
        boxes = []
        for name in names:
            left, _, right, _ = macro[name]
            boxes += [(left, y0, right, bottom), (left, top, right, y1)]
        return boxes

    found = {
        "ingest": [(x0, y0, macro["u_ctu_ram"][0], y1)],
        "ctu_rows": rows("u_ctu_ram"),
        "window": [(macro["u_act_ram1"][2], y0, macro["u_act_ram3"][0], y1)],
        "act_rows": rows("u_act_ram1", "u_act_ram3"),
        "north": [(x0, top, x1, y1)],
    }
    single = settings.get("single_weight_macro")
    if single:
        # the array runs from the weight memory to the head unit's region
        head_x = min((box.xMin() / dbu for region in block.getRegions() if region.getName() == "head"
                      for box in region.getBoundaries()), default=None)
        if head_x is None:
            raise SystemExit("units: the layout has no head unit region")
        found["array"] = [(macro[single][2], y0, head_x, y1)]
        found["w0_rows"] = rows(single)
        found["head"] = [(head_x, y0, x1, y1)]
    else:
        found["array"] = [(macro["u_weight_ram0"][2], y0, macro["u_weight_ram1"][0], y1)]
        found["w0_rows"] = rows("u_weight_ram0")
        found["head"] = [(macro["u_weight_ram1"][2], y0, x1, y1)]
    for region in block.getRegions():
        boxes = [(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
                 for box in region.getBoundaries()]
        if region.getName() in found and boxes:
            found[region.getName()] = boxes
    return found


def inside(x, y, boxes):
    return any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in boxes)
