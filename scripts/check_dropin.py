#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_dropin.py  Grade pins and upper supply straps against 1.0
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter

SUPPLIES = ("VDD", "VSS")
STRAP_LAYERS = ("M8", "M9")
SHOWN = 5
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
# Coordinates are kept in tenths of a nanometre, so that equal values compare
# equal whatever the database unit of each file
def lef_number(text, where):
    try:
        return round(float(text) * 10000)
    except ValueError:
        raise ReadError("%s: %r is not a number" % (where, text))


def read_abstract(path):
    macros = []
    size = None
    pins = {}
    pin = None
    layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(str(error))
    for number, line in enumerate(lines, 1):
        where = "%s line %d" % (path, number)
        fields = line.replace(";", " ").split()
        if not fields or fields[0].startswith("#"):
            continue
        keyword = fields[0]
        if pin is None:
            if keyword == "MACRO" and len(fields) == 2:
                macros.append(fields[1])
            elif keyword == "SIZE" and macros:
                if len(fields) != 4 or fields[2] != "BY":
                    raise ReadError("%s: SIZE not read" % where)
                size = (lef_number(fields[1], where), lef_number(fields[3], where))
            elif keyword == "PIN" and len(fields) == 2:
                pin = fields[1]
                if pin in pins:
                    raise ReadError("%s: pin %s given twice" % (where, pin))
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
                layer = None
            continue

        if keyword == "DIRECTION":
            pins[pin]["direction"] = fields[1]
        elif keyword == "USE":
            pins[pin]["use"] = fields[1]
        elif keyword == "LAYER":
            layer = fields[1]
        elif keyword == "RECT":
            if layer is None or len(fields) not in (5, 7):
                raise ReadError("%s: RECT of %s not read" % (where, pin))
            box = tuple(lef_number(value, where) for value in fields[-4:])
            pins[pin]["shapes"][(layer, box)] += 1
        elif keyword == "END" and fields[1:] == [pin]:
            pin = None
        elif keyword in ("PORT", "END", "SHAPE", "CLASS") or keyword.startswith("ANTENNA"):
            continue
        else:
            raise ReadError("%s: %s in pin %s not read" % (where, keyword, pin))

    if pin is not None:
        raise ReadError("%s ends inside pin %s" % (path, pin))
    if len(macros) != 1:
        raise ReadError("%s holds %d macros, expected one" % (path, len(macros)))
    if size is None:
        raise ReadError("%s gives no SIZE" % path)
    if not pins:
        raise ReadError("%s has no PIN" % path)
    return size, pins


