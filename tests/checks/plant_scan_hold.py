#!/usr/bin/env python3
"""Copies rtl/ to OUT/rtl with the segmenter's window-end register of the scan stage loading
while the reads hold, and writes OUT/files.f for it.

    python3 tests/checks/plant_scan_hold.py OUT
"""
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TARGET = "fwc_segmenter.sv"
EDITS = (
    ("      scan_ends  <= 8'd0;\n", ""),
    ("        scan_ends <= ends;\n", ""),
    ("  fwc_clock_gate u_scan_gate (",
     "  always_ff @(posedge clk or negedge rst_n) begin\n"
     "    if (!rst_n) begin\n"
     "      scan_ends <= 8'd0;\n"
     "    end else if (region_valid) begin\n"
     "      scan_ends <= ends;\n"
     "    end\n"
     "  end\n"
     "\n"
     "  fwc_clock_gate u_scan_gate ("),
)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: plant_scan_hold.py OUT")
    out = Path(sys.argv[1])
    copy = out / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy)

    segmenter = copy / TARGET
    text = segmenter.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            print(f"FAIL plant: {old.strip()!r} found {text.count(old)} times in rtl/{TARGET}, 1 expected")
            return 1
        text = text.replace(old, new)
    segmenter.write_text(text)

    sources = []
    for line in (ROOT / "rtl" / "files.f").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            sources.append(str(copy / Path(line).name))
    (out / "files.f").write_text("".join(s + "\n" for s in sources))
    print(f"plant: scan_ends loads while the reads hold in {segmenter}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
