#!/usr/bin/env python3
import re
import sys
from collections import deque

source, target, register = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# Each of these has the same pins as its partner and another function.
PARTNERS = {
    "AO332x1": "OA332x1", "OA332x1": "AO332x1",
    "AO333x1": "OA333x1", "OA333x1": "AO333x1",
    "AND2x2": "OR2x2", "OR2x2": "AND2x2",
    "AND3x1": "OR3x1", "OR3x1": "AND3x1",
}
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")

# NETLIST
cells = {}
drivers = {}
for match in instance.finditer(text):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "inout", "wire"):
        continue
    pins = {pin: net.strip() for pin, net in connection.findall(body)}
    cells[name] = (cell, pins, match.start(1))
    for pin, net in pins.items():
        if pin in OUTPUTS and net:
            drivers[net] = name

# REGISTER
escaped = "\\" + register
found = [name for name in cells if name.startswith(escaped + "$") or name in (register, escaped)]
if len(found) != 1 or "D" not in cells[found[0]][1]:
    sys.exit("no single register %s with a D pin in %s" % (register, source))

# CONE
# The nearest cell with a partner, breadth first from the register's D pin,
# so that the change lies in the logic of that register alone.
queue = deque([cells[found[0]][1]["D"]])
seen = set()
victim = None
while queue and victim is None:
    name = drivers.get(queue.popleft())
    if name is None or name in seen:
        continue
    seen.add(name)
    cell, pins, start = cells[name]
    function, _, flavor = cell.partition("_ASAP7_75t_")
    if function in PARTNERS and flavor:
        victim = (name, function, flavor, start)
    elif not function.startswith(("SDF", "DFF", "ICG")):
        queue.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
if victim is None:
    sys.exit("no cell with a partner function in the cone of %s" % register)

name, function, flavor, start = victim
old = "%s_ASAP7_75t_%s" % (function, flavor)
new = "%s_ASAP7_75t_%s" % (PARTNERS[function], flavor)
changed = text[:start] + new + text[start + len(old):]
print("changed %s from %s to %s in the cone of %s" % (name, function, PARTNERS[function], register))
open(target, "w").write(changed)