# ----------------------------------------------------------------------------
# DEF supply nets and pins
# ----------------------------------------------------------------------------
def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.vias = {}
        self.pin_shapes = {}
        self.straps = {}
        sections = {"VIAS": [], "PINS": [], "SPECIALNETS": []}
        section = None
        statement = []
        complete = False
        try:
            stream = open(path)
        except OSError as error:
            raise ReadError(str(error))

        # Sections in the order that DEF fixes, so reading stops at SPECIALNETS
        with stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if section is None:
                    if fields[0] in sections and len(fields) >= 2:
                        section = fields[0]
                    elif fields[0] == "UNITS":
                        self.units = int(fields[3])
                    elif fields[0] == "DIEAREA":
                        self.die = tuple(int(value) for value in tokens_of(line) if re.fullmatch(r"-?\d+", value))
                    continue
                if fields[:2] == ["END", section]:
                    if statement:
                        raise ReadError("%s: %s ends inside a statement" % (path, section))
                    if section == "SPECIALNETS":
                        complete = True
                        break
                    section = None
                    continue
                statement += tokens_of(line)
                if statement[-1] == ";":
                    sections[section].append(statement[:-1])
                    statement = []

        if not complete:
            raise ReadError("%s: no END SPECIALNETS, the file is cut short or has no supply nets" % path)
        if self.units is None or self.die is None or len(self.die) != 4:
            raise ReadError("%s: no UNITS or DIEAREA" % path)
        for part in ("PINS", "SPECIALNETS"):
            if not sections[part]:
                raise ReadError("%s: no %s section" % (path, part))
        for tokens in sections["VIAS"]:
            self.read_via(tokens)
        for tokens in sections["PINS"]:
            if tokens[1] in SUPPLIES:
                self.pin_shapes[tokens[1]] = self.read_pin(tokens)
        for tokens in sections["SPECIALNETS"]:
            if tokens[1] in SUPPLIES:
                self.straps[tokens[1]] = self.read_special_net(tokens)
        for name in SUPPLIES:
            if name not in self.pin_shapes:
                raise ReadError("%s: no supply pin %s" % (path, name))
            if name not in self.straps:
                raise ReadError("%s: no special net %s" % (path, name))

    def read_via(self, tokens):
        name = tokens[1]
        text = " ".join(tokens[2:])
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
        if layers:
            self.vias[name] = (layers.groups(), text)
        else:
            metals = sorted(set(re.findall(r"RECT (M\d+)", text)))
            self.vias[name] = (tuple(metals), text)

    def via_layers(self, name):
        if name in self.vias:
            return self.vias[name][0]
        return tuple("M" + digit for digit in re.findall(r"\d", name)[:2])

    # One PORT or more, each with its own placement
    def read_pin(self, tokens):
        shapes = Counter()
        text = " ".join(tokens)
        for port in re.split(r"\+ PORT\b", text)[1:] or [text]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if re.search(r"\+ (?:POLYGON|VIA)\b", port):
                raise ReadError("%s: polygon or via in pin %s not read" % (self.path, tokens[1]))
            boxes = re.findall(r"\+ LAYER (\S+)(?: \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not boxes or not place or place.group(3) not in ORIENTATIONS:
                raise ReadError("%s: a port of pin %s has no shape or placement" % (self.path, tokens[1]))
            turn = ORIENTATIONS[place.group(3)]
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *numbers in boxes:
                x1, y1, x2, y2 = (int(value) for value in numbers)
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = sorted(origin[0] + x for x, _ in corners)
                ys = sorted(origin[1] + y for _, y in corners)
                shapes[("rect", layer, (xs[0], ys[0], xs[1], ys[1]))] += 1
        return shapes

    def read_special_net(self, tokens):
        shapes = Counter()
        index = 2
        while index < len(tokens):
            token = tokens[index]
            follows_plus = tokens[index - 1] == "+"
            if token == "NEW" or (follows_plus and token in ("ROUTED", "FIXED", "COVER")):
                index = self.read_wiring(tokens, index + 1, shapes)
            elif follows_plus and token == "SHIELD":
                index = self.read_wiring(tokens, index + 2, shapes)
            elif follows_plus and token == "RECT":
                layer = tokens[index + 1]
                numbers = [int(value) for value in tokens[index + 2:index + 10] if value not in "()"]
                if layer in STRAP_LAYERS:
                    shapes[("rect", layer, tuple(numbers))] += 1
                index += 10
            elif follows_plus and token in ("POLYGON", "VIA"):
                raise ReadError("%s: %s in net %s not read" % (self.path, token, tokens[1]))
            else:
                index += 1
        return shapes

    # LAYER WIDTH [+ SHAPE s] [+ STYLE n] then points and vias
    def read_wiring(self, tokens, index, shapes):
        layer = tokens[index]
        width = int(tokens[index + 1])
        index += 2
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif token == "MASK":
                index += 2
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if last is None and "*" in values[:2]:
                    raise ReadError("%s: wire of %s starts with *" % (self.path, tokens[1]))
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y, values[2] if len(values) > 2 else "")
                if last is not None and layer in STRAP_LAYERS:
                    shapes[("wire", layer, width, tuple(sorted((last, point))))] += 1
                last = point
                index = end + 1
            elif token in ("+", "NEW", ";"):
                break
            else:
                if last is None:
                    raise ReadError("%s: via %s without a point" % (self.path, token))
                orientation = None
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                    orientation = tokens[index + 1]
                if "DO" in tokens[index + 1:index + 3]:
                    raise ReadError("%s: via array %s not read" % (self.path, token))
                # Vias down to M7 are left out. They lie inside the M8 straps and
                # follow the lower grid, which the grade may change.
                layers = self.via_layers(token)
                if layers and set(layers) <= set(STRAP_LAYERS):
                    shapes[("via", token, (last[0], last[1]), orientation)] += 1

                # Points after a via continue on its other layer
                if layer in layers and len(layers) == 2:
                    layer = layers[1] if layer == layers[0] else layers[0]
                index += 2 if orientation else 1
        return index


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def show(shape):
    if shape[0] == "wire":
        _, layer, width, (start, end) = shape
        return "%s wire %d wide (%d %d) to (%d %d)" % (layer, width, start[0], start[1], end[0], end[1])
    if shape[0] == "via":
        _, name, (x, y), orientation = shape
        return "%s at (%d %d)%s" % (name, x, y, " " + orientation if orientation else "")
    _, layer, box = shape
    return "%s rect (%s)" % (layer, " ".join(str(value) for value in box))


