#!/usr/bin/env python3
"""Layers of a GDS that differ from a base GDS, and whether any is a base layer.

usage: mask_changes.py BASE.gds NEW.gds TABLE.tsv
"""
import sys

import klayout.db as db

# ASAP7's routing masks: M1 to M9 and V1 to V9, every datatype
METALS = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
          50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8",
          90: "M9", 95: "V9"}


def refuse(message):
    print(f"FAIL {message}")
    sys.exit(1)


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        refuse(f"{path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        refuse(f"{path} has {len(tops)} top cells, not 1")
    return layout, tops[0]


def layer_name(layer, datatype):
    return METALS.get(layer, "base")


def shapes_by_layer(layout, cell):
    """Polygons and texts of one cell alone, by (layer, datatype)."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        region = db.Region(shapes)
        texts = sorted(f"{text.text.string}@{text.text.x},{text.text.y}"
                       for text in shapes.each() if text.is_text())
        found[(info.layer, info.datatype)] = (region, texts)
    return found


def compare_cell(before_layout, before_cell, after_layout, after_cell):
    """(layer, datatype, shapes before, shapes after, area changed in um2) for each layer that differs."""
    before = shapes_by_layer(before_layout, before_cell)
    after = shapes_by_layer(after_layout, after_cell)
    rows = []
    for key in sorted(set(before) | set(after)):
        region_before, texts_before = before.get(key, (db.Region(), []))
        region_after, texts_after = after.get(key, (db.Region(), []))
        changed = region_before ^ region_after
        if changed.is_empty() and texts_before == texts_after:
            continue
        area = changed.area() * before_layout.dbu * before_layout.dbu
        rows.append((key[0], key[1], region_before.count() + len(texts_before),
                     region_after.count() + len(texts_after), area))
    return rows


def cell_layers(layout, cell):
    """(layer, datatype) pairs that a cell or anything below it draws on."""
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}


def instances(layout, cell):
    """Places of the instances of cells with base layers, and of metal-only cells (the router's vias)."""
    base = []
    metal = []
    metal_only = {}
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name not in metal_only:
            layers = cell_layers(layout, child)
            metal_only[child.name] = bool(layers) and all(layer in METALS for layer, _ in layers)
        (metal if metal_only[child.name] else base).append(f"{child.name} {instance.trans}")
    return sorted(base), sorted(metal)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base_path, new_path, table_path = sys.argv[1:]
    base_layout, base_top = load(base_path)
    new_layout, new_top = load(new_path)
    base_layers_changed = []

    # Cells and their places
    base_cells = {cell.name for cell in base_layout.each_cell()}
    new_cells = {cell.name for cell in new_layout.each_cell()}
    if base_cells != new_cells:
        base_layers_changed.append(f"cells added {sorted(new_cells - base_cells)[:5]} or removed {sorted(base_cells - new_cells)[:5]}")
    base_places, base_vias = instances(base_layout, base_top)
    new_places, new_vias = instances(new_layout, new_top)
    if base_places != new_places:
        moved = len(set(base_places) ^ set(new_places))
        base_layers_changed.append(f"{moved} places of cells with base layers differ")

    # Every cell's own shapes, the top's wiring among them
    rows = []
    for name in sorted(base_cells & new_cells):
        for layer, datatype, count_before, count_after, area in compare_cell(
                base_layout, base_layout.cell(name), new_layout, new_layout.cell(name)):
            rows.append((name, layer, datatype, count_before, count_after, area))
            if layer not in METALS:
                base_layers_changed.append(f"layer {layer}/{datatype} in cell {name}")

    # The router's vias, counted on each layer that their cell draws
    grouped = ({}, {})
    for side, places in zip(grouped, (base_vias, new_vias)):
        for place in places:
            side.setdefault(place.split()[0], []).append(place)
    for name in sorted(set(grouped[0]) | set(grouped[1])):
        before = grouped[0].get(name, [])
        after = grouped[1].get(name, [])
        if before == after:
            continue
        for layer, datatype in sorted(cell_layers(new_layout if name in new_cells else base_layout,
                                                  (new_layout if name in new_cells else base_layout).cell(name))):
            rows.append((f"{new_top.name} (via {name})", layer, datatype, len(before), len(after), 0.0))

    with open(table_path, "w") as table:
        table.write("# generated by scripts/mask_changes.py\n")
        table.write("cell\tlayer\tdatatype\tmask\tcount_before\tcount_after\tchanged_um2\n")
        for name, layer, datatype, count_before, count_after, area in rows:
            table.write(f"{name}\t{layer}\t{datatype}\t{layer_name(layer, datatype)}\t"
                        f"{count_before}\t{count_after}\t{area:.4f}\n")
    masks = sorted({layer_name(row[1], row[2]) for row in rows if row[1] in METALS},
                   key=lambda name: (name[0], int(name[1:])))
    print(f"mask changes: {len(rows)} rows differ; masks {', '.join(masks) or 'none'}")
    for name, layer, datatype, count_before, count_after, area in rows:
        print(f"  {name} {layer}/{datatype} ({layer_name(layer, datatype)}): "
              f"{count_before} to {count_after} shapes, {area:.4f} um2 changed")
    if base_layers_changed:
        for change in base_layers_changed:
            print(f"FAIL base layers changed: {change}")
        sys.exit(1)
    if not rows:
        refuse("the two layouts are the same, so there is no metal change")
    print("PASS no base layer differs")


if __name__ == "__main__":
    main()
