#!/usr/bin/env python3
"""Picture of a metal revision: the routed wiring, every spare group, and the
cells and nets of the change list drawn over it.

usage: eco_picture.py DEF CHANGE_LIST PNG   (TECH_LEF, SC_LEF_FILES, MACRO_LEF_FILES, PLATFORM_DIR, TOP)
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1400

# Colors: wiring dim, macro outlines light grey, spare groups blue, changed
# nets yellow, changed cells red, drawn in this order
LAYERS = [
    ("wiring", 0x404850, 0x404850, 1),
    ("macros", 0xc0c0c0, 0xc0c0c0, 2),
    ("spare groups", 0x3080ff, 0x3080ff, 2),
    ("changed nets", 0xffe000, 0xffe000, 2),
    ("changed cells", 0xff2020, 0xff2020, 3),
]


def change_list(path):
    cells = set()
    nets = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or not line.strip() or fields[0] == "instance":
                continue
            cells.add(fields[0])
            for net in fields[2:4]:
                if net != "-" and not net.endswith(("_low", "_high")):
                    nets.add(net)
    return cells, nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, list_path, png_path = sys.argv[1:]
    eco_cells, eco_nets = change_list(list_path)

    technology = db.Technology()
    technology.load(f"{os.environ['PLATFORM_DIR']}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF_FILES"].split() \
        + os.environ["MACRO_LEF_FILES"].split()
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.dbu = 0.001
    options.lefdef_config.net_property_name = "net"
    options.lefdef_config.instance_property_name = "instance"
    # The layer map draws the abstracts' pins alone, so each cell gets its outline
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE (236/0)"
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(os.environ["TOP"])
    macros = {os.path.basename(lef)[:-len(".lef")] for lef in os.environ["MACRO_LEF_FILES"].split()}

    def grow(microns):
        return int(round(microns / layout.dbu))

    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    index = {name: picture.layer(1000 + number, 0) for number, (name, *_) in enumerate(LAYERS)}

    # Wiring of the routing layers, the changed nets apart
    found_nets = set()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if not 19 <= info.layer <= 75 or info.datatype != 0:
            continue
        for shape in top.shapes(layer_index).each():
            net = shape.property("net")
            if net in eco_nets:
                found_nets.add(net)
                canvas.shapes(index["changed nets"]).insert(shape.polygon.sized(grow(0.3)))
            else:
                canvas.shapes(index["wiring"]).insert(shape.polygon)

    # Macros, spare groups and changed cells, placed as the DEF gives them
    # and sized by their LEF macros
    sizes = {}
    for lef in os.environ["SC_LEF_FILES"].split() + os.environ["MACRO_LEF_FILES"].split():
        with open(lef) as handle:
            for master, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", handle.read(), re.S | re.M):
                sizes[master] = (width, height)
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    groups = {}
    found_cells = set()
    for name, master, x, y in re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        name = name.replace("\\", "")
        if master not in sizes:
            continue
        width, height = (float(value) for value in sizes[master])
        left, bottom = grow(int(x) / units), grow(int(y) / units)
        box = db.Box(left, bottom, left + grow(width), bottom + grow(height))
        if master in macros:
            canvas.shapes(index["macros"]).insert(box)
        if name in eco_cells:
            found_cells.add(name)
            canvas.shapes(index["changed cells"]).insert(box.enlarged(grow(1.5), grow(1.5)))
        elif name.startswith("spare_"):
            group = "_".join(name.split("_")[:3])
            groups[group] = groups.get(group, db.Box()) + box
    for box in groups.values():
        canvas.shapes(index["spare groups"]).insert(box.enlarged(grow(0.5), grow(1.0)))
    # A tie cell's open net has no wire, so only the cells must all be found
    missing = eco_cells - found_cells
    if missing or not found_nets:
        sys.exit(f"eco_picture: FAIL not in the DEF: {sorted(missing)[:5]}")

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    # The last layer of the list is drawn on top
    for number, (name, frame, fill, width) in reversed(list(enumerate(LAYERS))):
        properties = lay.LayerProperties()
        properties.source = f"{1000 + number}/0"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 1 if name == "macros" else 0
        properties.width = width
        view.insert_layer(view.begin_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die = top.bbox()
    height = int(WIDTH * die.height() / die.width())
    view.save_image(png_path, WIDTH, height)
    print(f"eco_picture: {png_path}, {len(groups)} spare groups, {len(found_cells)} changed cells, {len(found_nets)} changed nets")


if __name__ == "__main__":
    main()
