#!/usr/bin/env python3
"""Deliberate damage to a built netlist or DEF, for the planted faults of the sign-off configuration."""

import argparse
import os
import re
import sys

STATEMENT = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()(.*?)(\);)", re.M | re.S)
COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s*)(\w+)",
                       re.M)
SEQUENTIAL = ("SDF", "DFF", "DLL", "DHL", "ICG", "TAPCELL", "FILLER", "DECAP")


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def def_name(name):
    return name.replace("\\", "")


def load(path):
    with open(path) as handle:
        return handle.read()


# Written beside the file and renamed over it, so a link is replaced and never written through.
def save(path, text):
    temporary = f"{path}.damage"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def instance_matches(name, wanted):
    return name == wanted or name.startswith(wanted + "$")


def edit_instance(text, wanted, change):
    found = []

    def replace(match):
        indent, master, space, name, opening, body, closing = match.groups()
        if master in ("module", "input", "output", "wire", "inout") or not instance_matches(bare(name), wanted):
            return match.group(0)
        found.append(bare(name))
        master, body = change(master, body)
        return indent + master + space + name + opening + body + closing

    text = STATEMENT.sub(replace, text)
    if len(found) != 1:
        sys.exit(f"damage: {len(found)} instances match {wanted}, not one")
    print(f"damage: changed {found[0]}")
    return text


def pin_net(body, pin):
    match = re.search(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, body)
    if not match:
        sys.exit(f"damage: no pin {pin}")
    return match.group(1)


# Netlist damage

def command_tie(args):
    def change(master, body):
        pin_net(body, args.pin)
        return master, re.sub(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % args.pin, f".{args.pin}(1'b{args.value})", body)
    save(args.file, edit_instance(load(args.file), args.instance, change))


def net_at(text, wanted, pin):
    for match in STATEMENT.finditer(text):
        if match.group(2) not in ("module", "input", "output", "wire", "inout") and instance_matches(bare(match.group(4)), wanted):
            return pin_net(match.group(6), pin)
    sys.exit(f"damage: no instance {wanted}")


def set_pin(body, pin, net):
    if re.search(r"\.%s\(" % pin, body):
        return re.sub(r"\.%s\(\s*(\\\S+\s|[^()\s]+)?\s*\)" % pin, lambda match: f".{pin}({net})", body)
    return body.rstrip() + f",\n    .{pin}({net})"


def command_wire(args):
    text = load(args.file)
    net = net_at(text, args.source, args.source_pin)
    save(args.file, edit_instance(text, args.instance, lambda master, body: (master, set_pin(body, args.pin, net))))


# The spare flop takes the scan input of a chain flop, and the chain flop the spare's output.
def command_chain(args):
    text = load(args.file)
    link = net_at(text, args.flop, "SI")
    net = f"{args.spare}_chain"
    text = edit_instance(text, args.spare, lambda master, body: (master, set_pin(set_pin(body, "SI", link), "QN", net)))
    save(args.file, edit_instance(text, args.flop, lambda master, body: (master, set_pin(body, "SI", net))))


def command_bypass(args):
    def change(master, body):
        return args.cell, f".A({pin_net(body, 'CLK')}),\n    .Y({pin_net(body, 'GCLK')})"
    save(args.file, edit_instance(load(args.file), args.instance, change))


def command_swap(args):
    text = load(args.file)
    for match in STATEMENT.finditer(text):
        if match.group(2) == args.cell and bare(match.group(4)).startswith(args.unit + "."):
            name = bare(match.group(4))
            break
    else:
        sys.exit(f"damage: no {args.cell} under {args.unit}")
    save(args.file, edit_instance(text, name, lambda master, body: (args.new_cell, body)))


def command_slvt(args):
    count = 0

    def replace(match):
        nonlocal count
        master, name = match.group(2), bare(match.group(4))
        if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R")) or master.startswith(SEQUENTIAL):
            return match.group(0)
        if not any(name.startswith(unit + ".") or name.startswith(unit + "[") for unit in args.units):
            return match.group(0)
        count += 1
        return match.group(0).replace(master, master[:-1] + "SL", 1)

    text = STATEMENT.sub(replace, load(args.file))
    print(f"damage: {count} cells of {' '.join(args.units)} made SLVT")
    if count == 0:
        sys.exit(1)
    save(args.file, text)


# DEF damage

