#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Failure, connectivity, read_netlist  # noqa: E402

USAGE = "usage: clock_gating.py NETLIST TABLE"
FLOP = re.compile(r"sg13g2_s?df\w*$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
UNITS = [
    ("front end", ("u_front.",)),
    ("fit engine", ("gen_lane[",)),
    ("packer and FIFO", ("u_packer.", "u_out_fifo.")),
    ("register file", ("u_axil_regs.", "u_axil_clear.")),
    ("through bus", ("u_through_bus.",)),
    ("reset synchronizers", ("u_rst_sync_",)),
    ("spare cells", ("spare_",)),
]


def unit_of(instance):
    for name, prefixes in UNITS:
        if instance.startswith(prefixes):
            return name
    raise Failure("%s belongs to none of the units %s" % (instance, ", ".join(name for name, _ in UNITS)))


def back_through_repeaters(net, cells, drivers):
    """The first cell other than a buffer, inverter or delay cell that drives a net."""
    for _ in range(256):
        if net not in drivers:
            return None, net
        instance, pin = drivers[net]
        master, pins = cells[instance]
        if not REPEATER.match(master):
            return instance, pin
        net = pins["A"][0]
    raise Failure("a loop of repeaters drives %s" % net)


def clock_of(instance, cells, drivers, ports, known):
    """Clock port and nearest clock gate of a flop or gate, looked up by its CLK net."""
    nets = cells[instance][1].get("CLK", [])
    if len(nets) != 1 or nets[0].startswith(("1'", "0'")):
        raise Failure("%s (%s) has no clock" % (instance, cells[instance][0]))
    net = nets[0]
    if net in known:
        return known[net]
    driver, pin = back_through_repeaters(net, cells, drivers)
    if driver is None:
        if ports.get(pin) != "input":
            raise Failure("the clock of %s ends at %s, which is neither a cell nor an input port"
                          % (instance, pin))
        known[net] = (pin, None)
    elif CLOCK_GATE.match(cells[driver][0]) and pin == "GCLK":
        known[net] = (clock_of(driver, cells, drivers, ports, known)[0], driver)
    else:
        raise Failure("%s (%s) pin %s lies on the clock path of %s"
                      % (driver, cells[driver][0], pin, instance))
    return known[net]


def scan_reach(cells, drivers, ports, flops):
    """Flops reached from each scan_in port through SCD pins, repeaters passed."""
    following = {}
    for flop in flops:
        if not SCAN_FLOP.match(cells[flop][0]):
            continue
        nets = cells[flop][1].get("SCD", [])
        if len(nets) != 1:
            continue
        before, pin = back_through_repeaters(nets[0], cells, drivers)
        following.setdefault(pin if before is None else before, []).append(flop)
    reached = {}
    starts = sorted((name for name in ports if name.startswith("scan_in[")),
                    key=lambda name: int(name[8:-1]))
    if not starts:
        raise Failure("the netlist has no scan_in port")
    for start in starts:
        pending = list(following.get(start, []))
        while pending:
            flop = pending.pop()
            if flop in reached:
                continue
            reached[flop] = start
            pending += following.get(flop, [])
    return starts, reached


def percent(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else "-"


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    netlist, table_path = sys.argv[1:]
    cells, ports = read_netlist(netlist)
    drivers, _ = connectivity(cells)

    latches = [name for name, (master, _) in cells.items() if LATCH.match(master)]
    if latches:
        raise Failure("%d latches, such as %s, which the figures do not cover" % (len(latches), latches[0]))
    flops = sorted(name for name, (master, _) in cells.items() if FLOP.match(master))
    gates = sorted(name for name, (master, _) in cells.items() if CLOCK_GATE.match(master))
    if not flops:
        raise Failure("no flip-flops in %s" % netlist)

    # CLOCK GATES
    known = {}
    roots, gated, gate_loads = {}, set(), {gate: 0 for gate in gates}
    for flop in flops:
        root, gate = clock_of(flop, cells, drivers, ports, known)
        roots[root] = roots.get(root, 0) + 1
        if gate:
            gated.add(flop)
            gate_loads[gate] += 1
    for gate in gates:
        clock_of(gate, cells, drivers, ports, known)

    # SCAN CHAINS
    starts, reached = scan_reach(cells, drivers, ports, flops)
    chain_lengths = [sum(1 for start in reached.values() if start == name) for name in starts]

    # TABLE
    rows = {name: [0, 0, 0, 0] for name, _ in UNITS}
    for gate in gates:
        rows[unit_of(gate)][0] += 1
    for flop in flops:
        row = rows[unit_of(flop)]
        row[1] += 1
        row[2] += flop in gated
        row[3] += flop in reached
    total = [sum(row[column] for row in rows.values()) for column in range(4)]
    layout = "%-20s %6s %7s %7s %7s %9s %7s"
    lines = ["netlist: %s" % os.path.abspath(netlist),
             layout % ("Unit", "Gates", "Flops", "Gated", "Share", "On chain", "Share")]
    for name, row in list(rows.items()) + [("total", total)]:
        lines.append(layout % (name, row[0], row[1], row[2], percent(row[2], row[1]),
                               row[3], percent(row[3], row[1])))
    lines.append("clock roots: %s" % ", ".join("%s %d flops" % item for item in sorted(roots.items())))
    lines.append("flops per gate: %d to %d, %d gates clock no flop"
                 % (min(gate_loads.values(), default=0), max(gate_loads.values(), default=0),
                    sum(1 for count in gate_loads.values() if count == 0)))
    lines.append("chains from %s: %s flops" % (" ".join(starts), " ".join(map(str, chain_lengths))))
    with open(table_path, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    print("PASS clock_gating: %d clock gates, %d of %d flops (%s) behind a gate, %d (%s) on a scan chain"
          % (len(gates), total[2], total[1], percent(total[2], total[1]), total[3],
             percent(total[3], total[1])))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL clock_gating: %s" % error)
        sys.exit(1)
