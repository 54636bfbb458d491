#!/usr/bin/env python3
import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

USAGE = "usage: topmetal2.py GDS"
TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                    "tech")
LAYER_PROPERTIES = os.path.join(TECH, "sg13g2.lyp")
RULE_VALUES = os.path.join(TECH, "drc", "rule_decks", "sg13g2_tech_default.json")


def topmetal2_layers():
    """Every TopMetal2 purpose in the kit's layer properties, as {name: (layer, datatype)}."""
    layers = {}
    for entry in ElementTree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
        name, where = entry.findtext("name") or "", entry.findtext("source") or ""
        if name.startswith("TopMetal2."):
            layer, datatype = where.split("@")[0].split("/")
            layers[name] = (int(layer), int(datatype))
    if "TopMetal2.drawing" not in layers:
        raise ValueError("the kit's layer properties name no TopMetal2.drawing")
    return layers


def violations(lines, space, width, run):
    """Pairs of TopMetal2 lines that break TM2.bR, as (gap, run) in database units.

    The wide part of each line is grown by the space across its run, one axis at a time.
    Where the growth overlaps another line, the overlap's extent along the run is the
    parallel run length and its extent across is the space minus the gap. A pair of two
    wide lines is found from both sides and kept once.
    """
    found = {}
    polygons = list(lines.merged().each())
    for first, line in enumerate(polygons):
        own = db.Region(line)
        wide = own.sized(-width // 2).sized(width // 2) & own
        if wide.is_empty():
            continue
        for across_x in (True, False):
            # The sizing mode must follow the two sizes, or the second size is read as the mode.
            grown = wide.sized(space, 0, 2) if across_x else wide.sized(0, space, 2)
            reach = grown.bbox()
            for second, other in enumerate(polygons):
                if second == first or not other.bbox().overlaps(reach):
                    continue
                for overlap in (grown & db.Region(other)).each():
                    box = overlap.bbox()
                    along, across = (box.height(), box.width()) if across_x else (box.width(), box.height())
                    key = (min(first, second), max(first, second), across_x)
                    if along > run and along > found.get(key, (0, 0))[1]:
                        found[key] = (space - across, along)
    return sorted(found.values())


def main():
    if len(sys.argv) != 2:
        sys.exit(USAGE)
    gds = sys.argv[1]
    if not os.path.isfile(gds):
        raise OSError("%s is missing" % gds)
    layers = topmetal2_layers()
    rules = json.load(open(RULE_VALUES))["drc_rules"]
    space_um, width_um, run_um = rules["TM2_bR"], rules["TM2_bR_w"], rules["TM2_bR_cr"]

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if not tops:
        raise ValueError("%s has no top cell" % gds)
    units = 1.0 / layout.dbu

    # SHAPES ON TOPMETAL2
    drawn = {}
    for name, (layer, datatype) in sorted(layers.items(), key=lambda item: item[1]):
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            for top in tops:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    count += 1
                    iterator.next()
        drawn[name] = count
        print("topmetal2: %-20s %3d/%-3d %d shapes" % (name, layer, datatype, count))
    shapes = sum(drawn.values())

    # TM2.bR
    lines = db.Region()
    drawing = layout.find_layer(*layers["TopMetal2.drawing"])
    if drawing is not None:
        for top in tops:
            lines.insert(top.begin_shapes_rec(drawing))
    found = violations(lines, round(space_um * units), round(width_um * units), round(run_um * units))
    for gap, along in found[:10]:
        print("topmetal2: TM2.bR violation, %.3f um apart over %.3f um" % (gap / units, along / units))
    rule = "TM2.bR (%.1f um space where a line is wider than %.1f um over a run of more than " \
           "%.1f um)" % (space_um, width_um, run_um)
    if lines.is_empty():
        print("topmetal2: TopMetal2.drawing is empty, so %s is met trivially; measured all the same"
              % rule)

    top_names = " ".join(top.name for top in tops)
    if shapes or found:
        print("FAIL topmetal2: %s has %d shapes on TopMetal2 and %d %s violations"
              % (top_names, shapes, len(found), "TM2.bR"))
        return 1
    print("PASS topmetal2: %s has 0 shapes on TopMetal2 and 0 TM2.bR violations" % top_names)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print("FAIL topmetal2: %s" % error)
        sys.exit(1)
