#!/usr/bin/env python3
import os
import sys

USAGE = "usage: cell_classes.py TABLE STAGE.tsv..."
STAGES = {
    "synth": "Synthesis",
    "2_place": "Placement",
    "3_cts": "Clock tree",
    "4_route": "Routing",
    "4_eco": "ECO",
    "5_final": "Final",
    "6_eco": "ECO 1",
}
CLASSES = [
    ("flops", "flops"),
    ("logic", "logic"),
    ("clock_gates", "clock gates"),
    ("tie_cells", "tie cells"),
    ("delay_cells", "delay cells"),
    ("clock_tree", "clock-tree buffers"),
    ("reset_tree", "reset-tree buffers"),
    ("scan_enable_tree", "scan-enable tree buffers"),
    ("repair_buffers", "repair buffers and inverters"),
    ("antenna", "antenna cells"),
    ("spare_cells", "spare cells"),
]
BUFFERS = ("clock_tree", "reset_tree", "scan_enable_tree", "repair_buffers")
EXCLUDED = [("sram", "SRAM macros"), ("fill", "fill"), ("decap", "decap")]
NOTES = [
    "Area is the LEF width times height of each master.",
    "The total leaves out fill, decap and the SRAM macros.",
    "A delay cell on a clock net, such as the cfg_clk root balance cells, counts as a "
    "clock-tree buffer and not as a delay cell.",
    "Buffers and inverters is the sum of the clock-tree, reset-tree, scan-enable tree and repair rows.",
    "Spare cells count whether an ECO uses them or not. The ties of their inputs count as tie cells.",
]


class Failure(Exception):
    pass


def read_stage(path):
    """Cells and area of each class from one stage's TSV, and the input it was read from."""
    source = None
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# input "):
        raise Failure("%s does not start with its input line" % path)
    source = lines[0][len("# input "):]
    if lines[1].split("\t") != ["class", "cells", "area_um2"]:
        raise Failure("%s has no header line" % path)
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 3:
            raise Failure("%s line %d cannot be parsed: %r" % (path, number, line))
        rows[fields[0]] = (int(fields[1]), float(fields[2]))

    expected = [name for name, _ in CLASSES] + ["total"] + [name for name, _ in EXCLUDED]
    if sorted(rows) != sorted(expected):
        raise Failure("%s has the rows %s, expected %s" % (path, " ".join(rows), " ".join(expected)))
    cells = sum(rows[name][0] for name, _ in CLASSES)
    area = sum(rows[name][1] for name, _ in CLASSES)
    if cells != rows["total"][0] or abs(area - rows["total"][1]) > 0.01:
        raise Failure("%s: the classes add up to %d cells and %.3f um2, the total says %d and %.3f"
                      % (path, cells, area, *rows["total"]))
    if cells == 0:
        raise Failure("%s has no standard cells" % path)
    rows["buffers"] = tuple(sum(rows[name][column] for name in BUFFERS) for column in (0, 1))
    return source, rows


def table(title, headings, body):
    """A simple reStructuredText table with a title line above it."""
    widths = [max(len(row[column]) for row in [headings] + body) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [title, "", rule, line(headings), rule] + [line(row) for row in body] + [rule, ""]


def main():
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    output = sys.argv[1]
    stages = []
    for path in sys.argv[2:]:
        name = os.path.splitext(os.path.basename(path))[0]
        if name not in STAGES:
            raise Failure("%s is no known stage, expected one of %s" % (path, ", ".join(STAGES)))
        stages.append((name, *read_stage(path)))

    headings = ["Class"] + [STAGES[name] for name, _, _ in stages]
    summed = CLASSES + [("total", "total"), ("buffers", "buffers and inverters")]
    shared = CLASSES + [("buffers", "buffers and inverters")]

    def values(rows, column, share):
        body = []
        for key, label in rows:
            row = [label]
            for _, _, counts in stages:
                value = counts[key][column]
                if share:
                    row.append("%.1f" % (100.0 * value / counts["total"][column]))
                else:
                    row.append("{:,.0f}".format(value))
            body.append(row)
        return body

    lines = ["Inputs:", ""]
    lines += ["- %s: ``%s``" % (STAGES[name], source) for name, source, _ in stages]
    lines.append("")
    lines += table("Cells:", headings, values(summed + EXCLUDED, 0, False))
    lines += table("Share of the total cells (%):", headings, values(shared, 0, True))
    lines += table("Area (um2):", headings, values(summed + EXCLUDED, 1, False))
    lines += table("Share of the total area (%):", headings, values(shared, 1, True))
    lines += ["Notes:", ""] + ["- %s" % note for note in NOTES]
    text = "\n".join(lines) + "\n"

    with open(output, "w") as report:
        report.write(text)
    print(text, end="")
    final_name, _, final = stages[-1]
    print("PASS cell_classes: %s %d cells, %.0f um2 without fill, decap and SRAMs, table in %s"
          % (STAGES[final_name], final["total"][0], final["total"][1], output))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError) as error:
        print("FAIL cell_classes: %s" % error)
        sys.exit(1)
