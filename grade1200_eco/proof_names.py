#!/usr/bin/env python3
"""Copy of release 2.2's final netlist for the flow's equivalence proof, in which the registers
whose reset value the ECO changed carry the names that synthesis of the patched RTL gives them:
proof_names.py REGISTERS_2_1 REGISTERS_2_2 NETLIST > COPY

Synthesis names a register after its reset kind ($_SDFFE_PP0P_ resets to 0, $_SDFFE_PP1P_ to 1).
The ECO keeps release 2.1's cell names, and the proof pairs registers by name, so without this
the search finds no relation between the registers and gives no answer."""

import re
import sys

SUFFIX = re.compile(r"\$_(S?DFFE?_[PN][PN][01][PN]?)_$")


def registers(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                names[fields[0]] = fields[2]
    if not names:
        sys.exit(f"proof_names: no kept register in {path}")
    return names


old, new = registers(sys.argv[1]), registers(sys.argv[2])
text = open(sys.argv[3]).read()

renamed = []
for source in sorted(set(old) & set(new)):
    if old[source] == new[source]:
        continue
    before, after = SUFFIX.search(old[source]), SUFFIX.search(new[source])
    if not before or not after or SUFFIX.sub("", old[source]) != SUFFIX.sub("", new[source]):
        sys.exit(f"proof_names: {source} is {old[source]} in 2.1 and {new[source]} in 2.2, not a change of reset kind")
    cell = "\\" + old[source] + " "
    if text.count(cell) != 1:
        sys.exit(f"proof_names: {old[source]} is in the netlist {text.count(cell)} times, not once")
    text = text.replace(cell, "\\" + new[source] + " ")
    renamed.append(f"{old[source]} -> {new[source]}")

if not renamed:
    sys.exit("proof_names: no register changed its reset kind")
sys.stdout.write(text)
print(f"proof_names: {len(renamed)} registers renamed for the proof", file=sys.stderr)
for line in renamed:
    print(f"  {line}", file=sys.stderr)
