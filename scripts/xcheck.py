#!/usr/bin/env python3
import json
import os
import re
import shlex
import subprocess
import sys

USAGE = "usage: xcheck.py netlist NETLIST OUT_DIR | rtl DESIGN_JSON OUT_DIR   " \
        "(simulator command in CHECK_SIM)"
CYCLES = 400
SIGNALS = ["m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
           "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"]
WIDTHS = [1, 1, 1, 1, 1, 2, 1, 1, 2]
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
]


def sources(kind, path):
    if kind == "netlist":
        if not os.path.isfile(path):
            raise OSError("%s is missing" % path)
        return [os.path.abspath(path)]
    design = json.load(open(path))
    root = os.path.dirname(os.path.abspath(path))
    files = [os.path.join(root, name) for name in design["files"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if not files or missing:
        raise OSError("RTL files missing: %s" % (" ".join(missing) or "none listed"))
    return files


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("netlist", "rtl"):
        sys.exit(USAGE)
    kind, design, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    command = os.environ.get("CHECK_SIM", "").strip()
    if not command:
        print("FAIL xcheck (%s): CHECK_SIM is not set, so the simulator cannot run" % kind)
        return 1

    # SIMULATION
    files = os.path.join(out_dir, "xcheck_%s.f" % kind)
    with open(files, "w") as listing:
        for model in MODELS:
            listing.write(os.path.join(KIT, model) + "\n")
        for name in sources(kind, design):
            listing.write(name + "\n")
        listing.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck.sv") + "\n")
    record_file = os.path.join(out_dir, "xcheck_%s.record" % kind)
    log = os.path.join(out_dir, "xcheck_%s.log" % kind)
    if os.path.exists(record_file):
        os.remove(record_file)
    arguments = shlex.split(command) + ["-f", files, "--top", "xcheck_tb",
                                        "+record=" + record_file, "+cycles=%d" % CYCLES]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(arguments, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=1800).returncode
        except subprocess.TimeoutExpired:
            print("FAIL xcheck (%s): the simulation ran out of time, see %s" % (kind, log))
            return 1
    if status != 0:
        print("FAIL xcheck (%s): the simulator exited with %d, see %s" % (kind, status, log))
        return 1

    # RECORD
    lines = open(record_file).read().split("\n")[:-1] if os.path.exists(record_file) else []
    shape = re.compile(r"(\d+) " + " ".join(r"([01xXzZ]{%d})" % width for width in WIDTHS) + "$")
    unknown = {signal: [] for signal in SIGNALS}
    for cycle, line in enumerate(lines):
        found = shape.match(line)
        if not found or int(found.group(1)) != cycle:
            print("FAIL xcheck (%s): unparsed record line %d '%s'" % (kind, cycle, line))
            return 1
        for signal, value in zip(SIGNALS, found.groups()[1:]):
            if re.search("[xXzZ]", value):
                unknown[signal].append(cycle)
    if len(lines) != CYCLES:
        print("FAIL xcheck (%s): %d cycles recorded of %d, see %s" % (kind, len(lines), CYCLES, log))
        return 1

    bad = {signal: cycles for signal, cycles in unknown.items() if cycles}
    for signal, cycles in bad.items():
        print("xcheck (%s): %s unknown in %d cycles, first in cycle %d after release"
              % (kind, signal, len(cycles), cycles[0]))
    if bad:
        print("FAIL xcheck (%s): %d of %d control outputs unknown after reset release"
              % (kind, len(bad), len(SIGNALS)))
        return 1
    print("PASS xcheck (%s): all %d control outputs are 0 or 1 in each of %d cycles after reset "
          "release" % (kind, len(SIGNALS), CYCLES))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL xcheck: %s" % error)
        sys.exit(1)
