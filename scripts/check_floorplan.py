#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import glob
import gzip
import os
import re
import sys

from lef_keepout import read_device_layers


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_settings(path):
    values = {}
    lines = []
    for line in open(path):
        if lines and lines[-1].count("{") > lines[-1].count("}"):
            lines[-1] += " " + line.strip()
        else:
            lines.append(line.strip())
    for line in lines:
        match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, text = match.groups()
        if text.startswith("{") and text.endswith("}"):
            text = text[1:-1]
        elif text.startswith("[") or text.startswith("$"):
            continue
        values[name] = text
    return values


def number(values, name):
    return float(values[name])


def words(values, name):
    return values[name].split()


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        for line in opener(path, "rt"):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.vias = {}
        self.nets = {}
        self.wires = []
        self.special_wires = []
        self.rows = []
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in box.groups()]
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, orient, count, _, step, _ = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units))
        self.parse_vias(self.section(text, "VIAS"))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "SPECIALNETS"), special=True)
        self.parse_nets(self.section(text, "NETS"), special=False)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        return [item.strip() for item in body.split(";") if item.strip().startswith("-")]

    def parse_vias(self, body):
        for item in self.statements(body):
            name = item.split()[1]
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", item)
            if layers:
                self.vias[name] = [layers.group(1), layers.group(2)]
            else:
                self.vias[name] = sorted(set(re.findall(r"RECT (M\d)", item)))

    def parse_components(self, body):
        for item in self.statements(body):
            fields = item.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[fields[1].replace("\\", "")] = (fields[2], location)

    def parse_pins(self, body):
        for item in self.statements(body):
            name = item.split()[1].replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            if not layer or not place:
                self.pins[name] = None
                continue
            x = int(place.group(2)) / self.units
            y = int(place.group(3)) / self.units
            self.pins[name] = (layer.group(1), x, y)

    def via_layers(self, name):
        if name in self.vias:
            return self.vias[name]
        digits = re.findall(r"\d", name)
        return ["M" + digit for digit in digits[:2]]

    def parse_nets(self, body, special):
        for item in self.statements(body):
            head = item.split("+", 1)[0]
            fields = head.split()
            name = fields[1]
            if not special:
                connections = re.findall(r"\( (\S+) (\S+) \)", head)
                self.nets[name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections]
            for route in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", item)[1:]:
                self.parse_route(route, special)

    def parse_route(self, route, special):
        tokens = route.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            return
        layer = tokens[0]
        width = 0.0
        index = 1
        if special and index < len(tokens) and re.match(r"^\d+$", tokens[index]):
            width = int(tokens[index]) / self.units
            index += 1
        points = []
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                x_text, y_text = tokens[index + 1], tokens[index + 2]
                x = last[0] if x_text == "*" else int(x_text) / self.units
                y = last[1] if y_text == "*" else int(y_text) / self.units
                extension = tokens[index + 3] if tokens[index + 3] != ")" else None
                last = (x, y)
                points.append(last)
                index += 4 if extension is None else 5
            elif token == "RECT" and index + 10 < len(tokens):
                numbers = [tokens[index + 2], tokens[index + 3], tokens[index + 6], tokens[index + 7]]
                x1, y1, x2, y2 = [int(value) / self.units for value in numbers]
                base = last or (0.0, 0.0)
                self.add_wire(layer, (base[0] + x1, base[1] + y1, base[0] + x2, base[1] + y2), special)
                index += 10
            elif token in ("+", "SHAPE", "STYLE", "MASK", "VIRTUAL") or token.startswith("STRIPE"):
                index += 1 if token not in ("SHAPE", "MASK", "STYLE") else 2
            elif re.match(r"^[A-Za-z]", token) and last is not None:
                for via_layer in self.via_layers(token):
                    self.add_wire(via_layer, (last[0], last[1], last[0], last[1]), special)
                index += 1
            else:
                index += 1
        half = width / 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            self.add_wire(layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half), special)
        if len(points) == 1:
            self.add_wire(layer, (points[0][0], points[0][1], points[0][0], points[0][1]), special)

    def add_wire(self, layer, box, special):
        (self.special_wires if special else self.wires).append((layer, box))


# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
class Abstract:
    def __init__(self, path):
        self.size = None
        self.pins = {}
        self.supplies = set()
        self.obstructions = []
        pin = None
        in_obs = False
        layer = None
        for line in open(path):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "SIZE":
                self.size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                self.pins[pin] = []
            elif fields[0] == "USE" and pin and fields[1] in ("POWER", "GROUND"):
                self.supplies.add(pin)
            elif fields[0] == "OBS":
                in_obs = True
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == "END" and in_obs and len(fields) == 1:
                in_obs = False
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                box = tuple(float(value) for value in fields[-4:])
                if in_obs:
                    self.obstructions.append((layer, box))
                elif pin:
                    self.pins[pin].append((layer, box))
        if self.size is None:
            raise ValueError("%s has no SIZE" % path)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, name, detail):
        print("%s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def cell_box(sizes, master, location):
    width, height = sizes[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def layer_level(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 0


def pin_plan(settings):
    return [("west", r"^rpt_", set(words(settings, "west_layers"))),
            ("east", r"^pcd_", set(words(settings, "east_layers"))),
            ("south", r"^(apb_|scan_|clk_|rst_)", set(words(settings, "south_layers")))]


def covered_area(boxes, bound):
    clipped = [(max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))
               for box in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        height = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        area += height * (right - left)
    return area


def check_layout(report, settings, sizes, design):
    die_x1, die_y1, die_x2, die_y2 = design.die
    die_width = die_x2 - die_x1
    die_height = die_y2 - die_y1
    margin = number(settings, "core_margin")
    core = (die_x1 + margin, die_y1 + margin, die_x2 - margin, die_y2 - margin)
    keepout_size = number(settings, "keepout_size")
    keepout = (die_x2 - keepout_size, die_y2 - keepout_size, die_x2, die_y2)
    sram_cells = words(settings, "sram_cells")
    filler = re.compile(r"^(FILLER|DECAP)")

    # Utilization
    cell_area = 0.0
    macro_area = 0.0
    placed = []
    for name, (master, location) in design.components.items():
        if master not in sizes or filler.match(master):
            continue
        if location is None:
            report.result(False, "placement", "%s is not placed" % name)
            return
        box = cell_box(sizes, master, location)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if master in sram_cells:
            macro_area += area
        else:
            cell_area += area
            placed.append((name, master, box))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - keepout_size * keepout_size
    utilization = (cell_area + macro_area) / core_area
    target = number(settings, "utilization_target")
    tolerance = number(settings, "utilization_tolerance")
    report.result(abs(utilization - target) <= tolerance, "utilization",
                  "%.1f%% (cells %.0f um2, macros %.0f um2, target %.0f%% +- %.0f)" %
                  (100 * utilization, cell_area, macro_area, 100 * target, 100 * tolerance))

    # Region density
    scale_x = die_width / number(settings, "region_width")
    scale_y = die_height / number(settings, "region_height")
    limit = number(settings, "region_density_limit")
    regions = words(settings, "regions")
    macros = [cell_box(sizes, master, location) for master, location in design.components.values()
              if master in sram_cells and location]
    for index in range(0, len(regions), 5):
        name = regions[index]
        x1, y1, x2, y2 = [float(value) for value in regions[index + 1:index + 5]]
        box = (x1 * scale_x, y1 * scale_y, x2 * scale_x, y2 * scale_y)
        free = (box[2] - box[0]) * (box[3] - box[1])
        for macro in macros:
            if overlaps(box, macro):
                free -= (min(box[2], macro[2]) - max(box[0], macro[0])) * (min(box[3], macro[3]) - max(box[1], macro[1]))
        used = 0.0
        for _, _, cell in placed:
            if overlaps(box, cell):
                used += (min(box[2], cell[2]) - max(box[0], cell[0])) * (min(box[3], cell[3]) - max(box[1], cell[1]))
        density = used / free if free > 0 else 0.0
        report.result(density <= limit, "density " + name, "%.1f%% (limit %.0f%%)" % (100 * density, 100 * limit))

    # Keep-out
    cells_inside = [name for name, _, box in placed if overlaps(box, keepout)]
    report.result(not cells_inside, "keep-out cells", "%d cells inside %s" % (len(cells_inside), keepout))
    blocked = {"M%d" % level for level in range(1, 6)}
    shapes_inside = [(layer, box) for layer, box in design.wires + design.special_wires
                     if layer in blocked and overlaps(box, keepout)]
    report.result(not shapes_inside, "keep-out shapes",
                  "%d shapes on M1 to M5 inside%s" % (len(shapes_inside), (": first %s %s" % shapes_inside[0]) if shapes_inside else ""))

    # Pins
    sides = {"west": [], "east": [], "south": [], "other": []}
    for name, pin in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if pin is None:
            sides["other"].append(name)
            continue
        layer, x, y = pin
        side = "west" if x <= die_x1 + 0.5 else "east" if x >= die_x2 - 0.5 else \
               "south" if y <= die_y1 + 0.5 else "other"
        sides[side].append((name, layer, x, y))
    for side, pattern, layers in pin_plan(settings):
        expected = [name for name in design.pins if re.match(pattern, name)]
        found = [entry for entry in sides[side] if re.match(pattern, entry[0])]
        wrong_layer = [entry[0] for entry in found if entry[1] not in layers]
        passed = len(found) == len(expected) and expected and not wrong_layer
        report.result(passed, "pins " + side, "%d of %d %s ports, %d off layers %s" %
                      (len(found), len(expected), pattern, len(wrong_layer), sorted(layers)))
    east_high = [entry[0] for entry in sides["east"] if entry[3] > keepout[1]]
    report.result(not east_high, "pins below keep-out", "%d east pins above %.2f um" % (len(east_high), keepout[1]))
    clock = design.pins.get("clk_core")
    clock_x = clock[1] if clock else -1
    report.result(clock is not None and abs(clock_x - die_width / 2) <= 0.1 * die_width, "clock pin",
                  "clk_core at x %.2f, middle %.2f" % (clock_x, die_width / 2))

    # Macros
    track = number(settings, "macro_track_pitch")
    site = number(settings, "site_width")
    entries = [(name, master, location) for name, (master, location) in design.components.items()
               if master in sram_cells]
    counts = {cell: sum(1 for entry in entries if entry[1] == cell) for cell in sram_cells}
    report.result(all(count == 8 for count in counts.values()), "macro count", str(counts))
    bad_orient = [name for name, _, location in entries if location[2] not in ("N", "FN")]
    report.result(not bad_orient, "macro orientation", "%d not R0 or MY" % len(bad_orient))
    unpaired = []
    for name, master, location in entries:
        if location[2] != "FN":
            continue
        right = location[0] + sizes[master][0]
        partner = [other for other in entries if other[1] == master and other[2][2] == "N"
                   and abs(other[2][1] - location[1]) < 1e-6 and 0 < other[2][0] - right < 20]
        if not partner:
            unpaired.append(name)
    mirrored = sum(1 for entry in entries if entry[2][2] == "FN")
    report.result(not unpaired and mirrored * 2 == len(entries), "macro pairs",
                  "%d MY macros, %d without an R0 partner facing it" % (mirrored, len(unpaired)))
    off_grid = [name for name, _, location in entries
                if abs(location[1] / track - round(location[1] / track)) > 1e-3
                or abs((location[0] - core[0]) / site - round((location[0] - core[0]) / site)) > 1e-3]
    report.result(not off_grid, "macro grid", "%d origins off the %.3f um track or %.3f um site grid" %
                  (len(off_grid), track, site))

    # Scan chains
    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_net[connection] = net
    masters = {name: master for name, (master, _) in design.components.items()}

    def successors(net, depth=0):
        found = []
        for inst, pin in design.nets.get(net, []):
            master = masters.get(inst, "")
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("port", pin))
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", inst))
            elif re.match(r"^(BUF|HB|INV|CKINV|CKBUF|AND2)", master) and pin == "A" and depth < 64:
                found += successors(pin_net.get((inst, "Y")), depth + 1)
        return found

    lengths = []
    broken = []
    last_stages = []
    for chain in range(int(number(settings, "scan_chains"))):
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        ended = False
        last = None
        for _ in range(1000000):
            steps = successors(net) if net else []
            if len(steps) != 1:
                break
            kind, name = steps[0]
            if kind == "port":
                ended = name == "scan_out[%d]" % chain
                break
            if kind == "flop":
                length += 1
                last = name
            net = pin_net.get((name, "QN" if kind == "flop" else "Q"))
        lengths.append(length)
        if not ended:
            broken.append(chain)
        if last and re.search(r"_sync\.meta", last):
            last_stages.append(last)
    report.result(not broken and lengths and min(lengths) > 0, "scan chains",
                  "%d chains traced, %d broken %s" % (len(lengths) - len(broken), len(broken), broken[:4]))
    spread = max(lengths) - min(lengths) if lengths else 0
    report.result(not broken and spread <= 1, "scan balance",
                  "lengths %d to %d" % (min(lengths), max(lengths)) if lengths else "none")
    report.result(not last_stages, "scan chain ends", "%d chains end on a synchronizer's first stage %s" %
                  (len(last_stages), last_stages[:2]))
    scan_flops = sum(1 for master in masters.values() if master.startswith("SDFH"))
    report.result(sum(lengths) == scan_flops, "scan coverage", "%d of %d scan flip-flops in chains" % (sum(lengths), scan_flops))

    # Routing layers
    top = max(layer_level(part) for value in ("signal_layers", "clock_layers")
              for part in settings[value].split("-"))
    report.result(top <= 7, "layer settings", "signals and clocks up to M%d" % top)
    high = sorted({layer for layer, _ in design.wires if layer_level(layer) > 7})
    report.result(not high, "routing layers", "signal wiring above M7: %s" % (high or "none"))
    pin_high = [name for name, pin in design.pins.items() if pin and name not in ("VDD", "VSS") and layer_level(pin[0]) > 7]
    report.result(not pin_high, "pin layers", "%d signal pins above M7" % len(pin_high))



def check_abstract(report, settings, abstract, design, device_layers):
    width, height = abstract.size
    die_width = number(settings, "die_width")
    die_height = number(settings, "die_height")
    report.result(abs(width - die_width) < 1e-3 and abs(height - die_height) < 1e-3, "abstract size",
                  "%.3f x %.3f um, outline %.3f x %.3f" % (width, height, die_width, die_height))

    # Keep-out open on its layers
    keepout_size = number(settings, "keepout_size")
    keepout = (width - keepout_size, height - keepout_size, width, height)
    blocked = words(settings, "keepout_layers")
    obstructions_inside = [(layer, box) for layer, box in abstract.obstructions
                           if layer in blocked and overlaps(box, keepout)]
    pins_inside = [(name, layer, box) for name, shapes in abstract.pins.items() for layer, box in shapes
                   if layer in blocked and overlaps(box, keepout)]
    first = (obstructions_inside + pins_inside)[:1]
    report.result(not obstructions_inside and not pins_inside, "abstract keep-out",
                  "%d obstructions and %d pin shapes on %s inside %s%s" %
                  (len(obstructions_inside), len(pins_inside), "-".join(blocked[::len(blocked) - 1]), keepout,
                   (": first %s" % (first[0],)) if first else ""))

    # No cell stands in the keep-out, so no implant either
    implants_inside = [(layer, box) for layer, box in abstract.obstructions
                       if layer in device_layers and overlaps(box, keepout)]
    report.result(not implants_inside, "abstract implants",
                  "%d device-layer obstructions inside %s%s" %
                  (len(implants_inside), keepout, (": first %s" % (implants_inside[0],)) if implants_inside else ""))

    # Rest of the outline still obstructed
    outline = (0.0, 0.0, width, height)
    expected = width * height - keepout_size * keepout_size
    short = []
    for layer in blocked:
        area = covered_area([box for name, box in abstract.obstructions if name == layer], outline)
        if area < expected - 1e-3:
            short.append("%s %.1f um2" % (layer, area))
    report.result(not short, "abstract obstruction",
                  "%s obstruct %.1f um2 outside the keep-out%s" %
                  ("-".join(blocked[::len(blocked) - 1]), expected, (", short on " + ", ".join(short)) if short else ""))

    # Pins by edge and layer
    edges = {}
    for name, shapes in abstract.pins.items():
        if name in abstract.supplies or not shapes:
            continue
        layer, box = shapes[0]
        edge = "west" if box[0] <= 0.5 else "east" if box[2] >= width - 0.5 else \
               "south" if box[1] <= 0.5 else "north" if box[3] >= height - 0.5 else "inside"
        edges[name] = (edge, layer, box)
    for side, pattern, layers in pin_plan(settings):
        expected_pins = [name for name in edges if re.match(pattern, name)]
        found = [name for name in expected_pins if edges[name][0] == side]
        by_layer = {}
        for name in found:
            by_layer[edges[name][1]] = by_layer.get(edges[name][1], 0) + 1
        wrong_layer = [name for name in found if edges[name][1] not in layers]
        report.result(expected_pins and len(found) == len(expected_pins) and not wrong_layer,
                      "abstract pins " + side, "%d of %d %s pins (%s), %d off layers %s" %
                      (len(found), len(expected_pins), pattern,
                       ", ".join("%s %d" % item for item in sorted(by_layer.items())), len(wrong_layer), sorted(layers)))
    unplanned = [name for name in edges if not any(re.match(pattern, name) for _, pattern, _ in pin_plan(settings))]
    report.result(not unplanned, "abstract pins other", "%d pins outside the plan %s" % (len(unplanned), unplanned[:4]))
    east_high = [name for name, (edge, _, box) in edges.items() if edge == "east" and box[3] > keepout[1]]
    report.result(not east_high, "abstract pins low", "%d east pins above %.2f um" % (len(east_high), keepout[1]))

    if design:
        layout_pins = {name for name in design.pins if name not in ("VDD", "VSS")}
        differ = sorted(layout_pins ^ set(edges))
        report.result(not differ, "abstract pin names", "%d signal pins, %d differ from the layout %s" %
                      (len(edges), len(differ), differ[:4]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--lef", help="abstract view to check against the keep-out and pin plan")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--grade", help="a speed grade's settings, read over the block's")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()
    if not arguments.def_file and not arguments.lef:
        parser.error("give a DEF, an abstract LEF or both")

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        if arguments.grade:
            settings.update(read_settings(arguments.grade))
        sizes = read_lef_sizes(glob.glob(os.path.join(arguments.platform, "lef", "*.lef")))
        design = Def(arguments.def_file) if arguments.def_file else None
        abstract = Abstract(arguments.lef) if arguments.lef else None
        device_layers = set(read_device_layers(os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef"))) \
            if arguments.lef else set()
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print("FAIL %-22s %s" % ("inputs", error))
        return 1

    if design:
        check_layout(report, settings, sizes, design)
    if abstract:
        check_abstract(report, settings, abstract, design, device_layers)

    print("%s: %d failed" % ("FAIL" if report.failures else "PASS", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
