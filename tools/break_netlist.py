# ----------------------------------------------------------------------------
# break_netlist.py  Netlist copy with one gate of another function
# ----------------------------------------------------------------------------
"""Usage: break_netlist.py NETLIST REGISTER OUTPUT

Walks back from the data pin of the register whose name starts with REGISTER
and gives the first gate found there the complementary function.
"""

import re
import sys
from collections import deque

SWAPS = {
    "XOR2": "XNOR2", "XNOR2": "XOR2",
    "AND2": "NAND2", "NAND2": "AND2",
    "OR2": "NOR2", "NOR2": "OR2",
    "AND3": "NAND3", "NAND3": "AND3",
    "OR3": "NOR3", "NOR3": "OR3",
    "AO21": "AOI21", "AOI21": "AO21",
    "OA21": "OAI21", "OAI21": "OA21",
    "AO22": "AOI22", "AOI22": "AO22",
    "OA22": "OAI22", "OAI22": "OA22",
    "INV": "BUF", "BUF": "INV",
}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
NAME = re.compile(r"(.+?)(x\w*?)(_ASAP7_75t_\w+)$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

netlist_path, register, output_path = sys.argv[1:4]
text = open(netlist_path).read()

# Cells, their pins and the driver of every net
cells = {}
driver = {}
for match in CELL.finditer(text):
    cell_type, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in PIN.findall(body)}
    cells[name] = (cell_type, pins, match.start(1))
    for pin, net in pins.items():
        if pin in OUTPUT_PINS and net:
            driver[net] = name

# Kit sizes that exist for each base name
present = {}
for cell_type, _, _ in cells.values():
    parts = NAME.match(cell_type)
    if parts:
        present.setdefault(parts.group(1), set()).add(cell_type)

start = next((n for n in cells if n.lstrip("\\").startswith(register)), None)
if start is None:
    sys.exit(f"no register {register}")

# Breadth-first from the data pin
queue = deque([cells[start][1]["D"]])
seen = set()
while queue:
    net = queue.popleft()
    name = driver.get(net)
    if name is None or name in seen:
        continue
    seen.add(name)
    cell_type, pins, offset = cells[name]
    base, size, corner = NAME.match(cell_type).groups()
    target = SWAPS.get(base)
    if target:
        wanted = [c for c in sorted(present.get(target, ())) if c.endswith(corner)]
        if target + size + corner in present.get(target, ()):
            wanted = [target + size + corner]
        if wanted:
            text = text[:offset] + wanted[0] + text[offset + len(cell_type):]
            open(output_path, "w").write(text)
            print(f"{name}: {cell_type} -> {wanted[0]}")
            sys.exit(0)
    if cell_type.startswith(("SDF", "DFF", "DLL", "DHL", "ICG")):
        continue
    queue.extend(net for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS)

sys.exit(f"no gate to swap before {register}")
