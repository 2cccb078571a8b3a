import os

import odb
import openroad

# Objects that own a database or an interpreter must outlive the blocks.
_keep = []


def flow_settings():
    """The flow's Tcl settings, as a dictionary of strings."""
    tech = openroad.Tech()
    design = openroad.Design(tech)
    _keep.append((tech, design))
    settings_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
    design.evalTclString(f"source {settings_file}")
    settings = {}
    for name in design.evalTclString("info globals").split():
        if design.evalTclString(f"array exists ::{name}") == "0":
            settings[name] = design.evalTclString(f"set ::{name}")
    return settings


def read_layout(def_path, settings):
    """A DEF in a database of its own, with the kit's and the macros' LEFs."""
    db = odb.dbDatabase.create()
    _keep.append(db)
    odb.read_lef(db, settings["tech_lef"])
    for lef in (settings["cell_lefs"] + " " + settings["macro_lefs"]).split():
        odb.read_lef(db, lef)
    if odb.read_def(db.getTech(), def_path) is None:
        raise SystemExit(f"cannot read {def_path}")
    return db.getChip().getBlock()


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
