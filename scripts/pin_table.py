#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py  Pin table of the abstract view, by edge
# ----------------------------------------------------------------------------
import argparse
import hashlib
import os
import re
import sys

EDGES = ("west", "east", "south", "north")
SUPPLIES = ("VDD", "VSS")
EDGE_REACH = 0.5


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
def read_abstract(path):
    macros = []
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as view:
        for number, line in enumerate(view, 1):
            fields = line.replace(";", " ").split()
            if not fields or fields[0].startswith("#"):
                continue
            keyword = fields[0]
            if keyword == "MACRO" and len(fields) == 2:
                macros.append(fields[1])
            elif keyword == "SIZE" and macros and pin is None:
                if len(fields) != 4 or fields[2] != "BY":
                    raise LefError("line %d: SIZE not read: %s" % (number, line.strip()))
                size = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN" and len(fields) == 2:
                pin = fields[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif pin and keyword == "DIRECTION":
                pins[pin]["direction"] = fields[1].lower()
            elif pin and keyword == "USE":
                pins[pin]["use"] = fields[1]
            elif pin and keyword == "LAYER":
                layer = fields[1]
            elif pin and keyword == "RECT":
                try:
                    box = tuple(float(value) for value in fields[-4:])
                except ValueError:
                    raise LefError("line %d: RECT not read: %s" % (number, line.strip()))
                if layer is None:
                    raise LefError("line %d: RECT of %s before any LAYER" % (number, pin))
                pins[pin]["shapes"].append((layer, box))
            elif pin and keyword == "END" and len(fields) == 2 and fields[1] == pin:
                pin = None
                layer = None

    if len(macros) != 1:
        raise LefError("%s holds %d macros, expected one" % (path, len(macros)))
    if size is None:
        raise LefError("%s gives no SIZE for %s" % (path, macros[0]))
    if not pins:
        raise LefError("%s has no PIN in %s" % (path, macros[0]))
    bare = sorted(name for name, pin in pins.items() if not pin["shapes"])
    if bare:
        raise LefError("%d pins without shapes, first %s" % (len(bare), bare[0]))
    missing = [name for name in SUPPLIES if name not in pins]
    if missing:
        raise LefError("no supply pin %s" % " ".join(missing))
    return macros[0], size, pins


# ----------------------------------------------------------------------------
# Edges and buses
# ----------------------------------------------------------------------------
def edge_of(box, size):
    width, height = size
    if box[0] <= EDGE_REACH:
        return "west"
    if box[2] >= width - EDGE_REACH:
        return "east"
    if box[1] <= EDGE_REACH:
        return "south"
    if box[3] >= height - EDGE_REACH:
        return "north"
    return None


# Along the west and east edges from the south, along the others from the west
def along(box, edge):
    return (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def collapse(bus, bits):
    if bits == [None]:
        return bus
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    text = ",".join("%d:%d" % (high, low) if high != low else "%d" % high for high, low in runs)
    return "%s[%s]" % (bus, text)


def span_text(low, high):
    return "%.2f to %.2f" % (low, high)


def layer_order(name):
    match = re.match(r"^\D*(\d+)$", name)
    return (int(match.group(1)) if match else 0, name)


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------
def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [".. table:: %s" % title, "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract view of the block")
    parser.add_argument("output", help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        macro, size, pins = read_abstract(arguments.lef)
        content = open(arguments.lef, "rb").read()
    except (OSError, LefError, ValueError) as error:
        print("FAIL pin table: %s" % error)
        return 1

    # Signal pins by edge
    groups = {}
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, size)
        if edge is None:
            print("FAIL pin table: %s at %s touches no edge of the %g x %g um outline" % (name, box, *size))
            return 1
        low, high = along(box, edge)
        bus, bit = bus_of(name)
        entry = groups.setdefault((edge, bus), {"bits": [], "layers": {}, "low": low, "high": high,
                                                "directions": set()})
        entry["bits"].append(bit)
        entry["layers"][layer] = entry["layers"].get(layer, 0) + 1
        entry["low"] = min(entry["low"], low)
        entry["high"] = max(entry["high"], high)
        entry["directions"].add(pin["direction"] or "unknown")

    lines = [
        ".. Generated by scripts/pin_table.py from the LEF view %s of %s" % (os.path.basename(arguments.lef), macro),
        ".. (%g x %g um, sha256 %s). Do not edit: run make pin-table." %
        (size[0], size[1], hashlib.sha256(content).hexdigest()[:16]),
        "",
    ]

    # Summary by edge and layer
    summary = {}
    for (edge, _), entry in groups.items():
        for layer, count in entry["layers"].items():
            item = summary.setdefault((edge, layer), [0, entry["low"], entry["high"]])
            item[0] += count
            item[1] = min(item[1], entry["low"])
            item[2] = max(item[2], entry["high"])
    rows = []
    for edge in EDGES:
        layers = sorted((layer for side, layer in summary if side == edge), key=layer_order)
        if not layers:
            rows.append((edge.capitalize(), "none", "0", ""))
        for layer in layers:
            count, low, high = summary[(edge, layer)]
            rows.append((edge.capitalize(), layer, str(count), span_text(low, high)))
    signal_count = sum(len(entry["bits"]) for entry in groups.values())
    lines += [
        "The %s signal pins of ``%s`` are counted below by edge and layer. Spans run along the edge,"
        % (signal_count, macro),
        "from its south end on the west and east edges and from its west end on the south and north",
        "edges, and cover the pin shapes.",
        "",
    ]
    lines += table("Signal pins by edge and layer", ("Edge", "Layer", "Pins", "Span (um)"), rows)

    # One table for each edge
    for edge in EDGES:
        entries = sorted(((bus, entry) for (side, bus), entry in groups.items() if side == edge),
                         key=lambda item: (item[1]["low"], item[0]))
        if not entries:
            lines += ["No signal pin is placed on the %s edge." % edge, ""]
            continue
        rows = []
        for bus, entry in entries:
            layers = ", ".join("%s %d" % (layer, entry["layers"][layer])
                               for layer in sorted(entry["layers"], key=layer_order))
            rows.append(("``%s``" % collapse(bus, entry["bits"]), "/".join(sorted(entry["directions"])),
                         layers, span_text(entry["low"], entry["high"])))
        lines += ["The pins of the %s edge are listed below, in order along the edge." % edge, ""]
        lines += table("Pins of the %s edge" % edge, ("Pin", "Direction", "Layers", "Span (um)"), rows)

    # Supply pins
    rows = []
    for name in SUPPLIES:
        by_layer = {}
        for layer, box in pins[name]["shapes"]:
            by_layer.setdefault(layer, []).append(box)
        for layer in sorted(by_layer, key=layer_order, reverse=True):
            boxes = by_layer[layer]
            vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
            horizontal = all(box[2] - box[0] > box[3] - box[1] for box in boxes)
            if not (vertical or horizontal):
                print("FAIL pin table: %s shapes on %s are neither all vertical nor all horizontal" % (name, layer))
                return 1
            axis = 0 if vertical else 1
            widths = sorted({round(box[axis + 2] - box[axis], 3) for box in boxes})
            centres = sorted((box[axis] + box[axis + 2]) / 2 for box in boxes)
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append((name, pins[name]["use"].lower(), layer, "vertical" if vertical else "horizontal",
                         str(len(boxes)), "/".join("%g" % width for width in widths),
                         "/".join("%g" % step for step in steps) if steps else ""))
    lines += ["The supply pins are listed below by layer. The pitch is measured from one strap to the",
              "next of the same net.", ""]
    lines += table("Supply pins", ("Pin", "Use", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)"), rows)

    with open(arguments.output, "w") as document:
        document.write("\n".join(lines).rstrip("\n") + "\n")
    print("PASS pin table: %d signal pins in %d rows, %s written" % (signal_count, len(groups), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