def command_turn(args):
    count = 0

    def replace(match):
        nonlocal count
        if def_name(match.group(2)) != args.instance:
            return match.group(0)
        count += 1
        return match.group(0)[:match.start(10) - match.start(0)] + args.orient

    text = COMPONENT.sub(replace, load(args.file))
    if count != 1:
        sys.exit(f"damage: {count} components named {args.instance}")
    print(f"damage: {args.instance} turned to {args.orient}")
    save(args.file, text)


# Each lane's cells move together to the slot that the interleaved order 0, 2 ... 3, 1 gives it.
def command_lanes(args):
    text = load(args.file)
    positions = {}
    for match in COMPONENT.finditer(text):
        lane = re.match(r"lanes\[(\d+)\]", def_name(match.group(2)))
        if lane:
            positions.setdefault(int(lane.group(1)), []).append(int(match.group(6)))
    count = len(positions)
    if count < 4 or sorted(positions) != list(range(count)):
        sys.exit(f"damage: lanes {sorted(positions)} are not 0 to N - 1")
    centres = {lane: sum(xs) / len(xs) for lane, xs in positions.items()}
    slots = sorted(centres.values())
    interleaved = list(range(0, count, 2)) + list(range(count - 1, 0, -2))
    step = args.site
    shift = {lane: round((slots[slot] - centres[lane]) / step) * step for slot, lane in enumerate(interleaved)}

    def replace(match):
        lane = re.match(r"lanes\[(\d+)\]", def_name(match.group(2)))
        if not lane:
            return match.group(0)
        x = int(match.group(6)) + shift[int(lane.group(1))]
        return match.group(0)[:match.start(6) - match.start(0)] + str(x) + match.group(0)[match.end(6) - match.start(0):]

    save(args.file, COMPONENT.sub(replace, text))
    print(f"damage: {count} lanes placed west to east as {' '.join(map(str, interleaved))}")


def command_rows(args):
    text = load(args.file)
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)\s.*?;\s*$", text, re.M)
    if len(rows) <= args.count:
        sys.exit(f"damage: {len(rows)} rows, can't drop {args.count}")
    cut = sorted(int(y) for y in rows)[-args.count]
    kept = [line for line in text.split("\n")
            if not (re.match(r"^ROW\s", line) and int(line.split()[4]) >= cut)]
    save(args.file, "\n".join(kept))
    print(f"damage: dropped the {args.count} rows from y = {cut} up")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tie = commands.add_parser("tie", help="connect one pin of an instance to a constant")
    tie.add_argument("file")
    tie.add_argument("instance")
    tie.add_argument("pin")
    tie.add_argument("value", choices=["0", "1"])
    wire = commands.add_parser("wire", help="connect one pin of an instance to the net on a pin of another")
    wire.add_argument("file")
    wire.add_argument("instance")
    wire.add_argument("pin")
    wire.add_argument("source")
    wire.add_argument("source_pin")
    chain = commands.add_parser("chain", help="put a spare flop into a scan chain ahead of a chain flop")
    chain.add_argument("file")
    chain.add_argument("spare")
    chain.add_argument("flop")
    bypass = commands.add_parser("bypass", help="replace a clock gate with a buffer")
    bypass.add_argument("file")
    bypass.add_argument("instance")
    bypass.add_argument("cell")
    swap = commands.add_parser("swap", help="give the first cell of a kind in a unit another function")
    swap.add_argument("file")
    swap.add_argument("unit")
    swap.add_argument("cell")
    swap.add_argument("new_cell")
    slvt = commands.add_parser("slvt", help="make every combinational LVT cell of some units SLVT")
    slvt.add_argument("file")
    slvt.add_argument("units", nargs="+")
    turn = commands.add_parser("turn", help="give a component another orientation")
    turn.add_argument("file")
    turn.add_argument("instance")
    turn.add_argument("orient")
    lanes = commands.add_parser("lanes", help="place the lanes in the interleaved order")
    lanes.add_argument("file")
    lanes.add_argument("--site", type=int, default=54)
    rows = commands.add_parser("rows", help="drop the top rows of the core")
    rows.add_argument("file")
    rows.add_argument("count", type=int)
    args = parser.parse_args()
    {"tie": command_tie, "wire": command_wire, "chain": command_chain, "bypass": command_bypass, "swap": command_swap,
     "slvt": command_slvt, "turn": command_turn, "lanes": command_lanes, "rows": command_rows}[args.command](args)


if __name__ == "__main__":
    main()
