#!/usr/bin/env python3
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_gating import UNITS  # noqa: E402
from scan_shift import Failure, read_netlist  # noqa: E402

USAGE = "usage: layout_picture.py DEF NETLIST PNG [CAPTION]"
WIDTH = 1000                   # pixels
MARGIN = 160.0                 # um beside the die for the pin marks and their labels
LEGEND = 275.0                 # um below the die
PIN_MARK = 18.0
LOCAL_NET = 16                 # nets with more pins (resets, enables, scan) carry no unit
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
    sorted(glob.glob(os.path.join(KIT, "sg13g2_sram", "lef", "*.lef")))

PAINTED = [
    ("front end", 0x0072B2),
    ("fit engine", 0xE69F00),
    ("packer and FIFO", 0x009E73),
    ("register file", 0xCC79A7),
    ("through bus", 0xD55E00),
]
OTHER = ("clock tree and others", 0xB4B4B4)
SPARE = ("spare cluster", 0xFF00FF)
SPARE_USED = ("spare cell in use", 0x000000)
SPARE_FRAME = 14.0             # um around a cluster, so that it shows at this scale
FREE_PINS = ("CLK", "RESET_B", "SCD", "SCE")
PIN_GROUPS = [
    ("adc", ("adc_",)),
    ("ir_in", ("ir_in_data",)),
    ("ir_out", ("ir_out_data",)),
    ("m_axis", ("m_axis_",)),
    ("s_axil", ("s_axil_",)),
    ("control", ("clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_", "test_mode")),
]


def master_sizes():
    sizes, master = {}, None
    for path in LEFS:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Failure("no cell sizes in %s" % ", ".join(LEFS))
    return sizes


def read_def(path):
    """Die, cells, regions, placement blockages, TopMetal1 straps and pins, in um."""
    found = {"cells": [], "regions": {}, "blockages": [], "straps": [], "pins": []}
    units, section, pin = None, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / units for word in words if re.match(r"-?\d+$", word)]
            found["die"] = db.DBox(*numbers[:4])
        elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES", "SPECIALNETS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if placed:
                name = re.sub(r"\\(.)", r"\1", words[1])
                x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
                found["cells"].append((name, words[2], x, y, placed.group(3)))
        elif section == "REGIONS" and words[0] == "-":
            numbers = [int(word) / units for word in words if re.match(r"-?\d+$", word)]
            found["regions"][words[1]] = db.DBox(*numbers[:4])
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
            numbers = [int(word) / units for word in words if re.match(r"-?\d+$", word)]
            found["blockages"].append(db.DBox(*numbers[:4]))
        elif section == "SPECIALNETS":
            stripe = re.search(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
            if stripe:
                width, x1, y1 = (int(value) / units for value in stripe.group(1, 2, 3))
                x2 = x1 if stripe.group(4) == "*" else int(stripe.group(4)) / units
                y2 = y1 if stripe.group(5) == "*" else int(stripe.group(5)) / units
                found["straps"].append(db.DBox(min(x1, x2) - width / 2, min(y1, y2),
                                               max(x1, x2) + width / 2, max(y1, y2)))
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1]}
            elif words[:2] == ["+", "LAYER"] and pin is not None:
                numbers = [int(word) / units for word in words if re.match(r"-?\d+$", word)]
                pin["shape"] = db.DBox(*numbers[:4])
            elif words[:2] in (["+", "PLACED"], ["+", "FIXED"]) and pin is not None and "shape" in pin:
                pin["at"] = db.DVector(int(words[3]) / units, int(words[4]) / units)
                found["pins"].append(pin)
                pin = None
            if "USE POWER" in line or "USE GROUND" in line:
                pin = None
    missing = [key for key in ("die",) if key not in found]
    missing += [key for key in ("cells", "regions", "straps", "pins") if not found[key]]
    if units is None or missing:
        raise Failure("%s has no %s" % (path, ", ".join(missing or ["UNITS"])))
    return found


def named_unit(name):
    for label, prefixes in UNITS:
        if name.startswith(prefixes) and label in dict(PAINTED):
            return label
    return None


