#!/usr/bin/env python3
"""Coupling of the nets whose names match a pattern, from a SPEF file.

    net_coupling.py SPEF PATTERN --liberty LIB [--top N] [--supply V]

For each net: its wire capacitance, the input pins' capacitance from the Liberty file, the
part of the wire's capacitance coupled to other nets, and the glitch that full charge
sharing would give (coupled over wire and pins, as a share of the supply and in mV), with
its largest neighbours. The nets are listed by coupled share, largest first.
"""
import argparse
import fnmatch
import re
import sys


def pin_capacitances(path):
    """Input pin capacitance of every cell, in pF, from a Liberty file."""
    table = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
            if match and cell and pin and (cell, pin) not in table:
                table[(cell, pin)] = float(match.group(1))
    if not table:
        sys.exit(f"net_coupling: no pin capacitance in {path}")
    return table


def node_name(names, node):
    """A net's internal node reads as the net; a pin as instance:pin."""
    base, _, rest = node.partition(":")
    name = names.get(base, base)
    return name if not rest or rest.isdigit() else f"{name}:{rest}"


def parse(path, pattern):
    names = {}
    unit = None
    nets = {}
    pins = set()
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale = {"PF": 1.0, "FF": 1e-3}.get(fields[2].upper())
                if scale is None:
                    sys.exit(f"net_coupling: unknown capacitance unit {fields[2]}")
                unit = float(fields[1]) * scale
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1].replace("\\", "")
            elif key == "*D_NET":
                section = None
                name = names.get(fields[1], fields[1])
                current = None
                pins = set()
                if fnmatch.fnmatchcase(name, pattern):
                    current = nets[name] = {"total": float(fields[2]), "coupled": 0.0, "neighbours": {},
                                           "loads": []}
            elif key == "*CAP":
                section = "cap"
            elif key in ("*RES", "*CONN"):
                section = key
            elif section == "*CONN" and current is not None and key in ("*I", "*P"):
                pins.add(fields[1])
                if key == "*I" and fields[2] == "I":
                    if "*D" not in fields:
                        sys.exit(f"net_coupling: no cell named for pin {fields[1]} of {name}")
                    current["loads"].append((fields[fields.index("*D") + 1], fields[1].rpartition(":")[2]))
            elif key == "*END":
                current = None
                section = None
            elif section == "cap" and current is not None:
                if len(fields) == 4:
                    value = float(fields[3])
                    first, second = (node_name(names, node) for node in fields[1:3])
                    neighbour = second if fields[1] in pins or first == name else first
                    current["coupled"] += value
                    current["neighbours"][neighbour] = current["neighbours"].get(neighbour, 0.0) + value
                elif len(fields) != 3:
                    sys.exit(f"net_coupling: unparsed capacitance line in {name}: {line.strip()}")
    if unit is None:
        sys.exit(f"net_coupling: {path} gives no *C_UNIT")
    if not nets:
        sys.exit(f"net_coupling: no net of {path} matches {pattern}")
    return unit, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("pattern")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", type=int, default=0)
    parser.add_argument("--supply", type=float, default=1.2)
    args = parser.parse_args()

    unit, nets = parse(args.spef, args.pattern)
    pins = pin_capacitances(args.liberty)
    rows = []
    for name, net in nets.items():
        wire = net["total"] * unit * 1000.0
        load = 0.0
        for cell, pin in net["loads"]:
            if (cell, pin) not in pins:
                sys.exit(f"net_coupling: {cell}/{pin} of {name} has no capacitance in {args.liberty}")
            load += pins[(cell, pin)] * 1000.0
        coupled = net["coupled"] * unit * 1000.0
        share = coupled / (wire + load) if wire + load > 0 else 0.0
        rows.append((share, name, wire, load, coupled, net["neighbours"]))
    rows.sort(key=lambda row: -row[0])
    if args.top:
        rows = rows[:args.top]
    print(f"{'net':20s} {'wire_fF':>8s} {'pins_fF':>8s} {'coupled_fF':>10s} {'share':>6s} {'glitch_mV':>9s}  "
          "largest neighbours (fF)")
    for share, name, wire, load, coupled, neighbours in rows:
        largest = sorted(neighbours.items(), key=lambda item: -item[1])[:3]
        listed = ", ".join(f"{other} {value * unit * 1000.0:.2f}" for other, value in largest)
        print(f"{name:20s} {wire:8.2f} {load:8.2f} {coupled:10.2f} {share:6.3f} {share * args.supply * 1000.0:9.1f}  "
              f"{listed}")
    print(f"net_coupling: {len(nets)} nets match {args.pattern}, supply {args.supply} V")


if __name__ == "__main__":
    main()
