#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_target.py  Target netlist of a functional ECO, with the scan structure
# ----------------------------------------------------------------------------
"""Writes the netlist that the routed database is to take on.

The new synthesis netlist has plain flip-flops, no chains and tied scan
outputs. The routed database has scan flip-flops, lockup latches and gated
scan outputs. Every flip-flop that the database has keeps its scan cell, its
scan enable and the source of its scan input, named in the new netlist's
terms. Buffers between them in the database are left out, since they change
no function. New flip-flops stay plain; the ECO stage makes them scan cells
and links them into a chain.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
TRANSPARENT = re.compile(r"^(BUF|HB)\w*x\w+_ASAP7")
INVERTER = re.compile(r"^INVx\w+_ASAP7")


def parse(path):
    text = open(path).read()
    start = text.index(");", text.index("module ")) + 2
    end = text.rindex("endmodule")
    head = text[:start]
    statements = []
    for chunk in text[start:end].split(";"):
        if chunk.strip():
            statements.append(chunk)
    return head, statements


def instance(chunk):
    body = chunk.strip()
    keyword = body.split(None, 1)[0]
    if keyword in ("input", "output", "inout", "wire", "assign", "reg"):
        return None
    match = STATEMENT.match(body)
    if not match:
        raise SystemExit(f"FAIL eco target: unparsed statement: {body[:120]}")
    cell, name, pins = match.groups()
    return cell, name.strip(), dict(PIN.findall(pins))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Routed database: drivers and scan connections
    _, layout_statements = parse(args.layout)
    layout = {}
    driver = {}
    for chunk in layout_statements:
        item = instance(chunk)
        if item is None:
            continue
        cell, name, pins = item
        layout[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                driver[net] = (name, pin)

    def source(net):
        # Scan input source through buffers and inverters: (kind, name, pin, inverted)
        inverted = False
        for _ in range(64):
            if net.startswith("scan_in["):
                return ("port", net, None, inverted)
            if net not in driver:
                raise SystemExit(f"FAIL eco target: no driver for scan net {net}")
            name, pin = driver[net]
            cell = layout[name][0]
            if TRANSPARENT.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = layout[name][1]["A"]
                continue
            return ("cell", name, pin, inverted)
        raise SystemExit(f"FAIL eco target: scan net {net} does not end")

    # New netlist
    head, statements = parse(args.synth)
    synth = {}
    for index, chunk in enumerate(statements):
        item = instance(chunk)
        if item is not None:
            synth[item[1]] = (index, item)

    inverters = []

    def net_of(kind, name, pin, inverted):
        if kind == "port":
            net = name
        elif name in synth:
            net = synth[name][1][2][pin]
        elif name in layout and name.startswith("scan_lockup_"):
            net = f"{name}_{pin}"
        else:
            raise SystemExit(f"FAIL eco target: scan source {name} is not in the new netlist")
        if not inverted:
            return net
        # An odd count of inverters on the way stays one inverter
        output = f"eco_scan_inverted_{len(inverters)}"
        inverters.append(render("INVx1_ASAP7_75t_R", f"eco_scan_inverter_{len(inverters)}", {"A": net, "Y": output}))
        return output

    def render(cell, name, pins):
        lines = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        return f"\n  {cell} {name} (\n{lines}\n  )"

    kept = 0
    for name, (cell, pins) in layout.items():
        if not cell.startswith("SDFH"):
            continue
        if name not in synth:
            raise SystemExit(f"FAIL eco target: scan flip-flop {name} is not in the new netlist")
        index, (_, _, new_pins) = synth[name]
        target = {pin: new_pins[pin] for pin in ("CLK", "D", "QN")}
        target["SE"] = "scan_en"
        target["SI"] = net_of(*source(pins["SI"]))
        statements[index] = render(cell, name, target)
        kept += 1

    extra = []
    for name, (cell, pins) in sorted(layout.items()):
        if name.startswith("scan_lockup_"):
            previous = source(pins["D"])
            clock_owner = previous[1]
            clock = synth[clock_owner][1][2]["CLK"]
            extra.append(render(cell, name, {"CLK": clock, "D": net_of(*previous), "Q": f"{name}_Q"}))

    # Scan outputs: the tie cells go, the gates come back
    tied = {}
    for name, (index, (cell, _, pins)) in synth.items():
        if cell.startswith("TIELO") and list(pins.values())[0].startswith("scan_out["):
            tied[list(pins.values())[0]] = index
    gates = 0
    for name, (cell, pins) in sorted(layout.items()):
        if not name.startswith("scan_out_gate_"):
            continue
        chain = name.rsplit("_", 1)[1]
        port = f"scan_out[{chain}]"
        if port not in tied:
            raise SystemExit(f"FAIL eco target: no tie on {port} in the new netlist")
        statements[tied.pop(port)] = ""
        extra.append(render(cell, name, {"A": net_of(*source(pins["A"])), "B": "scan_mode", "Y": port}))
        gates += 1
    if tied:
        raise SystemExit(f"FAIL eco target: scan outputs without a gate: {sorted(tied)}")

    extra += inverters
    wires = "".join(f"\n  wire {name}_Q;" for name in sorted(layout) if name.startswith("scan_lockup_"))
    wires += "".join(f"\n  wire eco_scan_inverted_{index};" for index in range(len(inverters)))
    with open(args.out, "w") as out:
        out.write(head + wires)
        for chunk in statements + extra:
            if chunk:
                out.write(chunk + ";")
        out.write("\nendmodule\n")
    latches = len(extra) - gates - len(inverters)
    print(f"eco target: {kept} scan flip-flops, {latches} lockup latches, {gates} scan output gates, "
          f"{len(inverters)} inverted scan inputs")


if __name__ == "__main__":
    sys.exit(main())
