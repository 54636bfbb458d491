"""Writes a copy of a GDS in which the first placed kit cell of the top cell is moved by
one site, for the planted fault of the mask comparison."""
import sys

import pya

source, target = sys.argv[1:3]
layout = pya.Layout()
layout.read(source)
top = layout.top_cells()[0]
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name.startswith("sg13g2_"):
        inst.transform(pya.DTrans(0.48, 0.0))
        print("move_cell: %s moved by 0.48 um" % layout.cell(inst.cell_index).name)
        break
else:
    sys.exit("move_cell: no kit cell in %s" % source)
layout.write(target)
