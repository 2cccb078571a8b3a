import argparse
import sys
import tkinter

import klayout.db as db

# layer of the kit's transistor gates, which only the library's own layouts draw
GATE = (7, 0)


def flow_settings():
    tcl = tkinter.Tcl()
    tcl.eval("source [file join [file dirname {%s}] settings.tcl]" % __file__)
    return {name: tcl.eval(f"set ::{name}") for name in tcl.eval("info globals").split()
            if tcl.eval(f"array exists ::{name}") == "0"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = flow_settings()

    # The technology gives the layer map, pin and label datatypes. Its LEF
    # paths count from the DEF's folder, so every LEF is named here instead.
    tech = db.Technology()
    tech.load(settings["layer_map_tech"])
    options = tech.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()

    # Cells come from the library's layouts and stay instances. The macros
    # have no layout and keep the pins and outline of their LEF.
    libraries = []
    for path in settings["cell_gds"].split():
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # every standard cell drawn from the library
    gate = layout.find_layer(*GATE)
    macros = {name.split("/")[-1].removesuffix(".lef") for name in settings["macro_lefs"].split()}
    undrawn = sorted(cell.name for cell in layout.each_cell()
                     if cell.cell_index() != top.cell_index() and cell.name not in macros
                     and "_ASAP7_75t_" in cell.name and (gate is None or cell.bbox_per_layer(gate).empty()))
    # a label on every port
    labels = set()
    for index in layout.layer_indexes():
        for text in db.Texts(top.shapes(index)).each():
            labels.add(text.string)
    ports = []
    with open(args.def_path) as def_file:
        in_pins = False
        for line in def_file:
            if line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                ports.append(line.split()[1].replace("\\", ""))
    unlabelled = [port for port in ports if port not in labels]

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {len(list(top.each_inst()))} instances, "
          f"{len(labels)} labels for {len(ports)} ports")
    failures = []
    if undrawn:
        failures.append(f"{len(undrawn)} cells have no layout in the library, such as {undrawn[:3]}")
    if unlabelled:
        failures.append(f"{len(unlabelled)} ports have no label, such as {unlabelled[:3]}")
    if failures:
        sys.exit("gds: " + "; ".join(failures))


if __name__ == "__main__":
    main()
