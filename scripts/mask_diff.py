"""Compares two GDS files of the block for a metal-only change: the kit cells placed in the
top cell, the kit cells' own drawings, and on every layer the shapes that the routing adds
around them. Only Metal1 to Metal5 and Via1 to Via4 may differ. Prints each layer that
differs and exits 1 on any other difference."""
import collections
import sys

import pya

# Layer numbers of the kit's drawing and pin purposes on the layers that routing uses.
NAMES = {
    (8, 0): "Metal1", (8, 2): "Metal1 pin", (19, 0): "Via1",
    (10, 0): "Metal2", (10, 2): "Metal2 pin", (29, 0): "Via2",
    (30, 0): "Metal3", (30, 2): "Metal3 pin", (49, 0): "Via3",
    (50, 0): "Metal4", (50, 2): "Metal4 pin", (66, 0): "Via4",
    (67, 0): "Metal5", (67, 2): "Metal5 pin", (125, 0): "TopVia1",
    (126, 0): "TopMetal1", (126, 2): "TopMetal1 pin", (133, 0): "TopVia2",
    (134, 0): "TopMetal2", (134, 2): "TopMetal2 pin",
}
PIN_PURPOSES = (2, 25)
CHANGEABLE = {8, 10, 30, 50, 67, 19, 29, 49, 66}
FRONT_END = {(1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (7, 0): "nSD", (14, 0): "pSD",
             (31, 0): "NWell"}


def layer_name(layer, datatype):
    return NAMES.get((layer, datatype)) or FRONT_END.get((layer, datatype)) or "layer %d/%d" % (layer, datatype)


def is_kit_cell(name):
    return name.startswith("sg13g2_") or name.startswith("RM_IHPSG13")


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("mask_diff: %s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def placed_cells(layout, top):
    cells = collections.Counter()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if is_kit_cell(name):
            cells[(name, str(inst.dcplx_trans))] += inst.size()
    return cells


def routing(layout, top, layer_index):
    shapes = pya.RecursiveShapeIterator(layout, top, layer_index)
    shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell() if is_kit_cell(cell.name)])
    return pya.Region(shapes)


def cell_drawings(layout):
    drawings = {}
    for cell in layout.each_cell():
        if not is_kit_cell(cell.name):
            continue
        layers = {}
        for index in layout.layer_indexes():
            region = pya.Region(cell.begin_shapes_rec(index))
            if not region.is_empty():
                info = layout.get_info(index)
                layers[(info.layer, info.datatype)] = region
        drawings[cell.name] = layers
    return drawings


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mask_diff.py BASE.gds CHANGED.gds")
    base, base_top = read(sys.argv[1])
    changed, changed_top = read(sys.argv[2])

    # PLACED CELLS
    base_cells = placed_cells(base, base_top)
    changed_cells = placed_cells(changed, changed_top)
    gone = base_cells - changed_cells
    new = changed_cells - base_cells
    print("placed kit cells: %d in the base, %d in the change, %d removed or moved, %d added or moved"
          % (sum(base_cells.values()), sum(changed_cells.values()), sum(gone.values()), sum(new.values())))

    # KIT CELL DRAWINGS
    failures = []
    base_drawings = cell_drawings(base)
    changed_drawings = cell_drawings(changed)
    redrawn = 0
    for name in sorted(set(base_drawings) & set(changed_drawings)):
        base_layers = base_drawings[name]
        changed_layers = changed_drawings[name]
        for key in sorted(set(base_layers) | set(changed_layers)):
            empty = pya.Region()
            if not (base_layers.get(key, empty) ^ changed_layers.get(key, empty)).is_empty():
                failures.append("kit cell %s differs on %s" % (name, layer_name(*key)))
                redrawn += 1
    print("kit cell drawings: %d compared, %d layers differ" % (len(set(base_drawings) & set(changed_drawings)), redrawn))

    # LAYERS
    layers = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    masks = []
    for layer, datatype in sorted(layers):
        base_region = routing(base, base_top, base.layer(layer, datatype))
        changed_region = routing(changed, changed_top, changed.layer(layer, datatype))
        difference = base_region ^ changed_region
        name = layer_name(layer, datatype)
        if difference.is_empty():
            print("%-16s %3d/%-3d same (%d shapes)" % (name, layer, datatype, base_region.count()))
            continue
        area = difference.area() * base.dbu * base.dbu
        print("%-16s %3d/%-3d CHANGED, %.2f um2 differ over %d shapes" % (name, layer, datatype, area,
                                                                       difference.count()))
        if datatype not in PIN_PURPOSES:
            masks.append(name)
        if layer not in CHANGEABLE:
            failures.append("%s changed outside the kit cells" % name)

    print("masks changed: %s" % (", ".join(masks) if masks else "none"))
    if gone or new:
        failures.insert(0, "the placed cells differ, so the front-end layers changed")
    for failure in failures:
        print("FAIL mask_diff: %s" % failure)
    if failures:
        sys.exit(1)
    print("PASS mask_diff: the same kit cells, drawn alike, in the same places; only Metal1 to Metal5 and Via1 to Via4 differ")


if __name__ == "__main__":
    main()
