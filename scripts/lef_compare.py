#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from decimal import Decimal, InvalidOperation

SKIPPED_PIN_STATEMENTS = re.compile(r"^ANTENNA[A-Z]*$")
EDGES = ("bottom", "right", "top", "left")


class ReadError(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ReadError("%s: %r is not a number" % (where, text))


def plain(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "") else text


def shape_text(shape):
    return " ".join([shape[0], shape[1]] + [plain(value) for value in shape[2]])


# LEF READER
# Every statement in the outline, the pins and the obstructions is read. A statement
# that is not known stops the comparison, so that nothing is skipped unseen.
class LefReader:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                for word in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.words.append((line_number, word))
        self.position = 0

    def where(self):
        line = self.words[min(self.position, len(self.words)) - 1][0] if self.words else 0
        return "%s:%d" % (self.path, line)

    def next(self):
        if self.position >= len(self.words):
            raise ReadError("%s: the file ends inside a statement or block" % self.path)
        self.position += 1
        return self.words[self.position - 1][1]

    def done(self):
        return self.position >= len(self.words)

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def fail(self, message):
        raise ReadError("%s: %s" % (self.where(), message))


def read_geometry(reader):
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        words = reader.statement()
        if word == "LAYER":
            if len(words) != 1:
                reader.fail("LAYER with options %s is not read" % " ".join(words[1:]))
            layer = words[0]
            continue
        if word not in ("RECT", "POLYGON"):
            reader.fail("%s %s is not read" % (word, " ".join(words)))
        if layer is None:
            reader.fail("%s before any LAYER" % word)
        values = [number(value, reader.where()) for value in words]
        if word == "RECT" and len(values) == 4:
            x1, y1, x2, y2 = values
            shapes.append(("rect", layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
            shapes.append(("polygon", layer, tuple(values)))
        else:
            reader.fail("%s %s is not read" % (word, " ".join(words)))


def read_pin(reader, name):
    pin = {"name": name, "direction": "-", "use": "-", "shape": "-", "shapes": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                reader.fail("PIN %s ends with another name" % name)
            return pin
        if word == "PORT":
            pin["shapes"].extend(read_geometry(reader))
            continue
        words = reader.statement()
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin[word.lower()] = "_".join(words)
        elif not SKIPPED_PIN_STATEMENTS.match(word):
            reader.fail("PIN statement %s is not read" % word)


def read_lef(path):
    reader = LefReader(path)
    macros = []
    while not reader.done():
        word = reader.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif word == "UNITS":
            while reader.next() != "END":
                reader.statement()
            if reader.next() != "UNITS":
                reader.fail("UNITS ends badly")
        elif word == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif word == "END" and reader.next() == "LIBRARY":
            if not reader.done():
                reader.fail("text after END LIBRARY")
        else:
            reader.fail("statement %s is not read" % word)
    if len(macros) != 1:
        raise ReadError("%s: %d macros, expected exactly one" % (path, len(macros)))
    return macros[0]


def read_macro(reader, name):
    macro = {"name": name, "class": "-", "origin": (Decimal(0), Decimal(0)), "size": None,
             "pins": [], "obs": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                reader.fail("MACRO %s ends with another name" % name)
            break
        if word == "PIN":
            macro["pins"].append(read_pin(reader, reader.next()))
            continue
        if word == "OBS":
            macro["obs"].extend(read_geometry(reader))
            continue
        words = reader.statement()
        if word == "CLASS":
            macro["class"] = " ".join(words)
        elif word == "ORIGIN" and len(words) == 2:
            macro["origin"] = tuple(number(value, reader.where()) for value in words)
        elif word == "SIZE" and len(words) == 3 and words[1] == "BY":
            macro["size"] = (number(words[0], reader.where()), number(words[2], reader.where()))
        elif word not in ("FOREIGN", "SYMMETRY", "SITE"):
            reader.fail("MACRO statement %s is not read" % word)
    if macro["size"] is None:
        reader.fail("MACRO %s has no SIZE" % name)
    return macro


# REFERENCE FILE
def write_reference(macro, source, lef_path, path):
    digest = hashlib.sha256(open(lef_path, "rb").read()).hexdigest()
    lines = [
        "# Written by scripts/lef_compare.py extract from %s. Do not edit." % source,
        "# source sha256 %s" % digest,
        "source %s" % source,
        "macro %s" % macro["name"],
        "class %s" % macro["class"],
        "origin %s %s" % tuple(plain(value) for value in macro["origin"]),
        "size %s %s" % tuple(plain(value) for value in macro["size"]),
    ]
    for pin in macro["pins"]:
        lines.append("pin %s %s %s %s" % (pin["name"], pin["direction"], pin["use"], pin["shape"]))
        lines.extend(shape_text(shape) for shape in pin["shapes"])
    lines.append("obs")
    lines.extend(shape_text(shape) for shape in macro["obs"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_reference(path):
    macro = {"pins": [], "obs": []}
    shapes = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = "%s:%d" % (path, line_number)
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key in ("rect", "polygon") and shapes is not None and len(words) >= 6:
                values = tuple(number(value, where) for value in words[2:])
                if key == "rect" and len(values) != 4:
                    raise ReadError("%s: a rect has four values" % where)
                shapes.append((key, words[1], values))
            elif key == "source":
                macro["source"] = line.split(None, 1)[1].strip()
            elif key in ("macro", "class") and len(words) == 2:
                macro[key] = words[1]
            elif key in ("origin", "size") and len(words) == 3:
                macro[key] = (number(words[1], where), number(words[2], where))
            elif key == "pin" and len(words) == 5:
                pin = dict(zip(("name", "direction", "use", "shape"), words[1:]), shapes=[])
                macro["pins"].append(pin)
                shapes = pin["shapes"]
            elif key == "obs" and len(words) == 1:
                shapes = macro["obs"]
            else:
                raise ReadError("%s: line not read: %s" % (where, line.strip()))
    for key in ("source", "macro", "class", "origin", "size"):
        if key not in macro:
            raise ReadError("%s: no %s line" % (path, key))
    return macro


# COMPARISON
def edge_of(shape, macro):
    if shape[0] != "rect":
        return None
    x1, y1, x2, y2 = shape[2]
    right, top = macro["size"]
    if x1 == 0:
        return "left", (y1 + y2) / 2
    if x2 == right:
        return "right", (y1 + y2) / 2
    if y1 == 0:
        return "bottom", (x1 + x2) / 2
    if y2 == top:
        return "top", (x1 + x2) / 2
    return None


def edge_orders(macro, names):
    orders = {edge: [] for edge in EDGES}
    for pin in macro["pins"]:
        if pin["name"] not in names or pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            found = edge_of(shape, macro)
            if found:
                orders[found[0]].append((found[1], shape[1], pin["name"]))
                break
    return {edge: [name for _, _, name in sorted(pins)] for edge, pins in orders.items()}


def first_difference(expected, found):
    places = [index for index, (one, other) in enumerate(zip(expected, found)) if one != other]
    return len(places), places[0] if places else None


def describe_shapes(shapes, limit=3):
    text = ", ".join(shape_text(shape) for shape in shapes[:limit])
    return text + (" and %d more" % (len(shapes) - limit) if len(shapes) > limit else "")


def compare(reference, macro):
    failures = []
    notes = []
    for key in ("macro", "class"):
        found = macro["name"] if key == "macro" else macro["class"]
        if found != reference[key]:
            failures.append("%s: %s, expected %s" % (key, found, reference[key]))
    for key in ("origin", "size"):
        if macro[key] != reference[key]:
            failures.append("%s: %s by %s um, expected %s by %s um" % (
                key, plain(macro[key][0]), plain(macro[key][1]),
                plain(reference[key][0]), plain(reference[key][1])))

    # Pin list
    expected_pins = {pin["name"]: pin for pin in reference["pins"]}
    found_pins = {pin["name"]: pin for pin in macro["pins"]}
    for name in expected_pins:
        if name not in found_pins:
            failures.append("pin %s: missing" % name)
    for name in found_pins:
        if name not in expected_pins:
            failures.append("pin %s: not in the reference" % name)
    listed = [pin["name"] for pin in macro["pins"]]
    for name in sorted(set(name for name in listed if listed.count(name) > 1)):
        failures.append("pin %s: listed %d times" % (name, listed.count(name)))
    common = set(expected_pins) & set(found_pins)
    expected_order = [pin["name"] for pin in reference["pins"] if pin["name"] in common]
    found_order = [pin["name"] for pin in macro["pins"] if pin["name"] in common]
    moved, place = first_difference(expected_order, found_order)
    if moved:
        failures.append("order: %d pins are listed in other places, first place %d holds %s, expected %s"
                        % (moved, place + 1, found_order[place], expected_order[place]))

    # Pins and their shapes
    differing_groups = {}
    for name in expected_order:
        expected, found = expected_pins[name], found_pins[name]
        for key in ("direction", "use", "shape"):
            if found[key] != expected[key]:
                failures.append("pin %s: %s %s, expected %s" % (name, key, found[key], expected[key]))
        expected_shapes, found_shapes = sorted(expected["shapes"]), sorted(found["shapes"])
        if expected_shapes == found_shapes:
            continue
        group = name.split("[")[0]
        differing_groups[group] = differing_groups.get(group, 0) + 1
        if (len(expected_shapes) == len(found_shapes) == 1 and expected_shapes[0][0] == found_shapes[0][0] == "rect"
                and expected_shapes[0][1] == found_shapes[0][1]):
            old, new = expected_shapes[0][2], found_shapes[0][2]
            dx, dy = new[0] - old[0], new[1] - old[1]
            if new[2] - new[0] == old[2] - old[0] and new[3] - new[1] == old[3] - old[1]:
                failures.append("shape %s: %s is moved by (%s, %s) um from %s"
                                % (name, shape_text(found_shapes[0]), plain(dx), plain(dy),
                                   shape_text(expected_shapes[0])))
                continue
        only_found = [shape for shape in found_shapes if shape not in expected_shapes]
        only_expected = [shape for shape in expected_shapes if shape not in found_shapes]
        failures.append("shape %s: %s, expected %s" % (
            name, describe_shapes(only_found) or "no other shape", describe_shapes(only_expected) or "no other shape"))

    # Order along each edge
    expected_edges = edge_orders(reference, common)
    found_edges = edge_orders(macro, common)
    for edge in EDGES:
        expected, found = expected_edges[edge], found_edges[edge]
        if expected == found:
            continue
        if sorted(expected) != sorted(found):
            failures.append("edge %s: %d pins, expected %d, and %d of the reference's pins are elsewhere"
                            % (edge, len(found), len(expected), len(set(expected) - set(found))))
        else:
            moved, place = first_difference(expected, found)
            failures.append("edge %s: %d of %d pins stand in other places along the edge, first place %d holds %s, "
                            "expected %s" % (edge, moved, len(expected), place + 1, found[place], expected[place]))

    # Obstructions
    expected_obs, found_obs = sorted(reference["obs"]), sorted(macro["obs"])
    if expected_obs == found_obs:
        notes.append("obstructions: the same %d shapes" % len(found_obs))
    else:
        only_found = [shape for shape in found_obs if shape not in expected_obs]
        only_expected = [shape for shape in expected_obs if shape not in found_obs]
        notes.append("obstructions: %d shapes not in the reference (%s), %d of the reference's missing (%s)"
                     % (len(only_found), describe_shapes(only_found), len(only_expected),
                        describe_shapes(only_expected)))
    for group, count in sorted(differing_groups.items()):
        total = sum(1 for name in common if name.split("[")[0] == group)
        notes.append("pins with other shapes: %s %d of %d" % (group, count, total))
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description="Compares a block's abstract with a reference of its outline and pins.")
    commands = parser.add_subparsers(dest="command", required=True)
    extract = commands.add_parser("extract", help="write the reference from a LEF")
    extract.add_argument("--source", required=True, help="what the LEF is, for the reference's header")
    extract.add_argument("lef")
    extract.add_argument("reference")
    check = commands.add_parser("compare", help="compare a LEF with the reference")
    check.add_argument("reference")
    check.add_argument("lef")
    args = parser.parse_args()

    try:
        if args.command == "extract":
            macro = read_lef(args.lef)
            write_reference(macro, args.source, args.lef, args.reference)
            print("lef_compare: %s written with %d pins and %d pin shapes" % (
                args.reference, len(macro["pins"]), sum(len(pin["shapes"]) for pin in macro["pins"])))
            return 0
        reference = read_reference(args.reference)
        macro = read_lef(args.lef)
    except (OSError, ReadError) as error:
        print("ERROR lef_compare: %s" % error)
        return 2

    failures, notes = compare(reference, macro)
    for line in failures:
        print("FAIL %s" % line)
    for line in notes:
        print("INFO %s" % line)
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"])
    if failures:
        print("lef_compare: %s differs from %s in %d %s" % (
            args.lef, reference["source"], len(failures), "point" if len(failures) == 1 else "points"))
        return 1
    print("lef_compare: %s has the outline, the %d pins in their order and the %d pin shapes of %s"
          % (args.lef, len(reference["pins"]), shapes, reference["source"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
