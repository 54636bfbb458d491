#!/usr/bin/env python3
import re
import sys

# The chip's TopMetal2 straps are taken to cross the TopMetal1 straps every 150 um.
PITCH_UM = 150.0
STRIPE = re.compile(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def straps(text, net):
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    start = re.search(r"^\s*- %s\b" % net, section, re.M)
    if not start:
        sys.exit("power_sources: no special net %s" % net)
    body = section[start.start():]
    body = body[:body.index(";\n")]
    found = []
    for width, x1, y1, x2, y2 in STRIPE.findall(body):
        x2 = x1 if x2 == "*" else x2
        if x1 != x2:
            continue
        found.append((int(x1), int(y1), int(y2)))
    if not found:
        sys.exit("power_sources: %s has no TopMetal1 straps" % net)
    return sorted(found)


def main(def_path, toml_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lines = [
        "# Written by scripts/power_sources.py from the floorplan DEF. Rerun it after an",
        "# outline change (make power-sources); the floorplan check compares the two.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = []
        for x, y1, y2 in straps(text, net):
            y = min(y1, y2) + PITCH_UM * units / 2
            while y <= max(y1, y2):
                points.append('["TopMetal1", %.2f, %.2f]' % (x / units, y / units))
                y += PITCH_UM * units
        lines.append("sources.%s = [\n    %s,\n]" % (net, ",\n    ".join(points)))
    open(toml_path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:3])
