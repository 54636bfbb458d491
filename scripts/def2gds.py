import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
refs = os.path.join(kit, "libs.ref")
srams = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
lef_files = [os.path.join(refs, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
             os.path.join(refs, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
lef_files += [os.path.join(refs, "sg13g2_sram/lef/%s.lef" % name) for name in srams]
gds_files = [os.path.join(refs, "sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
gds_files += [os.path.join(refs, "sg13g2_sram/gds/%s.gds" % name) for name in srams]

# DEF
# def_file and gds_file come from the command line (-rd).
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
# Vias of the DEF become cells of their own, named VIA_*, and need no GDS.
used = {layout.cell(index).name for index in top.each_child_cell()}
used = {name for name in used if not name.startswith("VIA_")}

# CELL LAYOUTS
# A cell of the kit's GDS replaces the abstract that the LEF gave it.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
provided = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    provided |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

# Library cells that the design does not use are dropped.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(name for name in used if name not in provided)
def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)


if missing:
    fail("def2gds: no layout for %d cells: %s" % (len(missing), missing))
if len(layout.top_cells()) != 1:
    fail("def2gds: %d top cells after the merge" % len(layout.top_cells()))
layout.write(gds_file)
print("def2gds: wrote %s with %d cell kinds" % (gds_file, len(used)))