def shape_differences(label, grade, reference):
    lines = []
    for shape, count in sorted((reference - grade).items(), key=str):
        lines.append("%s: %s missing%s" % (label, show(shape), " x%d" % count if count > 1 else ""))
    for shape, count in sorted((grade - reference).items(), key=str):
        lines.append("%s: %s extra%s" % (label, show(shape), " x%d" % count if count > 1 else ""))
    return lines


def report(part, differences, passed):
    if differences:
        count = len(differences)
        print("FAIL %s: %d difference%s from 1.0" % (part, count, "" if count == 1 else "s"))
        for line in differences[:SHOWN]:
            print("  " + line)
        return 1
    print("PASS %s: %s" % (part, passed))
    return 0


def lef_micron(value):
    return "%g" % (value / 10000)


def compare_abstracts(grade_path, reference_path):
    try:
        reference_size, reference_pins = read_abstract(reference_path)
        grade_size, grade_pins = read_abstract(grade_path)
    except ReadError as error:
        print("FAIL outline: %s" % error)
        print("FAIL pins: abstract views not read")
        return 2

    failures = report("outline", [] if grade_size == reference_size else [
        "SIZE %s by %s in the grade, %s by %s in 1.0" % (*map(lef_micron, grade_size), *map(lef_micron, reference_size))],
        "SIZE %s by %s um in both abstracts" % tuple(map(lef_micron, reference_size)))

    differences = ["pin %s missing" % name for name in sorted(set(reference_pins) - set(grade_pins))]
    differences += ["pin %s extra" % name for name in sorted(set(grade_pins) - set(reference_pins))]
    for name in sorted(set(reference_pins) & set(grade_pins)):
        grade, reference = grade_pins[name], reference_pins[name]
        for field in ("direction", "use"):
            if grade[field] != reference[field]:
                differences.append("pin %s: %s %s in the grade, %s in 1.0" % (name, field, grade[field], reference[field]))
        for shape, count in sorted((reference["shapes"] - grade["shapes"]).items()):
            differences.append("pin %s: %s %s missing" % (name, shape[0], " ".join(map(lef_micron, shape[1]))))
        for shape, count in sorted((grade["shapes"] - reference["shapes"]).items()):
            differences.append("pin %s: %s %s extra" % (name, shape[0], " ".join(map(lef_micron, shape[1]))))
    shape_count = sum(sum(pin["shapes"].values()) for pin in reference_pins.values())
    failures += report("pins", differences, "%d pins with equal direction, use and %d shapes" %
                       (len(reference_pins), shape_count))
    return failures


def compare_layouts(grade_path, reference_path):
    try:
        reference = Layout(reference_path)
        grade = Layout(grade_path)
    except (ReadError, ValueError, IndexError) as error:
        print("FAIL straps: %s" % error)
        print("FAIL supply pins: final DEFs not read")
        return 2

    differences = []
    if grade.units != reference.units:
        differences.append("DEF units %d in the grade, %d in 1.0" % (grade.units, reference.units))
    if grade.die != reference.die:
        differences.append("DIEAREA %s in the grade, %s in 1.0" % (grade.die, reference.die))
    for name in SUPPLIES:
        differences += shape_differences(name, grade.straps[name], reference.straps[name])
        used = {shape[1] for shape in reference.straps[name] if shape[0] == "via"}
        for via in sorted(used):
            if via in reference.vias and grade.vias.get(via) != reference.vias[via]:
                differences.append("%s: via %s is defined otherwise in the grade" % (name, via))
    counts = ", ".join("%d of %s" % (sum(reference.straps[name].values()), name) for name in SUPPLIES)
    failures = report("straps", differences, "%s shapes on %s equal (%s)" % (" and ".join(STRAP_LAYERS),
                      "supply nets", counts))

    differences = []
    for name in SUPPLIES:
        differences += shape_differences("pin " + name, grade.pin_shapes[name], reference.pin_shapes[name])
    counts = ", ".join("%d of %s" % (sum(reference.pin_shapes[name].values()), name) for name in SUPPLIES)
    failures += report("supply pins", differences, "DEF pin shapes equal (%s)" % counts)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract view of the grade")
    parser.add_argument("--reference-lef", required=True, help="abstract view of 1.0")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the grade")
    parser.add_argument("--reference-def", required=True, help="final DEF of 1.0")
    arguments = parser.parse_args()

    failures = compare_abstracts(arguments.lef, arguments.reference_lef)
    failures += compare_layouts(arguments.def_file, arguments.reference_def)
    if failures:
        print("FAIL drop-in: %d of 4 parts differ from 1.0 or were not read" % failures)
        return 1
    print("PASS drop-in: outline, pins and %s supply straps as in 1.0" % " and ".join(STRAP_LAYERS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
