#!/usr/bin/env python3
"""Deliberate test bug: moves every logic cell on the SRAMs' read paths of a final DEF to RVT

This is what power recovery did before it left the read paths alone. The cells are found in the
final netlist, from the SRAMs' rd_out pins through logic to the first register, and swapped in
the DEF, where RVT has the same footprint. Usage: slow_read_paths.py NETLIST DEF"""

import os
import re
import sys

netlist_path, def_path = sys.argv[1:3]
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

loads = {}
driven = {}
masters = {}
macros = []
for match in STATEMENT.finditer(open(netlist_path).read()):
    master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
    if master in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    masters[name] = master
    if master.startswith("fakeram"):
        bus = re.search(r"\.rd_out\(\{(.*?)\}\)", body, re.S)
        if bus:
            macros.extend(net.strip() for net in bus.group(1).split(","))
        continue
    for pin, net in PIN.findall(body):
        if not net:
            continue
        net = net.strip()
        if pin in OUTPUTS:
            driven.setdefault(name, []).append(net)
        else:
            loads.setdefault(net, []).append(name)
if not macros:
    sys.exit(f"slow_read_paths: no SRAM read data in {netlist_path}")

cone = set()
nets = list(macros)
while nets:
    for name in loads.get(nets.pop(), []):
        master = masters[name]
        if name in cone or re.match(r"(SDF|DFF|DLL|DHL|ICG|fakeram)", master):
            continue
        cone.add(name)
        nets.extend(driven.get(name, []))

COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+_ASAP7_75t_)(SL|L)(\s)", re.M)
count = 0


def slower(match):
    global count
    name = match.group(2).replace("\\", "")
    if name not in cone or re.match(r"(XOR2|XNOR2|HA)", match.group(4)):
        return match.group(0)
    count += 1
    return match.group(1) + match.group(2) + match.group(3) + match.group(4) + "R" + match.group(6)


with open(def_path) as handle:
    text = COMPONENT.sub(slower, handle.read())
if count == 0:
    sys.exit(f"slow_read_paths: no read-path cell to swap in {def_path}")
with open(f"{def_path}.slow", "w") as handle:
    handle.write(text)
os.replace(f"{def_path}.slow", def_path)
print(f"slow_read_paths: {count} of {len(cone)} read-path cells made RVT")
