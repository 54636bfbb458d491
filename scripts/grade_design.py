#!/usr/bin/env python3
"""Writes the design description of a speed grade from design.json: the same sources,
bench and macros, with the grade's clock periods and functional constraints."""
import argparse
import json
import sys


def grade_design(design, period_ns, sdc):
    graded = json.loads(json.dumps(design))
    base = graded["clocks"][0]["period_ns"]
    for clock in graded["clocks"]:
        ratio = clock["period_ns"] / base
        clock["period_ns"] = round(period_ns * ratio, 3)
        clock["target_ns"] = round(period_ns * ratio, 3)
    graded["flow"]["sdc"] = [sdc]
    return graded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the output instead of writing it")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    design = json.load(open(args.source))
    text = json.dumps(grade_design(design, args.period, args.sdc), indent=2) + "\n"
    if args.check:
        try:
            current = open(args.output).read()
        except OSError as error:
            sys.exit("FAIL grade_design: %s" % error)
        if current != text:
            sys.exit("FAIL grade_design: %s differs from %s at %.3f ns, run make grade-designs"
                     % (args.output, args.source, args.period))
        print("PASS grade_design: %s follows %s" % (args.output, args.source))
        return
    with open(args.output, "w") as handle:
        handle.write(text)
    print("grade_design: %s written" % args.output)


if __name__ == "__main__":
    main()
