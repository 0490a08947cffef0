#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# xor_gds.py
# XOR of two GDS files outside the metal and via layers
# ------------------------------------------------------------------------------

# Run as: $PYTHON_EXE tools/xor_gds.py BASE.gds RESPIN.gds
#     or: $PYTHON_EXE tools/xor_gds.py --self-test BASE.gds OUT_FOLDER
#
# The XOR runs cell by cell. Where two cells of the same name hold equal
# shapes of their own and place the same children, their flat contents are
# equal too, so only the places where the placements differ are flattened
# and compared. Children with nothing on the compared layers, such as the
# router's via cells, are left out of the placement lists.

import argparse
import os
import sys

import klayout.db as kdb

# ASAP7 GDS layers M1 to M9 and V1 to V9, every datatype. V0 joins M1 to the
# cells' local interconnect and is compared with the base layers.
METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90}
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL missing {path}")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path}: {len(tops)} top cells")
    return layout


def compared_layers(base, respin):
    layers = set()
    for layout in (base, respin):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in METAL_LAYERS | VIA_LAYERS:
                layers.add((info.layer, info.datatype))
    return sorted(layers)


def layer_index(layout, layer):
    return layout.find_layer(kdb.LayerInfo(*layer))


# Cells with a shape on a compared layer anywhere below them
def relevant_cells(layout, layers):
    indexes = [index for index in (layer_index(layout, layer) for layer in layers) if index is not None]
    relevant = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in indexes) or \
                any(layout.cell(child).name in relevant for child in cell.each_child_cell()):
            relevant.add(cell.name)
    return relevant


def placements(layout, cell, relevant):
    entries = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name not in relevant:
            continue
        array = instance.cell_inst
        key = (name, str(array.trans), array.a.to_s(), array.b.to_s(), array.na, array.nb)
        entries.setdefault(key, []).append(instance.bbox())
    return entries


def own_region(layout, cell, layer):
    index = layer_index(layout, layer)
    return kdb.Region() if index is None else kdb.Region(cell.shapes(index))


def flat_region(layout, cell, layer, box):
    index = layer_index(layout, layer)
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.begin_shapes_rec_touching(index, box)) & kdb.Region(box)


def xor(base_path, respin_path):
    base = read(base_path)
    respin = read(respin_path)
    layers = compared_layers(base, respin)
    print(f"compared layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")
    base_relevant = relevant_cells(base, layers)
    respin_relevant = relevant_cells(respin, layers)
    differences = {}

    def record(layer, count):
        differences[layer] = differences.get(layer, 0) + count

    for name in sorted(base_relevant | respin_relevant):
        base_cell = base.cell(name)
        respin_cell = respin.cell(name)
        if base_cell is None or respin_cell is None:
            print(f"cell {name} is only in the {'respin' if base_cell is None else 'base'}")
            record(("cell", name), 1)
            continue

        for layer in layers:
            count = (own_region(base, base_cell, layer) ^ own_region(respin, respin_cell, layer)).count()
            if count:
                print(f"cell {name}: {count} shapes differ on {layer[0]}/{layer[1]}")
                record(layer, count)

        # Places where the children differ, flattened and compared
        base_places = placements(base, base_cell, base_relevant)
        respin_places = placements(respin, respin_cell, respin_relevant)
        boxes = []
        for key in set(base_places) | set(respin_places):
            old, new = base_places.get(key, []), respin_places.get(key, [])
            if len(old) != len(new):
                boxes.extend(old + new)
        if not boxes:
            continue
        print(f"cell {name}: {len(boxes)} placements differ, compared flat")
        for box in boxes:
            for layer in layers:
                count = (flat_region(base, base_cell, layer, box) ^ flat_region(respin, respin_cell, layer, box)).count()
                if count:
                    print(f"  {layer[0]}/{layer[1]} at {box}: {count} shapes")
                    record(layer, count)

    return differences


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# The base with one standard cell moved by a placement site must fail
def self_test(base_path, folder):
    os.makedirs(folder, exist_ok=True)
    layout = read(base_path)
    top = layout.top_cells()[0]
    layers = [(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())
              if info.layer not in METAL_LAYERS | VIA_LAYERS]
    relevant = relevant_cells(layout, layers)
    instance = next(instance for instance in top.each_inst()
                    if layout.cell(instance.cell_index).name.startswith("NAND2")
                    and layout.cell(instance.cell_index).name in relevant)
    name = layout.cell(instance.cell_index).name
    instance.transform(kdb.DTrans(0.054, 0.0))
    moved = os.path.join(folder, "moved_cell.gds")
    layout.write(moved)
    print(f"self-test: {name} moved by 0.054 um in {moved}")

    differences = xor(base_path, moved)
    if not differences:
        print("self-test: the moved cell passed the XOR")
        return 1
    print(f"self-test: moved cell rejected on {len(differences)} layers")
    return 0


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files outside the metal and via layers")
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--self-test", action="store_true",
                        help="move a cell of BASE, write it into the folder RESPIN and expect a failure")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(self_test(arguments.base, arguments.respin))
    differences = xor(arguments.base, arguments.respin)
    if differences:
        print(f"XOR FAIL: {sum(differences.values())} shapes on {len(differences)} layers")
        sys.exit(1)
    print("XOR PASS: no difference outside the metal and via layers")


if __name__ == "__main__":
    main()
