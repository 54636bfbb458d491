#!/usr/bin/env python3
import os
import re
import sys

USAGE = "usage: edit_netlist.py break-chain|unknown-output|drop-stage|gate-open|read-enable NETLIST OUT"

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402


def statement(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    found = re.search(r"(\\%s\s+|\s%s\s*)\(" % (re.escape(instance), re.escape(instance)), text)
    if not found:
        sys.exit("edit_netlist: %s not found in the text" % instance)
    return text.rfind("\n", 0, found.start()) + 1, text.index(";", found.end()) + 1


def reconnect(text, instance, pin, net):
    start, end = statement(text, instance)
    body, count = re.subn(r"\.%s\([^)]*\)" % pin, lambda _: ".%s(%s)" % (pin, net), text[start:end])
    if count != 1:
        sys.exit("edit_netlist: %s has no pin %s" % (instance, pin))
    return text[:start] + body + text[end:]


def written(net):
    return net if re.match(r"[A-Za-z_][\w$]*(\[\d+\])?$|\d+'", net) else "\\%s " % net


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    fault, netlist, out = sys.argv[1:]
    text = open(netlist).read()
    cells, ports = scan_shift.read_netlist(netlist)
    drivers, loads = scan_shift.connectivity(cells)

    if fault == "break-chain":
        chains, _ = scan_shift.trace_chains(cells, ports)
        order, problem = chains[3]
        if problem:
            sys.exit("edit_netlist: chain 3 is already broken: %s" % problem)
        flop = order[len(order) // 2]
        text = reconnect(text, flop, "SCD", "1'b0")
        print("edit_netlist: %s, flop %d of %d in chain 3, shifts in 0" % (flop, len(order) // 2, len(order)))

    elif fault == "unknown-output":
        flop, pin, master = scan_shift.source("s_axil_bvalid", cells, drivers)
        if not master or not scan_shift.SCAN_FLOP.match(master):
            sys.exit("edit_netlist: s_axil_bvalid does not come from a flop")
        text = reconnect(text, flop, "D", "1'bx")
        print("edit_netlist: %s, which drives s_axil_bvalid, loads an unknown value" % flop)

    elif fault == "drop-stage":
        net, stages = "ir_in_data[5]", []
        while len(stages) < 2:
            sinks = list(loads.get(net, []))
            while sinks:
                instance, pin = sinks.pop()
                master, pins = cells[instance]
                if scan_shift.BUFFER.match(master):
                    sinks += loads.get(pins["X"][0], [])
                elif scan_shift.SCAN_FLOP.match(master) and pin == "D":
                    stages.append(instance)
                    net = pins["Q"][0]
                    break
            else:
                sys.exit("edit_netlist: stage %d of %s not found" % (len(stages) + 1, "ir_in_data[5]"))
        first, middle = stages
        start, end = statement(text, middle)
        text = text[:start] + text[end + 1:]
        for instance, pin in list(loads.get(cells[middle][1]["Q"][0], [])):
            if pin == "D" or scan_shift.BUFFER.match(cells[instance][0]):
                text = reconnect(text, instance, pin, written(cells[first][1]["Q"][0]))
        print("edit_netlist: %s removed, the next stage reads %s" % (middle, first))

    elif fault == "gate-open":
        gates = sorted(name for name, (master, _) in cells.items()
                       if re.match(r"sg13g2_s?lgcp_\d+$", master) and name.startswith("gen_lane[0].u_fit_lane.u_solver."))
        if not gates:
            sys.exit("edit_netlist: no clock gate in the fit solver")
        text = reconnect(text, gates[0], "GATE", "1'b1")
        print("edit_netlist: %s held open, its registers load in every cycle" % gates[0])

    elif fault == "read-enable":
        macro = "u_front.u_wave_buffer.g_macro[0].u_sram.u_macro"
        if macro not in cells or "A_REN" not in cells[macro][1]:
            sys.exit("edit_netlist: %s with an A_REN pin not found" % macro)
        text = reconnect(text, macro, "A_REN", "1'b1")
        print("edit_netlist: A_REN of %s held high, as an idle macro had it before" % macro)

    else:
        sys.exit(USAGE)
    open(out, "w").write(text)


if __name__ == "__main__":
    main()
