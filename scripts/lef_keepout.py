#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_keepout.py  Reopen the monitor keep-out in the abstract
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys


# ----------------------------------------------------------------------------
# Keep-out from the DEF
# ----------------------------------------------------------------------------
def read_keepout(path):
    units = None
    placement = None
    layers = {}
    inside = False
    with open(path) as design:
        for line in design:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("BLOCKAGES"):
                inside = True
                continue
            if not inside:
                if line.startswith(("SPECIALNETS", "NETS")):
                    break
                continue
            if line.startswith("END BLOCKAGES"):
                break
            match = re.match(r"^\s*-\s+(LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                continue
            box = tuple(int(value) / units for value in match.groups()[2:])
            if match.group(2):
                layers.setdefault(match.group(2), []).append(box)
            else:
                placement = box
    if units is None or placement is None or not layers:
        raise ValueError("%s has no placement and layer blockages for the keep-out" % path)
    return placement, layers


# ----------------------------------------------------------------------------
# Device layers from the technology LEF
# ----------------------------------------------------------------------------
def read_device_layers(path):
    layers = []
    name = None
    with open(path) as technology:
        for line in technology:
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"] and len(fields) == 2:
                name = fields[1]
            elif fields[:1] == ["TYPE"] and name and fields[1] in ("IMPLANT", "MASTERSLICE"):
                layers.append(name)
                name = None
    if not layers:
        raise ValueError("%s has no implant or masterslice layers" % path)
    return layers


# ----------------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------------
def subtract(box, hole):
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = max(x1, hole[0]), max(y1, hole[1]), min(x2, hole[2]), min(y2, hole[3])
    if hx1 >= hx2 or hy1 >= hy2:
        return [box]
    pieces = [(x1, y1, hx1, y2), (hx2, y1, x2, y2), (hx1, y1, hx2, hy1), (hx1, hy2, hx2, y2)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def text(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                                                       "lef", "asap7_tech_1x_201209.lef"))
    arguments = parser.parse_args()

    try:
        placement, holes = read_keepout(arguments.def_file)
        device_layers = read_device_layers(arguments.tech)
        lines = open(arguments.abstract).read().split("\n")
    except (OSError, ValueError) as error:
        print("FAIL inputs %s" % error)
        return 1

    # The abstract also covers the keep-out with the Vt implants, though no
    # cell stands there. They are opened over the placement blockage, so that
    # the chip can place the monitor's own cells.
    for layer in device_layers:
        holes.setdefault(layer, []).append(placement)
    metal_holes = [layer for layer in holes if layer not in device_layers]

    output = []
    in_obs = False
    layer = None
    split = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and fields[:1] == ["END"]:
            in_obs = False
        elif in_obs and fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif in_obs and fields[:1] == ["RECT"] and layer in holes:
            indent = line[:len(line) - len(line.lstrip())]
            pieces = [tuple(float(value) for value in fields[1:5])]
            for hole in holes[layer]:
                pieces = [part for piece in pieces for part in subtract(piece, hole)]
            split[layer] = split.get(layer, 0) + len(pieces)
            output += ["%sRECT  %s ;" % (indent, " ".join(text(value) for value in piece)) for piece in pieces]
            continue
        output.append(line)

    missing = sorted(set(metal_holes) - set(split))
    if missing:
        print("FAIL no obstruction on %s in %s" % (" ".join(missing), arguments.abstract))
        return 1
    with open(arguments.output, "w") as view:
        view.write("\n".join(output))
    print("keep-out %s open on %s" % (" ".join(text(value) for value in placement), " ".join(sorted(split))))
    for name in sorted(split):
        print("  %-5s %d obstruction rectangles" % (name, split[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
