import argparse
import sys
import tkinter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# sky130 layer numbers: routing layers with drawing 20, pin 16 and label 5, cuts at datatype 44
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}
DRAWING, PIN, LABEL, CUT = 20, 16, 5, 44
BOUNDARY = (235, 4)


def settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")
    return interpreter


def layer_map():
    entries = []
    for name, layer in METALS.items():
        entries += [f"{name}.drawing : {layer}/{DRAWING}", f"{name}.pin : {layer}/{PIN}",
                    f"{name}.label : {layer}/{LABEL}"]
    for name, layer in CUTS.items():
        entries.append(f"{name}.drawing : {layer}/{CUT}")
    entries.append(f"prBoundary.boundary : {BOUNDARY[0]}/{BOUNDARY[1]}")
    return db.LayerMap.from_string("\n".join(entries))


def read_def(def_path, lefs):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [str(Path(path).resolve()) for path in lefs]
    config.read_lef_with_def = False
    for kind in ("routing", "special_routing"):
        setattr(config, f"{kind}_suffix", ".drawing")
        setattr(config, f"{kind}_datatype", DRAWING)
    config.via_geometry_suffix = ".drawing"
    config.via_geometry_datatype = CUT
    for kind in ("pins", "lef_pins"):
        setattr(config, f"{kind}_suffix", ".pin")
        setattr(config, f"{kind}_datatype", PIN)
    for kind in ("labels", "lef_labels"):
        setattr(config, f"{kind}_suffix", ".label")
        setattr(config, f"{kind}_datatype", LABEL)
    config.produce_cell_outlines = True
    config.cell_outline_layer = "prBoundary.boundary"
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = False
    config.via_cellname_prefix = "VIA_"
    config.layer_map = layer_map()
    config.create_other_layers = False

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout


def merge(arguments):
    tcl = settings(arguments.settings)
    design = tcl.getvar("design")
    tech_dir = Path(arguments.tech_dir)
    lefs = [tcl.getvar("tech_lef"), tcl.getvar("cell_lef"), tech_dir / tcl.getvar("tech_sram_lef")]
    gds_files = [tcl.getvar("cell_gds"), tcl.getvar("sram_gds")]

    layout = read_def(arguments.def_file, lefs)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: no cell {design} in {arguments.def_file}")

    # the abstracts give way to the drawn cells
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    masters = {name for name in masters if not name.startswith("VIA_")}
    for name in masters:
        layout.cell(name).clear()
    for path in gds_files:
        layout.read(str(path))
    empty = sorted(name for name in masters if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: no drawing for {len(empty)} cells, such as {', '.join(empty[:5])}")

    # the router may stop at a pin's drawing layer only, so pins are copied to it
    copied = 0
    for layer in METALS.values():
        pins = layout.find_layer(layer, PIN)
        if pins is None:
            continue
        drawing = layout.layer(layer, DRAWING)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(str(arguments.out))
    print(f"gds: {design} with {len(masters)} cell masters, {copied} pin shapes copied to drawing, in {arguments.out}")


def picture(arguments):
    view = lay.LayoutView()
    view.load_layout(str(arguments.gds))
    if arguments.layers:
        view.load_layer_props(str(arguments.layers))
        view.add_missing_layers()
    # routing layers only, since the cells' wells and rails cover the whole core at this scale
    shown = {(layer, DRAWING) for name, layer in METALS.items() if name not in ("li1", "met5")}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        properties.visible = (properties.source_layer, properties.source_datatype) in shown
        view.set_layer_properties(layers, properties)
        layers.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(str(arguments.out), arguments.width, arguments.height)
    print(f"gds: picture of {arguments.gds} in {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="GDS merge and picture of the routed block")
    commands = parser.add_subparsers(dest="command", required=True)
    stream = commands.add_parser("merge")
    stream.add_argument("--settings", required=True)
    stream.add_argument("--tech-dir", required=True)
    stream.add_argument("--def", dest="def_file", required=True)
    stream.add_argument("--out", required=True)
    view = commands.add_parser("picture")
    view.add_argument("--gds", required=True)
    view.add_argument("--layers")
    view.add_argument("--width", type=int, default=900)
    view.add_argument("--height", type=int, default=600)
    view.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "merge":
        merge(arguments)
    else:
        picture(arguments)


if __name__ == "__main__":
    main()
