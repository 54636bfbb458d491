#!/usr/bin/env python3
"""Power of the final layout by group and by unit, clock gate duty and idle loads.

usage: power_breakdown.py SIGNOFF_DIR NETLIST OUT [LAYOUT_JSON]

SIGNOFF_DIR is one grade's sign-off folder (report.json, power/instances.tsv and the
workload's activity/activity.tcl), NETLIST the final netlist that it judged.
LAYOUT_JSON is the router's per-instance power report on the same activity.
"""
import collections
import csv
import json
import os
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
FLOP = re.compile(r"sg13g2_s?df\w*$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

UNITS = [
    ("noise estimator", "u_front.u_noise."),
    ("segmenter", "u_front.u_segmenter."),
    ("waveform buffer", "u_front.u_wave_buffer."),
    ("input and capture", "u_front.u_input."),
    ("context", "u_front.u_context."),
    ("fit pipe", "gen_lane[0].u_fit_lane.u_pipe."),
    ("fit solver", "gen_lane[0].u_fit_lane.u_solver."),
    ("fit lane control", "gen_lane[0].u_fit_lane."),
    ("packer", "u_packer."),
    ("output FIFO", "u_out_fifo."),
    ("register file", ("u_axil_regs.", "u_axil_clear.")),
    ("through bus", "u_through_bus."),
    ("reset synchronizers", "u_rst_sync_"),
    ("spare cells", "spare_"),
    ("clock tree", ("clkbuf_", "through_west_clock", "through_middle_clock",
                    "through_east_clock", "cfg_clk_delay")),
    ("reset and scan-enable trees", ("reset_buffer", "scan_enable_buffer")),
    ("tie cells", ("tie_hi", "tie_lo")),
]


class Failure(Exception):
    pass


def unit_of(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    if re.match(r"^_\d+_$", name):
        return "flat logic"
    return "repair and port buffers"


def read_activity(path):
    rates = {}
    with open(path) as stream:
        for line in stream:
            match = ACTIVITY.match(line.rstrip("\n"))
            if match:
                rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in rates:
        raise Failure("%s gives no activity for clk" % path)
    return rates


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = (master, {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(body)})
    if not cells:
        raise Failure("%s holds no cell" % path)
    return cells


def register_of(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main(argv):
    if len(argv) not in (4, 5):
        raise Failure(__doc__.strip().splitlines()[2])
    signoff_dir, netlist, out = argv[1:4]
    report = json.load(open(os.path.join(signoff_dir, "report.json")))
    figures = report["figures"]
    rates = read_activity(os.path.join(signoff_dir, "activity", "activity.tcl"))
    clock_rate = rates["clk"][0]
    cells = read_netlist(netlist)
    power = {}
    with open(os.path.join(signoff_dir, "power", "instances.tsv")) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3, float(row["internal_w"]) * 1e3,
                                      float(row["switching_w"]) * 1e3, float(row["leakage_w"]) * 1e3)
    if not power:
        raise Failure("power table is empty")

    def duty(pin):
        if pin not in rates:
            raise Failure("no activity for %s" % pin)
        return rates[pin][0] / clock_rate

    # GATES AND THEIR REGISTERS
    gate_of_net = {}
    for name, (master, pins) in cells.items():
        if GATE.match(master):
            gate_of_net[pins["GCLK"]] = name
    clock_tree_nets = {}
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_buf") and name.startswith("clkbuf_"):
            clock_tree_nets[pins.get("X", "")] = pins.get("A", "")

    def gate_behind(net):
        seen = 0
        while net not in gate_of_net and net in clock_tree_nets and seen < 50:
            net = clock_tree_nets[net]
            seen += 1
        return gate_of_net.get(net)

    # GROUPS
    groups = collections.Counter()
    units = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.defaultdict(lambda: {"bits": 0, "mw": 0.0, "clock": 0.0, "load": 0.0, "gate": None})
    flops = gated = 0
    for name, (cell, total, internal, switching, leakage) in power.items():
        if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        unit = unit_of(name)
        units[unit][0] += 1
        units[unit][1] += total
        groups["leakage"] += leakage
        dynamic = total - leakage
        if SRAM.match(cell):
            groups["SRAMs"] += dynamic
        elif GATE.match(cell):
            groups["clock gates"] += dynamic
        elif unit == "clock tree":
            groups["clock tree buffers"] += dynamic
        elif FLOP.match(cell):
            flops += 1
            pins = cells.get(name, (None, {}))[1]
            gate = gate_behind(pins.get("CLK", ""))
            clock = duty(name + ".CLK")
            if gate and not name.startswith("spare_"):
                gated += 1
            load = max(duty(name + ".Q") if name + ".Q" in rates else 0.0,
                       duty(name + ".Q_N") if name + ".Q_N" in rates else 0.0)
            key = "gated flops" if gate else "free-running flops"
            groups[key + ", internal"] += internal
            groups[key + ", switching"] += switching
            register = registers[register_of(name)]
            register["bits"] += 1
            register["mw"] += total
            register["clock"] = max(register["clock"], clock)
            register["load"] = max(register["load"], load)
            register["gate"] = gate
        else:
            groups["logic and buffers"] += dynamic

    lines = []
    lines.append("# Power of %s at typical on the sign-off workload (%.0f ns)"
                 % (report.get("name", signoff_dir), figures["workload_ns"]))
    lines.append("signoff power_mw %.3f clock %.3f sequential %.3f combinational %.3f macro %.3f leakage %.3f"
                 % (figures["power_mw"], figures["clock_power_mw"], figures["sequential_power_mw"],
                    figures["combinational_power_mw"], figures["macro_power_mw"], figures["leakage_power_mw"]))
    total = sum(row[1] for row in power.values())
    lines.append("instances_mw %.3f" % total)
    lines.append("flops %d gated %d share %.1f%%" % (flops, gated, 100.0 * gated / max(flops, 1)))
    lines.append("")
    lines.append("## By group (mW)")
    for group, value in sorted(groups.items(), key=lambda item: -item[1]):
        lines.append("group %-36s %8.3f" % (group.replace(" ", "_"), value))
    lines.append("")
    lines.append("## By unit (cells, mW)")
    for unit, (count, value) in sorted(units.items(), key=lambda item: -item[1][1]):
        lines.append("unit %-30s %6d %8.3f" % (unit.replace(" ", "_"), count, value))

    if len(argv) == 5:
        layout = json.load(open(argv[4]))
        layout_total = sum(entry["total"] for entry in layout) * 1e3
        lines.append("")
        lines.append("layout_tool_total_mw %.3f signoff_total_mw %.3f" % (layout_total, figures["power_mw"]))

    lines.append("")
    lines.append("## Clock gates: share of workload cycles open")
    for net, gate in sorted(gate_of_net.items(), key=lambda item: item[1]):
        open_share = duty(gate + ".GCLK")
        cell_power = power.get(gate, (None, 0.0))[1]
        lines.append("gate %-60s open %6.3f gate_mw %.4f" % (gate, open_share, cell_power))
    lines.append("")
    lines.append("## Registers on the free-running clock: share of cycles in which a bit changes")
    for name, register in sorted(registers.items(), key=lambda item: -item[1]["mw"]):
        if register["gate"] or register["clock"] < 0.99:
            continue
        lines.append("free %-60s bits %4d mw %7.3f changes %6.4f"
                     % (name, register["bits"], register["mw"], register["load"]))
    lines.append("")
    lines.append("## SRAMs: share of cycles selected and written")
    for name, (cell, total_mw, *_rest) in sorted(power.items()):
        if SRAM.match(cell):
            lines.append("sram %-52s selected %6.4f written %6.4f mw %.3f"
                         % (name, rates[name + ".A_MEN"][1], rates[name + ".A_WEN"][1], total_mw))
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (Failure, KeyError, OSError, ValueError) as error:
        print("power_breakdown: %s" % error, file=sys.stderr)
        sys.exit(1)
