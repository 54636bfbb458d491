"""Compares two GDS files of the block layer by layer: the kit cells placed in the top cell
(which carry the front-end layers) and, on every layer, the shapes that the routing adds
around them. Prints each layer that differs and exits 1 if the placed cells differ."""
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
        name = NAMES.get((layer, datatype), "layer %d/%d" % (layer, datatype))
        if difference.is_empty():
            print("%-16s %3d/%-3d same (%d shapes)" % (name, layer, datatype, base_region.count()))
            continue
        area = difference.area() * base.dbu * base.dbu
        print("%-16s %3d/%-3d CHANGED, %.2f um2 differ over %d shapes" % (name, layer, datatype, area,
                                                                       difference.count()))
        if datatype not in PIN_PURPOSES:
            masks.append(name)

    print("masks changed: %s" % (", ".join(masks) if masks else "none"))
    if gone or new:
        print("FAIL mask_diff: the placed cells differ, so the front-end layers changed")
        sys.exit(1)
    print("PASS mask_diff: the same kit cells in the same places; only routing layers differ")


if __name__ == "__main__":
    main()
