#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_bumps.py  Supply feed points on the M9 straps under each bump
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
LAYER = "M9"
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POINT_STEP = 2.0


def fail(message):
    print(f"FAIL bumps: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"no units or die area in {path}")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail(f"no SPECIALNETS in {path}")
    straps = {rail: [] for rail in RAILS}
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if name not in straps:
            continue

        # Paths: LAYER WIDTH [+ SHAPE ...] ( x y ) ( x y )
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)((?:\s*\+\s*\w+\s+\w+)*(?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)",
                entry):
            if layer != LAYER:
                continue
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            if len(coordinates) != 2:
                continue
            (x1, y1), (x2, y2) = coordinates
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
            half = int(width) / scale / 2
            if x1 == x2:
                straps[name].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))

        # Rectangles: + RECT LAYER ( x y ) ( x y )
        for layer, x1, y1, x2, y2 in re.findall(
                r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            if layer == LAYER:
                x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
                if y2 - y1 > x2 - x1:
                    straps[name].append((x1, y1, x2, y2))
    return die_box, straps


# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# VDD and VSS each sit on a square grid of the bump pitch, the two grids
# offset by half a pitch in x and y, centred on the die with whole pads inside
def bump_centres(die_box):
    x0, y0, x1, y1 = die_box
    half_pitch = BUMP_PITCH / 2
    columns = int((x1 - x0 - PAD_SIZE) // half_pitch) + 1
    rows = int((y1 - y0 - PAD_SIZE) // half_pitch) + 1
    x_start = x0 + (x1 - x0 - (columns - 1) * half_pitch) / 2
    y_start = y0 + (y1 - y0 - (rows - 1) * half_pitch) / 2
    centres = {rail: [] for rail in RAILS}
    for column in range(columns):
        for row in range(rows):
            if column % 2 != row % 2:
                continue
            rail = RAILS[column % 2]
            centres[rail].append((x_start + column * half_pitch, y_start + row * half_pitch))
    return centres


def feed_points(centre, straps):
    cx, cy = centre
    half = PAD_SIZE / 2
    points = []
    for sx1, sy1, sx2, sy2 in straps:
        x = (sx1 + sx2) / 2
        if not cx - half <= x <= cx + half:
            continue
        y = cy - half + POINT_STEP / 2
        while y < cy + half:
            if sy1 <= y <= sy2:
                points.append((x, y))
            y += POINT_STEP
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not Path(args.def_file).is_file():
        fail(f"DEF {args.def_file} missing")

    die_box, straps = read_def(args.def_file)
    centres = bump_centres(die_box)
    failures = 0
    sources = {}
    for rail in RAILS:
        if not straps[rail]:
            print(f"FAIL {rail}: no {LAYER} straps in {args.def_file}")
            failures += 1
            continue
        sources[rail] = []
        bare = 0
        for centre in centres[rail]:
            points = feed_points(centre, straps[rail])
            if not points:
                print(f"FAIL {rail}: bump at ({centre[0]:.2f}, {centre[1]:.2f}) has no {LAYER} strap under its pad")
                bare += 1
            sources[rail].extend(points)
        failures += bare
        if not bare:
            print(f"PASS {rail}: {len(centres[rail])} bumps, {len(straps[rail])} {LAYER} straps, "
                  f"{len(sources[rail])} feed points")
    if failures:
        sys.exit(1)

    # Output
    source = os.path.relpath(args.def_file)
    if source.startswith(".."):
        source = args.def_file
    lines = [
        f"# Generated by scripts/gen_bumps.py from {source}, do not edit.",
        f"# Each rail has bumps {BUMP_PITCH:g} um apart with {PAD_SIZE:g} um pads, and every bump feeds the",
        f"# {LAYER} straps under its pad as a row of points {POINT_STEP:g} um apart.",
        "[power]",
    ]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        lines.extend(f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in sources[rail])
        lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"PASS bumps: {args.out} written, die {die_box[2] - die_box[0]:.2f} x {die_box[3] - die_box[1]:.2f} um")


if __name__ == "__main__":
    main()
