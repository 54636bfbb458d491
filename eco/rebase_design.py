#!/usr/bin/env python3
"""Writes the design description of a patched copy: every path that the copy holds is
taken from the copy, the rest (constraints, flow) from the project's root."""
import json
import os
import sys


def rebase(value, root):
    if isinstance(value, str):
        candidate = os.path.join(root, value)
        return candidate if os.path.exists(candidate) else value
    if isinstance(value, list):
        return [rebase(item, root) for item in value]
    return value


def main():
    source, root, target = sys.argv[1:4]
    design = json.load(open(source))
    moved = 0
    for key in ("files", "inc", "spec", "model"):
        design[key] = rebase(design[key], root)
    for key in ("files", "inc", "data"):
        design["bench"][key] = rebase(design["bench"][key], root)
    for key in ("files", "inc", "spec", "model"):
        for path in design[key] if isinstance(design[key], list) else [design[key]]:
            moved += path.startswith(root)
    if not all(path.startswith(root) for path in design["files"] + design["bench"]["files"]):
        sys.exit("rebase_design: a source or bench file is missing from %s" % root)
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("rebase_design: %s written, %d paths taken from %s" % (target, moved, root))


if __name__ == "__main__":
    main()
