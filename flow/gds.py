#!/usr/bin/env python3
import glob
import os
import subprocess
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
LABEL_DATATYPE = 2


def env_value(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"environment variable {name} is not set")
    return value


def flow_settings(names):
    """Values of the flow settings, read by Tcl from the settings file."""
    settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
    script = f"source {{{settings}}}\n" + "".join(f"puts [set {name}]\n" for name in names)
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
    return dict(zip(names, lines))


def main():
    def_path = os.path.abspath(env_value("IN_DEF"))
    out = env_value("OUT")
    settings = flow_settings(["platform_dir", "cell_flavours", "macro_masters", "design_top"])
    platform = settings["platform_dir"]
    flavours = settings["cell_flavours"].split()
    top_name = settings["design_top"]

    # LIBRARIES
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    lefs += [os.path.join(platform, "lef", f"{master}.lef") for master in settings["macro_masters"].split()]
    cell_gds = []
    for flavour in flavours:
        found = sorted(glob.glob(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_*.gds")))
        if not found:
            sys.exit(f"no cell layout for flavour {flavour}")
        cell_gds.append(found[0])
    for path in lefs + [def_path]:
        if not os.path.isfile(path):
            sys.exit(f"cannot read {path}")

    # READER
    # The platform's technology gives the layer map. Every LEF path is
    # absolute, since relative ones would count from the DEF's folder and
    # lose the vias.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = cell_gds
    config.macro_resolution_mode = 0
    config.paths_relative_to_cwd = True
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    if top is None or top.name != top_name:
        sys.exit(f"the DEF's top cell is {top.name if top else 'missing'}, not {top_name}")

    # CELLS
    # Every kit cell must come with its drawn layout. The SRAMs have none in
    # the kit and stay as empty cells, which sign-off reads as black boxes.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if "_ASAP7_75t_" in cell.name and cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"cells without layout: {', '.join(sorted(empty)[:10])}")

    # PINS
    # The top's pin shapes are copied onto the drawn metal of their layer, so
    # that a wire of the level above that meets the pin meets metal.
    copied = 0
    labels = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            drawn = layout.layer(info.layer, DRAWN_DATATYPE)
            for shape in top.shapes(index).each():
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    top.shapes(drawn).insert(shape)
                    copied += 1
        if info.datatype == LABEL_DATATYPE:
            labels += top.shapes(index).size()
    if copied == 0 or labels == 0:
        sys.exit(f"the top has {copied} pin shapes and {labels} labels")

    layout.write(out)
    print(f"GDS {out}: {copied} pin shapes copied to drawn metal, {labels} labels, "
          f"{top.child_instances()} instances")


if __name__ == "__main__":
    main()
