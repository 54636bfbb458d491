#!/usr/bin/env python3
"""Copies the ECO 2 RTL named by a source list to OUT/rtl with the MAD floor raised from
0x0010 to 0x0011, and writes OUT/rtl/files.f for it.

    python3 tests/lockstep/plant_mad_floor.py FILES OUT

Relative entries of FILES are taken from the folder above the list's own, as the lockstep
runner takes them.
"""
import re
import shutil
import sys
from pathlib import Path

TARGET = "fwc_noise.sv"
FLOOR = re.compile(r"(assign\s+mad_floored\s*=\s*)\(\s*noise_mad\s*\[\s*15\s*:\s*4\s*\]\s*==\s*12'd0\s*\)"
                   r"(\s*\?\s*)16'h0010(\s*:\s*noise_mad\s*;)")
RAISED = r"\1(noise_mad < 16'h0011)\g<2>16'h0011\3"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_mad_floor.py FILES OUT")
    listing = Path(sys.argv[1])
    out = Path(sys.argv[2])
    if not listing.is_file():
        print(f"FAIL plant: no source list {listing}")
        return 1
    root = listing.parent.parent

    sources = []
    for line in listing.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            path = Path(line) if Path(line).is_absolute() else root / line
            if not path.is_file():
                print(f"FAIL plant: {listing} names {line}, which is not at {path}")
                return 1
            sources.append(path)

    copy = out / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for path in sources:
        shutil.copy(path, copy / path.name)

    noise = copy / TARGET
    if not noise.is_file():
        print(f"FAIL plant: {listing} lists no {TARGET}")
        return 1
    planted, count = FLOOR.subn(RAISED, noise.read_text())
    if count != 1:
        print(f"FAIL plant: the floor of mad_floored found {count} times in {TARGET}, 1 expected")
        return 1
    noise.write_text(planted)

    (copy / "files.f").write_text("".join(f"rtl/{path.name}\n" for path in sources))
    print(f"plant: MAD floor 0x0011 in {noise}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
