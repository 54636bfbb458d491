#!/usr/bin/env python3
"""Copies rtl/ to OUT/rtl with the enable of the fit pipe's stage-9 clock gate one clk cycle
late, and writes OUT/files.f for it.

    python3 tests/lockstep/plant_gate_delay.py OUT
"""
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TARGET = "fwc_fit_pipe.sv"
STAGE = 9
GATE = re.compile(r"(\n[ \t]*)(for\s*\(genvar\s+stage\b[^)]*\)\s*begin\s*:\s*g_stage_gate\b"
                  r"(?:(?!\bend\b).)*?\.enable\s*\(\s*)stage_enable\[stage\](\s*\))", flags=re.DOTALL)
LATE = (f"\n  logic stage_enable_late;\n"
        f"  always_ff @(posedge clk) stage_enable_late <= stage_enable[{STAGE}];\n")
LATE_ENABLE = f"stage == {STAGE} ? stage_enable_late : stage_enable[stage]"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: plant_gate_delay.py OUT")
    out = Path(sys.argv[1])
    copy = out / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy)

    pipe = copy / TARGET
    text = pipe.read_text()
    planted, count = GATE.subn(lambda m: LATE + m.group(1) + m.group(2) + LATE_ENABLE + m.group(3), text)
    if count != 1:
        print(f"FAIL plant: g_stage_gate with enable stage_enable[stage] found {count} times in rtl/{TARGET}, 1 expected")
        return 1
    pipe.write_text(planted)

    sources = []
    for line in (ROOT / "rtl" / "files.f").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            sources.append(str(copy / Path(line).name))
    (out / "files.f").write_text("".join(s + "\n" for s in sources))
    print(f"plant: enable of g_stage_gate[{STAGE}].u_gate one clk cycle late in {pipe}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
