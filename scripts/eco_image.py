#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_image.py  Picture of where the ECO's cells went
# ----------------------------------------------------------------------------
"""Draws the die, the SRAMs, the standard cells in grey, the cells that the
ECO added in red (new flip-flops larger) and the places of the gates that it
removed in blue, from the ECO's final DEF, the start DEF and the change list
of the ECO stage."""

import argparse
import re
import struct
import zlib

SCALE = 2.5                                   # pixels per um
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = 1000
    die = None
    cells = {}
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = COMPONENT.match(line.strip())
            if match:
                name, master, x, y = match.groups()
                cells[name] = (master, int(x) / units, int(y) / units)
    return die, cells


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--start", required=True, help="DEF the ECO started from")
    parser.add_argument("--changes", required=True, help="change list of the ECO stage")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the SRAMs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, cells = read_def(args.def_file)
    _, start_cells = read_def(args.start)
    sizes = read_macro_sizes(args.lef)
    added = set()
    removed = set()
    for line in open(args.changes):
        words = line.split()
        if words[0] == "added":
            added.add(words[1])
        elif words[0] == "removed":
            removed.add(words[1])
    if not added or not removed:
        raise SystemExit("FAIL eco image: the change list has no added or no removed cells")

    width = int(die[0] * SCALE) + 1
    height = int(die[1] * SCALE) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def paint(x0, y0, x1, y1, colour):
        left = max(0, int(x0 * SCALE))
        right = min(width - 1, int(x1 * SCALE))
        top = max(0, int((die[1] - y1) * SCALE))
        bottom = min(height - 1, int((die[1] - y0) * SCALE))
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:(row * width + right + 1) * 3] = bytes(colour) * (right - left + 1)

    # Standard cells, then macros, then the change on top
    for name, (master, x, y) in cells.items():
        if master in sizes:
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        paint(x, y, x + 0.4, y + 0.27, (215, 215, 215))
    for name, (master, x, y) in cells.items():
        if master in sizes:
            w, h = sizes[master]
            paint(x, y, x + w, y + h, (110, 110, 110))
            paint(x + 1, y + 1, x + w - 1, y + h - 1, (170, 170, 170))
    for name in removed:
        master, x, y = start_cells[name]
        paint(x - 0.8, y - 0.8, x + 1.2, y + 1.2, (30, 60, 220))
    for name in added:
        master, x, y = cells[name]
        reach = 2.0 if master.startswith("SDFH") else 0.8
        paint(x - reach, y - reach, x + reach, y + reach, (220, 30, 30))
    paint(0, 0, die[0], 0.5, (0, 0, 0))
    paint(0, die[1] - 0.5, die[0], die[1], (0, 0, 0))
    paint(0, 0, 0.5, die[1], (0, 0, 0))
    paint(die[0] - 0.5, 0, die[0], die[1], (0, 0, 0))

    write_png(args.out, width, height, pixels)
    print(f"eco image: {len(added)} added and {len(removed)} removed cells drawn in {args.out}")


if __name__ == "__main__":
    main()
