#!/usr/bin/env python3
import sys

import klayout.db as db

# LINE PAIRS
# Each entry is two boxes in um (x1, y1, x2, y2) and whether the pair breaks the rule.
PAIRS = [
    ((0, 0, 6, 100), (10, 0, 12, 100), True),         # 4 um apart over 100 um
    ((100, 0, 106, 100), (111, 0, 113, 100), False),  # 5 um apart
    ((200, 0, 206, 100), (210, 60, 212, 100), False), # side by side over 40 um only
    ((300, 0, 305, 100), (308, 0, 312, 100), False),  # neither line wider than 5 um
    ((0, 200, 100, 206), (0, 210, 100, 212), True),   # 4 um apart, running west to east
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_pairs")
drawing = layout.layer(134, 0)
for first, second, _ in PAIRS:
    for box in (first, second):
        top.shapes(drawing).insert(db.DBox(*box))
layout.write(sys.argv[1])
print("topmetal2_pairs: %d pairs, %d of them break TM2.bR" % (len(PAIRS), sum(bad for _, _, bad in PAIRS)))