def attribute(netlist):
    """Unit of every cell: by name where synthesis kept one, else by the cells around it.

    Synthesis flattens the logic and names most gates by number, so an unnamed cell takes the
    unit that most of its neighbours on local nets already have, spreading out from the named
    flops. The clock tree and anything beyond reach stay unattributed."""
    cells, _ = read_netlist(netlist)
    members = {}
    for instance, (_, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                members.setdefault(net, []).append(instance)
    neighbours = {instance: [] for instance in cells}
    for net, instances in members.items():
        if 2 <= len(instances) <= LOCAL_NET and not net.startswith(("clknet", "1'", "0'")):
            for instance in instances:
                neighbours[instance].extend(other for other in instances if other != instance)
    units = {}
    for instance in cells:
        unit = named_unit(instance)
        if unit:
            units[instance] = unit
    frontier = set(units)
    while frontier:
        votes = {}
        for instance in frontier:
            for other in neighbours[instance]:
                if other not in units and not other.startswith("clk"):
                    tally = votes.setdefault(other, {})
                    tally[units[instance]] = tally.get(units[instance], 0) + 1
        for instance, tally in votes.items():
            units[instance] = max(sorted(tally), key=tally.get)
        frontier = set(votes)
    return cells, units


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(USAGE)
    def_path, netlist, png = sys.argv[1:4]
    caption = sys.argv[4] if len(sys.argv) == 5 else os.path.basename(def_path)
    sizes = master_sizes()
    design = read_def(def_path)
    netlist_cells, units = attribute(netlist)
    die = design["die"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    styles = []

    def layer(name, colour, pattern=0, frame=None, width=0):
        index = layout.layer(len(styles) + 1, 0, name)
        styles.append((index, colour, pattern, colour if frame is None else frame, width))
        return top.shapes(index)

    # LAYERS, bottom to top
    blocked = layer("corridor blocked", 0xB0B0B0, pattern=5)
    cells = {name: layer(name, colour) for name, colour in PAINTED}
    cells[OTHER[0]] = layer(OTHER[0], OTHER[1])
    straps = layer("TopMetal1 straps", 0x7A5C00, pattern=2, width=0)
    spares = layer(SPARE[0], SPARE[1], pattern=1, width=2)
    spares_used = layer(SPARE_USED[0], SPARE_USED[1])
    srams = layer("SRAM", 0xEEEEF4, frame=0x303030, width=2)
    windows = layer("through-bus windows", 0x8B0000, pattern=1, width=2)
    outline = layer("die", 0x000000, pattern=1, width=1)
    pins = layer("pins", 0x000000)
    texts = layer("texts", 0x000000)

    # CELLS AND SRAMS
    drawn = {}
    clusters = {}
    used = 0
    for name, master, x, y, orientation in design["cells"]:
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        if master not in sizes:
            raise Failure("%s is a %s, which no LEF sizes" % (name, master))
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("RM_IHPSG13"):
            srams.insert(box)
            role = "waveform buffer" if "wave" in name else "output FIFO"
            index = re.search(r"\[(\d+)\]", name)
            label = "%s SRAM %s" % (role, index.group(1) if index else "")
            text = db.DText(label, db.DTrans(box.center()))
            text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
            texts.insert(text)
            continue
        if name not in netlist_cells:
            raise Failure("%s of the DEF is not in the netlist" % name)
        # A spare cell is in use once one of its inputs is off the ties.
        if name.startswith("spare_"):
            cluster = name.split("_")[1]
            clusters[cluster] = clusters.get(cluster, box) + box
            inputs = [nets for pin, nets in netlist_cells[name][1].items() if pin in ("A", "B", "A0", "A1", "A2",
                      "B1", "S", "D", "X") and pin not in FREE_PINS]
            if any(not net.startswith("tied_") for nets in inputs for net in nets):
                spares_used.insert(box.enlarged(db.DVector(4.0, 4.0)))
                used += 1
        painted = units.get(name, OTHER[0])
        cells[painted].insert(box)
        drawn[painted] = drawn.get(painted, 0) + 1

    for box in clusters.values():
        spares.insert(box.enlarged(db.DVector(SPARE_FRAME, SPARE_FRAME)))

    # CORRIDOR AND GRID
    for name, box in sorted(design["regions"].items()):
        if name.startswith("through_"):
            windows.insert(box)
    for box in design["blockages"]:
        blocked.insert(box)
    for box in design["straps"]:
        straps.insert(box)
    outline.insert(die)

    # PINS
    extents = {}
    for pin in design["pins"]:
        at, shape = pin["at"], pin["shape"]
        group = next((label for label, prefixes in PIN_GROUPS if pin["name"].startswith(prefixes)), None)
        if group is None:
            raise Failure("pin %s is in no pin group" % pin["name"])
        gaps = {"left": at.x - die.left, "right": die.right - at.x,
                "bottom": at.y - die.bottom, "top": die.top - at.y}
        edge = min(gaps, key=gaps.get)
        along = max(shape.width(), shape.height(), 3.0)
        if edge in ("left", "right"):
            outside = die.left - PIN_MARK if edge == "left" else die.right
            pins.insert(db.DBox(outside, at.y - along / 2, outside + PIN_MARK, at.y + along / 2))
            position = at.y
        else:
            outside = die.bottom - PIN_MARK if edge == "bottom" else die.top
            pins.insert(db.DBox(at.x - along / 2, outside, at.x + along / 2, outside + PIN_MARK))
            position = at.x
        low, high = extents.get((group, edge), (position, position))
        extents[(group, edge)] = (min(low, position), max(high, position))
    for (group, edge), (low, high) in sorted(extents.items()):
        middle = (low + high) / 2
        if edge == "left":
            label = db.DText(group, db.DTrans(db.DVector(die.left - PIN_MARK - 6, middle)))
            label.halign = db.HAlign.HAlignRight
        elif edge == "right":
            label = db.DText(group, db.DTrans(db.DVector(die.right + PIN_MARK + 6, middle)))
            label.halign = db.HAlign.HAlignLeft
        elif edge == "top":
            label = db.DText(group, db.DTrans(db.DVector(middle, die.top + PIN_MARK + 6)))
            label.halign = db.HAlign.HAlignCenter
        else:
            label = db.DText(group, db.DTrans(db.DVector(middle, die.bottom - PIN_MARK - 6)))
            label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignBottom if edge == "top" else \
            db.VAlign.VAlignTop if edge == "bottom" else db.VAlign.VAlignCenter
        texts.insert(label)

    # LEGEND
    entries = [(name, cells[name]) for name, _ in PAINTED] + [(OTHER[0], cells[OTHER[0]])] + \
        [("SRAM", srams), ("through-bus window", windows), ("blocked corridor", blocked),
         ("TopMetal1 strap", straps), ("pins", pins), (SPARE[0], spares), (SPARE_USED[0], spares_used)]
    columns, swatch = 4, 28.0
    step = die.width() / columns
    for number, (name, shapes) in enumerate(entries + [(None, None)]):
        column, row = number % columns, number // columns
        x = die.left + column * step
        y = die.bottom - PIN_MARK - 40 - row * 45
        if name is None:
            name = "%s, die %.2f x %.2f um" % (caption, die.width(), die.height())
        else:
            shapes.insert(db.DBox(x, y - swatch, x + swatch, y))
        entry = db.DText(name, db.DTrans(db.DVector(x + swatch + 8, y - swatch / 2)))
        entry.valign = db.VAlign.VAlignCenter
        texts.insert(entry)

    source = db.DText("drawn from %s and %s by scripts/layout_picture.py, unnamed logic by its neighbours"
                      % (os.path.basename(def_path), os.path.basename(netlist)),
                      db.DTrans(db.DVector(die.left, die.bottom - PIN_MARK - 40 - 4 * 45 - swatch / 2)))
    source.valign = db.VAlign.VAlignCenter
    texts.insert(source)

    # DRAWING
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-font", "0"), ("text-color", "#000000"), ("text-lazy-rendering", "false"),
                       ("apply-text-trans", "true")):
        view.set_config(key, value)
    cellview = view.show_layout(layout, False)
    view.clear_layers()
    for index, colour, pattern, frame, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.source_cellview = cellview
        properties.fill_color, properties.frame_color = colour, frame
        properties.dither_pattern, properties.width = pattern, width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = db.DBox(die.left - MARGIN, die.bottom - PIN_MARK - LEGEND, die.right + MARGIN, die.top + MARGIN / 2)
    height = int(round(WIDTH * area.height() / area.width()))
    view.save_image_with_options(png, WIDTH, height, 0, 1, 0, area, False)
    print("layout_picture: %s, %d x %d pixels, %s, %d spare clusters with %d cells in use" % (png, WIDTH, height, ", ".join(
        "%d %s cells" % (drawn.get(name, 0), name) for name in [name for name, _ in PAINTED] + [OTHER[0]]),
        len(clusters), used))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print("layout_picture: %s" % error)
        sys.exit(1)
