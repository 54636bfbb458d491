"""Writes a copy of a GDS in which the drawing of the first kit cell placed in the top cell
gets one more Activ rectangle, for the planted fault of the mask comparison."""
import sys

import pya

source, target = sys.argv[1:3]
layout = pya.Layout()
layout.read(source)
top = layout.top_cells()[0]
for inst in top.each_inst():
    cell = layout.cell(inst.cell_index)
    if cell.name.startswith("sg13g2_"):
        cell.shapes(layout.layer(1, 0)).insert(pya.DBox(0.1, 0.1, 0.4, 0.4))
        print("plant_base_layer: Activ rectangle added to %s" % cell.name)
        break
else:
    sys.exit("plant_base_layer: no kit cell in %s" % source)
layout.write(target)
