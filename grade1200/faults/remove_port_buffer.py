#!/usr/bin/env python3
"""Take the buffer at one input port out of a final netlist and DEF, and wire the port to its loads."""

import argparse
import os
import re
import sys


def load(path):
    with open(path) as handle:
        return handle.read()


# Written beside the file and renamed over it, so a link is replaced and never written through.
def save(path, text):
    temporary = f"{path}.damage"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def count_line(text, section, change):
    pattern = re.compile(r"^%s\s+(\d+)\s*;" % section, re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"remove_port_buffer: no {section} count")
    return text[:match.start(1)] + str(int(match.group(1)) + change) + text[match.end(1):]


# The merged net is left unrouted, as repair left it before routing.
def unbuffer_def(text, port):
    nets = text[text.index("\nNETS "):]
    statements = re.findall(r"^    - .*?;\s*$", nets, re.M | re.S)
    by_name = {statement.split()[1]: statement for statement in statements}
    port_net = by_name.get(port)
    if port_net is None:
        sys.exit(f"remove_port_buffer: no net {port}")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", port_net.split("+")[0])
    cells = [(instance, pin) for instance, pin in pins if instance != "PIN"]
    if len(cells) != 1:
        sys.exit(f"remove_port_buffer: {port} drives {len(cells)} cell pins, not one buffer")
    buffer = cells[0][0]
    driven = [statement for statement in statements
              if re.search(r"\(\s*%s\s+Y\s*\)" % re.escape(buffer), statement.split("+")[0])]
    if len(driven) != 1:
        sys.exit(f"remove_port_buffer: {buffer} drives {len(driven)} nets")
    output_net = driven[0]
    loads = [f"( {instance} {pin} )" for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", output_net.split("+")[0])
             if instance != buffer]
    merged = f"    - {port} ( PIN {port} ) {' '.join(loads)} + USE SIGNAL ;\n"
    text = text.replace(port_net, merged.rstrip("\n"), 1)
    text = text.replace(output_net + "\n", "", 1)
    component = re.compile(r"^    - %s \S+ .*?;\s*\n" % re.escape(buffer), re.M)
    text, found = component.subn("", text, count=1)
    if found != 1:
        sys.exit(f"remove_port_buffer: no component {buffer}")
    text = count_line(text, "COMPONENTS", -1)
    text = count_line(text, "NETS", -1)
    print(f"remove_port_buffer: {buffer} taken out of the DEF, {port} drives {len(loads)} pins")
    return text, buffer, output_net.split()[1]


def unbuffer_netlist(text, buffer, output_net, port):
    statement = re.compile(r"^\s*\S+\s+%s\s*\(.*?\);\s*\n" % re.escape(buffer), re.M | re.S)
    text, found = statement.subn("", text, count=1)
    if found != 1:
        sys.exit(f"remove_port_buffer: no instance {buffer} in the netlist")
    text = re.sub(r"^\s*wire\s+%s\s*;\s*\n" % re.escape(output_net), "", text, flags=re.M)
    text, uses = re.subn(r"(?<![\w$\\])%s(?![\w$\[])" % re.escape(output_net), port, text)
    if uses == 0:
        sys.exit(f"remove_port_buffer: net {output_net} not found in the netlist")
    print(f"remove_port_buffer: {buffer} taken out of the netlist, {uses} uses of {output_net} now {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("port")
    parser.add_argument("netlist")
    parser.add_argument("layout")
    args = parser.parse_args()
    layout, buffer, output_net = unbuffer_def(load(args.layout), args.port)
    netlist = unbuffer_netlist(load(args.netlist), buffer, output_net, args.port)
    save(args.layout, layout)
    save(args.netlist, netlist)


if __name__ == "__main__":
    main()
