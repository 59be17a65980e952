#!/usr/bin/env python3
"""Layers that differ between two GDS files of one level

Compares every cell of the two files by name, its own shapes layer by layer
and its instances, without flattening. A changed, added or removed instance
counts every layer that its cell (and the cells below it) draws. Prints the
layers that differ and fails when any of them lies below Metal1, since a
metal-only fix must leave those masks as they are.
"""

import argparse
import sys

import klayout.db as db

# IHP SG13G2 layer numbers of the wiring masks, Metal1 and above
WIRING = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}


def layer_name(layer, datatype):
    return "%s (%d/%d)" % (WIRING.get(layer, "layer %d" % layer), layer, datatype)


def cell_shapes(layout, cell):
    """{(layer, datatype): sorted shape strings} of one cell's own shapes."""
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        result[(info.layer, info.datatype)] = sorted(str(shape) for shape in shapes.each())
    return result


def cell_instances(cell):
    return sorted("%s %s %s" % (instance.cell.name, instance.cplx_trans, instance.size())
                  for instance in cell.each_inst())


def drawn_layers(layout, cell, memo):
    """Every (layer, datatype) that a cell draws, itself or below."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layers = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        layers |= drawn_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = layers
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()
    old = db.Layout()
    old.read(arguments.old)
    new = db.Layout()
    new.read(arguments.new)
    print("mask diff: %s against %s" % (arguments.new, arguments.old))
    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    differ = {}
    old_memo = {}
    new_memo = {}
    for name in sorted(set(old_cells) | set(new_cells)):
        if name not in old_cells or name not in new_cells:
            cell, layout, memo = (new_cells[name], new, new_memo) if name in new_cells else (old_cells[name], old, old_memo)
            for key in drawn_layers(layout, cell, memo):
                differ.setdefault(key, set()).add("cell %s only in one file" % name)
            continue
        old_shapes = cell_shapes(old, old_cells[name])
        new_shapes = cell_shapes(new, new_cells[name])
        for key in sorted(set(old_shapes) | set(new_shapes)):
            if old_shapes.get(key) != new_shapes.get(key):
                differ.setdefault(key, set()).add("shapes of %s" % name)
        old_instances = cell_instances(old_cells[name])
        new_instances = cell_instances(new_cells[name])
        if old_instances != new_instances:
            changed = set(old_instances) ^ set(new_instances)
            for line in changed:
                child = line.split()[0]
                for cell, layout, memo in ((old_cells.get(child), old, old_memo), (new_cells.get(child), new, new_memo)):
                    if cell is not None:
                        for key in drawn_layers(layout, cell, memo):
                            differ.setdefault(key, set()).add("instances of %s in %s" % (child, name))
    if not old_cells or not new_cells:
        print("mask diff: FAIL a file holds no cell")
        sys.exit(1)
    below = []
    for key in sorted(differ):
        reasons = sorted(differ[key])
        print("mask diff: %-24s differs (%s%s)" % (layer_name(*key), reasons[0],
                                                     ", and %d more" % (len(reasons) - 1) if len(reasons) > 1 else ""))
        if key[0] not in WIRING:
            below.append(layer_name(*key))
    if not differ:
        print("mask diff: no layer differs")
    masks = sorted(set(WIRING.get(key[0], "layer %d" % key[0]) for key in differ))
    print("mask diff: masks to be made again: %s" % (", ".join(masks) if masks else "none"))
    if below:
        print("mask diff: FAIL layers below Metal1 differ: %s" % ", ".join(below))
        sys.exit(1)


if __name__ == "__main__":
    main()
