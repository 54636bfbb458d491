#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from lef_compare import edge_of, plain, read_lef  # noqa: E402

RECT = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;")


def pin_block(text, name):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not match:
        sys.exit("plant_lef: no PIN %s" % name)
    return match


def port_block(block, name):
    match = re.search(r"^    PORT\n.*?^    END\n", block, re.M | re.S)
    if not match:
        sys.exit("plant_lef: PIN %s has no PORT" % name)
    return match


def move(text, lef, name, pitch_x, pitch_y):
    """Moves the pin's first rectangle by one track along its edge, to a side where it
    passes no other pin, so that only its shape differs."""
    macro = read_lef(lef)
    pins = {pin["name"]: pin for pin in macro["pins"]}
    edge, position = edge_of(pins[name]["shapes"][0], macro)
    layer = pins[name]["shapes"][0][1]
    others = []
    for pin in macro["pins"]:
        found = edge_of(pin["shapes"][0], macro) if pin["shapes"] and pin["name"] != name else None
        if found and found[0] == edge:
            others.append((found[1], pin["shapes"][0][1], pin["name"]))

    def order(at):
        return [entry[2] for entry in sorted(others + [(at, layer, name)])]

    pitch = pitch_y if edge in ("left", "right") else pitch_x
    length = macro["size"][1] if edge in ("left", "right") else macro["size"][0]
    for step in (pitch, -pitch):
        if 0 < position + step < length and order(position + step) == order(position):
            break
    else:
        sys.exit("plant_lef: no track beside %s keeps the order along the %s edge" % (name, edge))
    dx, dy = (Decimal(0), step) if edge in ("left", "right") else (step, Decimal(0))

    block = pin_block(text, name)
    port = port_block(block.group(0), name)
    rect = RECT.search(port.group(0))
    x1, y1, x2, y2 = (Decimal(value) for value in rect.groups())
    moved = "RECT  %s %s %s %s ;" % tuple(plain(value) for value in (x1 + dx, y1 + dy, x2 + dx, y2 + dy))
    new_port = port.group(0)[:rect.start()] + moved + port.group(0)[rect.end():]
    new_block = block.group(0)[:port.start()] + new_port + block.group(0)[port.end():]
    print("plant_lef: %s moved by (%s, %s) um on the %s edge" % (name, plain(dx), plain(dy), edge))
    return text[:block.start()] + new_block + text[block.end():]


def swap_ports(text, first, second):
    one, other = pin_block(text, first), pin_block(text, second)
    one_port, other_port = port_block(one.group(0), first), port_block(other.group(0), second)
    blocks = {
        first: one.group(0)[:one_port.start()] + other_port.group(0) + one.group(0)[one_port.end():],
        second: other.group(0)[:other_port.start()] + one_port.group(0) + other.group(0)[other_port.end():],
    }
    print("plant_lef: the pin shapes of %s and %s exchanged" % (first, second))
    return exchange(text, one, other, blocks[first], blocks[second])


def swap_listing(text, first, second):
    one, other = pin_block(text, first), pin_block(text, second)
    print("plant_lef: %s and %s exchanged in the pin list" % (first, second))
    return exchange(text, one, other, other.group(0), one.group(0))


def exchange(text, one, other, new_one, new_other):
    if one.start() > other.start():
        one, other, new_one, new_other = other, one, new_other, new_one
    return text[:one.start()] + new_one + text[one.end():other.start()] + new_other + text[other.end():]


def main():
    parser = argparse.ArgumentParser(description="Plants one fault into a copy of a block's abstract.")
    parser.add_argument("fault", choices=("move", "swap", "relist"))
    parser.add_argument("pins", nargs="+")
    parser.add_argument("--pitch-x", type=Decimal, default=Decimal("0.48"))
    parser.add_argument("--pitch-y", type=Decimal, default=Decimal("0.42"))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    if args.fault == "move" and len(args.pins) == 1:
        planted = move(text, args.lef, args.pins[0], args.pitch_x, args.pitch_y)
    elif args.fault == "swap" and len(args.pins) == 2:
        planted = swap_ports(text, *args.pins)
    elif args.fault == "relist" and len(args.pins) == 2:
        planted = swap_listing(text, *args.pins)
    else:
        sys.exit("plant_lef: %s takes %s" % (args.fault, "one pin" if args.fault == "move" else "two pins"))
    if planted == text:
        sys.exit("plant_lef: the fault left the file unchanged")
    with open(args.out, "w") as handle:
        handle.write(planted)


if __name__ == "__main__":
    main()
