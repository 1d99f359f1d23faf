#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py  Workload power by group from sign-off's instance table
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
TREE = re.compile(r"^(clkbuf_|clk_apb_delay_)")
BRANCH = re.compile(r"^sram_clkbuf_")
TREE_NET = re.compile(r"^clkbuf_(?:leaf_)?\d+(?:_\d+)?_(?:_f_)?(\S+)$")


class TableError(Exception):
    pass


def read_instances(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise TableError("%s: header is not %s" % (path, " ".join(COLUMNS)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError("%s line %d not read: %s" % (path, number, line[:80]))
        try:
            values = [float(value) * 1000.0 for value in fields[2:]]
        except ValueError:
            raise TableError("%s line %d not read: %s" % (path, number, line[:80]))
        rows.append((fields[0], fields[1], values))
    if not rows:
        raise TableError("%s holds no instance" % path)
    return rows


# Clock gate outputs by net, from the netlist, to name the gated subtrees
def gate_outputs(netlist):
    outputs = {}
    if not netlist:
        return outputs
    text = Path(netlist).read_text()
    for cell, name, body in re.findall(r"\b(ICG\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        match = re.search(r"\.GCLK\s*\(\s*(\\\S+|\S+?)\s*\)", body)
        if match:
            outputs[match.group(1).lstrip("\\")] = name.lstrip("\\")
    return outputs


def unit_of(name):
    return name.split(".")[0] if re.match(r"^(u_|g_)", name) else "(unnamed)"


def gate_unit(name):
    parts = name.split(".")
    return ".".join(parts[:-2]) if len(parts) > 2 else parts[0]


def groups_of(rows, outputs):
    groups = defaultdict(float)
    counts = defaultdict(int)
    for name, cell, (internal, switching, leakage, total) in rows:
        if cell.startswith("fakeram"):
            key = "SRAM %s" % name.rsplit(".u_sram", 1)[0]
        elif GATE.match(cell):
            kind = "SRAM clock gates" if ".u_sram." in name else "register clock gates"
            key = kind
        elif BRANCH.match(name):
            key = "SRAM clock branch buffers"
        elif TREE.match(name):
            match = TREE_NET.match(name)
            net = match.group(1) if match else ""
            if net in ("clk_core", "clk_apb") or name.startswith("clk_apb_delay_"):
                key = "clock tree, ungated"
            elif net in outputs:
                key = "clock tree behind %s" % gate_unit(outputs[net])
            else:
                key = "clock tree, other"
        elif FLOP.match(cell):
            key = "flip-flops %s" % unit_of(name)
        else:
            key = "other cells"
        groups[key] += total
        counts[key] += 1
    return groups, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=TSV[,NETLIST]",
                        help="a run's power/instances.tsv, and the netlist that names its gated nets")
    arguments = parser.parse_args()

    names = []
    tables = {}
    try:
        for entry in arguments.run:
            name, _, paths = entry.partition("=")
            tsv, _, netlist = paths.partition(",")
            if not name or not tsv:
                raise TableError("run %r is not NAME=TSV[,NETLIST]" % entry)
            rows = read_instances(tsv)
            tables[name] = groups_of(rows, gate_outputs(netlist))
            names.append(name)
    except (OSError, TableError) as error:
        print("FAIL power groups: %s" % error)
        return 1

    keys = sorted(set().union(*(groups.keys() for groups, _ in tables.values())))
    print("%-44s" % "group (mW at TT on the workload)" + "".join("%18s" % name for name in names))
    for key in keys:
        cells = ""
        for name in names:
            groups, counts = tables[name]
            cells += "%11.3f %6d" % (groups.get(key, 0.0), counts.get(key, 0)) if key in groups else "%18s" % "-"
        print("%-44s%s" % (key, cells))
    print("%-44s" % "total of the instances" + "".join(
        "%11.3f %6s" % (sum(tables[name][0].values()), "") for name in names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
