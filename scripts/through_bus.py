#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (BUFFER, INVERTER, SCAN_FLOP, Failure, connectivity,  # noqa: E402
                        read_netlist, source)

USAGE = "usage: through_bus.py NETLIST DEF"
STAGES = ("west", "middle", "east")
KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                       "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")


def sinks(net, cells, loads, ports, scan_gates, passed):
    """What a net reaches through buffers: flop D pins, ports, and anything else."""
    flops, reached, other = [], [], []
    pending = [(net, False)]
    while pending:
        net, inverted = pending.pop()
        if ports.get(net) == "output":
            reached.append((net, inverted))
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if BUFFER.match(master) or INVERTER.match(master):
                output = pins["X" if BUFFER.match(master) else "Y"][0]
                passed[master] = passed.get(master, 0) + 1
                pending.append((output, inverted ^ bool(INVERTER.match(master))))
            elif SCAN_FLOP.match(master) and pin == "D":
                flops.append((instance, inverted))
            elif (SCAN_FLOP.match(master) and pin == "SCD") or instance in scan_gates:
                continue
            elif master.startswith("sg13g2_antenna"):
                continue
            else:
                other.append("%s.%s (%s)" % (instance, pin, master))
    return flops, reached, other


def trace(bit, cells, loads, drivers, ports, scan_gates, passed):
    """The three stage flops of one bit, or a reason why there are not three."""
    start, end = "ir_in_data[%d]" % bit, "ir_out_data[%d]" % bit
    net, stages = start, []
    while True:
        flops, reached, other = sinks(net, cells, loads, ports, scan_gates, passed)
        if other:
            return stages, "logic after %s: %s" % (net, ", ".join(other[:3]))
        if any(inverted for _, inverted in flops + reached):
            return stages, "an odd number of inverters after %s" % net
        if reached:
            if flops or [name for name, _ in reached] != [end]:
                return stages, "%s reaches %s" % (net, ", ".join(name for name, _ in reached + flops))
            break
        if len(flops) != 1:
            return stages, "%s reaches %d flops" % (net, len(flops))
        stages.append(flops[0][0])
        if len(stages) > 3:
            return stages, "more than three flops"
        net = cells[flops[0][0]][1]["Q"][0]
    if len(stages) != 3:
        return stages, "%d flops from %s to %s" % (len(stages), start, end)
    for flop in stages:
        clock, net, _ = source(cells[flop][1]["CLK"][0], cells, drivers)
        if clock is not None or net != "clk":
            return stages, "%s is not clocked from clk through buffers" % flop
    return stages, None


def placements(def_path, names):
    """Die units, core rows and the lower-left corner and master of each named instance."""
    wanted = set(names)
    units, rows, found = None, [], {}
    in_components = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("ROW "):
            words = line.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            placed = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if placed:
                name = re.sub(r"\\(.)", r"\1", placed.group(1))
                if name in wanted:
                    found[name] = (placed.group(2), int(placed.group(3)), int(placed.group(4)))
    if units is None or not rows:
        raise Failure("%s has no UNITS or no ROW lines" % def_path)
    return units, rows, found


def master_widths():
    widths, master = {}, None
    for line in open(KIT_LEF):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            widths[master] = float(words[1])
    return widths


def setting(name):
    found = re.search(r"^set %s (\S+)" % name, open(SETTINGS).read(), re.M)
    if not found:
        raise Failure("flow/settings.tcl sets no %s" % name)
    return float(found.group(1))


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    netlist, def_path = sys.argv[1:]

    # TRACE
    cells, ports = read_netlist(netlist)
    drivers, loads = connectivity(cells)
    scan_gates = {source("scan_out[%d]" % chain, cells, drivers)[0] for chain in range(8)}
    bits = sorted(int(name[11:-1]) for name in ports if name.startswith("ir_in_data["))
    if not bits or bits != sorted(int(name[12:-1]) for name in ports
                                  if name.startswith("ir_out_data[")):
        raise Failure("ir_in_data and ir_out_data are missing or of unequal width")
    stages, problems, passed = {}, [], {}
    for bit in bits:
        flops, problem = trace(bit, cells, loads, drivers, ports, scan_gates, passed)
        if problem:
            problems.append("bit %d: %s" % (bit, problem))
        else:
            stages[bit] = flops
    for problem in problems[:10]:
        print("through_bus: %s" % problem)
    print("through_bus: %d of %d bits pass through exactly three flops on clk and buffers only"
          % (len(stages), len(bits)))
    print("through_bus: buffers on the traced nets: %s"
          % (", ".join("%d %s" % (count, master) for master, count in sorted(passed.items()))
             or "none"))

    # PLACEMENT
    units, rows, placed = placements(def_path, [flop for flops in stages.values() for flop in flops])
    widths = master_widths()
    core_left = min(row[0] for row in rows) / units
    core_right = max(row[2] for row in rows) / units
    core_bottom = min(row[1] for row in rows) / units
    window = setting("corridor_window")
    corridor_top = core_bottom + setting("corridor_rows") * setting("row_height")
    middle = (core_left + core_right) / 2
    windows = {"west": (core_left, core_left + window),
               "middle": (middle - window / 2, middle + window / 2),
               "east": (core_right - window, core_right)}
    outside = []
    for index, name in enumerate(STAGES):
        low, high = windows[name]
        spans = []
        for bit, flops in stages.items():
            flop = flops[index]
            if flop not in placed:
                outside.append("%s is not placed in the DEF" % flop)
                continue
            master, x, y = placed[flop]
            left, bottom = x / units, y / units
            right = left + widths[master]
            spans.append((left, right))
            if left < low or right > high or bottom < core_bottom or bottom >= corridor_top:
                outside.append("%s at (%.2f, %.2f)" % (flop, left, bottom))
        if spans:
            print("through_bus: stage %d (%s) spans x %.2f to %.2f um, window %.2f to %.2f um"
                  % (index + 1, name, min(span[0] for span in spans),
                     max(span[1] for span in spans), low, high))
    for problem in outside[:10]:
        print("through_bus: outside its window: %s" % problem)

    figure = "%d of %d bits traced, %d stage flops outside their windows" % (
        len(stages), len(bits), len(outside))
    if problems or outside:
        print("FAIL through_bus: %s" % figure)
        return 1
    print("PASS through_bus: %s" % figure)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL through_bus: %s" % error)
        sys.exit(1)
