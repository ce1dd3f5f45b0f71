#!/usr/bin/env python3
"""Structural checks of a flat ASAP7 netlist: scan chains, clock gating and threshold mix."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CHAIN_COUNT = 16


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.port_nets = {}
        self.alias = {}
        self.read(path)

    @staticmethod
    def name(token):
        token = token.strip()
        return token[1:].strip() if token.startswith("\\") else token

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"^\s*module\s+\w+", text, re.M) or not re.search(r"^\s*endmodule", text, re.M):
            raise ValueError(f"{path} holds no complete module")

        # assigns join a port and a net
        for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M):
            left, right = self.name(left), self.name(right)
            if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", right):
                self.port_nets[left] = right
                continue
            self.alias[left] = right

        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")
        for master, instance, body in statement.findall(text):
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            instance = self.name(instance)
            pins = {}
            for pin, net in connection.findall(re.sub(r"\{[^}]*\}", "", body)):
                if net:
                    pins[pin] = self.name(net)
            self.instances[instance] = (master, pins)
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.net(net)
                if pin in OUTPUT_PINS:
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers: {self.drivers[net]} and {instance}/{pin}")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        if not self.instances:
            raise ValueError(f"{path} holds no cell")

    def master(self, instance):
        return self.instances[instance][0]

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return self.net(net) if net is not None else None

    def outputs_to(self, net):
        """Ports whose assign reads this net."""
        return [port for port, source in self.alias.items() if self.net(source) == net]


def kind(master):
    if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
        return "macro"
    for prefix, label in (("SDF", "scan_flop"), ("DFF", "flop"), ("DLL", "latch"), ("DHL", "latch"),
                          ("ICG", "clock_gate"), ("INV", "inverter"), ("BUF", "buffer"), ("HB", "buffer"),
                          ("TIE", "tie"),
                          ("TAPCELL", "physical"), ("FILLER", "physical"), ("DECAP", "physical")):
        if master.startswith(prefix):
            return label
    return "logic"


# Spare cells

SPARE_RULE = "name begins with spare_, every input but CLK tied"


# Spare cells hold no state and no function of the design, so the checks count them apart. An
# ECO that takes a spare flop into use must rename it, or the scan and gating checks fail on it.
def loose_inputs(netlist, instance):
    master, pins = netlist.instances[instance]
    required = {"scan_flop": {"D", "SE", "SI"}, "flop": {"D"}}.get(kind(master), set())
    inputs = (set(pins) | required) - OUTPUT_PINS - {"CLK"}
    return sorted(pin for pin in inputs if not tied(netlist, netlist.pin_net(instance, pin)))


def spare_cells(netlist):
    return [instance for instance in netlist.instances
            if instance.startswith("spare_") and not loose_inputs(netlist, instance)]


def spare_flops(netlist):
    spares = []
    faults = []
    for instance, (master, _) in netlist.instances.items():
        if not instance.startswith("spare_") or kind(master) not in ("scan_flop", "flop"):
            continue
        loose = loose_inputs(netlist, instance)
        if loose:
            faults.append(f"spare flop {instance} has {', '.join(loose)} not tied")
        else:
            spares.append(instance)
    return spares, faults


def tied(netlist, net):
    if net is None:
        return False
    if re.fullmatch(r"\d+'[bh][01]", net):
        return True
    driver = netlist.drivers.get(net)
    return driver is not None and kind(netlist.master(driver[0])) == "tie"


# Scan chains

def chain_steps(netlist, net):
    """Chain pins reached from a net through buffers and inverters, with the inverter count on the way."""
    found = []
    pending = [(net, 0, [])]
    seen = set()
    while pending:
        current, inversions, path = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in netlist.outputs_to(current):
            if port.startswith("scan_out"):
                found.append(("port", port, inversions, path))
        for instance, pin in netlist.loads.get(current, []):
            label = kind(netlist.master(instance))
            if label == "scan_flop" and pin == "SI":
                found.append(("flop", instance, inversions, path))
            elif label == "latch" and pin == "D":
                found.append(("latch", instance, inversions, path))
            elif label in ("buffer", "inverter") and pin == "A":
                output = netlist.pin_net(instance, "Y")
                if output is not None:
                    pending.append((output, inversions + (label == "inverter"), path + [instance]))
    return found


def trace_chains(netlist, report):
    failures = []
    on_chain = {}
    chains = []
    for chain in range(CHAIN_COUNT):
        port = f"scan_in[{chain}]"
        net = netlist.net(port)
        flops = 0
        latches = 0
        inversions = 0
        repeaters = 0
        ended = None
        while ended is None:
            steps = chain_steps(netlist, net)
            if len(steps) != 1:
                where = ", ".join(f"{label} {name}" for label, name, _, _ in steps) or "nothing"
                failures.append(f"chain {chain} after {flops} flops: net {net} leads to {where}")
                break
            label, name, step_inversions, path = steps[0]
            inversions += step_inversions
            repeaters += len(path)
            if label == "port":
                ended = name
                break
            if name in on_chain:
                failures.append(f"chain {chain} reaches {name} a second time (first on chain {on_chain[name]})")
                break
            on_chain[name] = chain
            if name.startswith("spare_"):
                failures.append(f"chain {chain} passes through spare flop {name}")
            if label == "flop":
                flops += 1
                inversions += 1
                net = netlist.pin_net(name, "QN")
            else:
                latches += 1
                net = netlist.pin_net(name, "Q")
            if net is None:
                failures.append(f"chain {chain}: {name} has no output net")
                break
        if ended is not None and ended != f"scan_out[{chain}]":
            failures.append(f"chain {chain} ends at {ended}")
            ended = None
        chains.append((chain, flops, latches, repeaters, inversions % 2, ended is not None))

    spares, spare_faults = spare_flops(netlist)
    failures.extend(spare_faults)
    apart = set(spares) - set(on_chain)
    scan_flops = [i for i, (master, _) in netlist.instances.items() if kind(master) == "scan_flop" and i not in apart]
    plain_flops = [i for i, (master, _) in netlist.instances.items() if kind(master) == "flop" and i not in apart]
    off_chain = [i for i in scan_flops if i not in on_chain]
    for instance in off_chain[:10]:
        failures.append(f"scan flop {instance} is on no chain")
    if len(off_chain) > 10:
        failures.append(f"... and {len(off_chain) - 10} more scan flops on no chain")
    for instance in plain_flops[:10]:
        failures.append(f"flop {instance} ({netlist.master(instance)}) is not a scan flop")
    if len(plain_flops) > 10:
        failures.append(f"... and {len(plain_flops) - 10} more flops that are not scan flops")

    with open(report, "w") as handle:
        handle.write(f"{'chain':>5} {'flops':>6} {'latches':>7} {'repeaters':>9} {'inverted':>8} {'complete':>8}\n")
        for chain, flops, latches, repeaters, parity, complete in chains:
            handle.write(f"{chain:>5} {flops:>6} {latches:>7} {repeaters:>9} {parity:>8} {'yes' if complete else 'no':>8}\n")
        handle.write(f"scan flops {len(scan_flops)}, on chains {len(scan_flops) - len(off_chain)}, "
                     f"other flops {len(plain_flops)}, spare flops set apart {len(apart)}\n")
        for failure in failures:
            handle.write(f"error: {failure}\n")
    return chains, scan_flops, off_chain, plain_flops, apart, failures


def command_scan(args):
    netlist = Netlist(args.netlist)
    chains, scan_flops, off_chain, plain_flops, apart, failures = trace_chains(netlist, args.report)
    for failure in failures:
        print(f"error: {failure}")
    if not scan_flops:
        failures.append("no scan flop in the netlist")
    # one line a chain for the shift simulation: length and whether scan_out is the inverse of scan_in
    with open(args.chains, "w") as handle:
        for chain, flops, latches, repeaters, parity, complete in chains:
            handle.write(f"{parity:01x}_{flops:08x}\n")
    lengths = [flops for _, flops, _, _, _, _ in chains]
    print(f"chains {len(chains)}, flops per chain {min(lengths)} to {max(lengths)}, "
          f"lockup latches {sum(c[2] for c in chains)}, repeaters {sum(c[3] for c in chains)}, "
          f"scan flops on chains {len(scan_flops) - len(off_chain)} of {len(scan_flops)}, "
          f"other flops {len(plain_flops)}, spare flops set apart {len(apart)} ({SPARE_RULE})")
    return 1 if failures else 0


# Clock gating

def clock_source(netlist, net, cache):
    path = []
    result = None
    while result is None:
        if net in cache:
            result = cache[net]
            break
        path.append(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            result = "port" if net == "clk" else f"undriven net {net}"
            break
        instance, pin = driver
        label = kind(netlist.master(instance))
        if label == "clock_gate":
            result = "gate"
        elif label in ("buffer", "inverter"):
            net = netlist.pin_net(instance, "A")
            if net is None:
                result = f"{instance} has no input"
        else:
            result = f"{netlist.master(instance)} {instance}"
    for visited in path:
        cache[visited] = result
    return result


def command_gating(args):
    netlist = Netlist(args.netlist)
    spares, strange = spare_flops(netlist)
    spares = set(spares)
    cache = {}
    flops = 0
    gated = 0
    for instance, (master, pins) in netlist.instances.items():
        if kind(master) not in ("scan_flop", "flop"):
            continue
        clock = netlist.pin_net(instance, "CLK")
        source = clock_source(netlist, clock, cache) if clock else "no clock pin"
        if source not in ("gate", "port"):
            strange.append(f"{instance}: clock from {source}")
        if instance in spares:
            continue
        flops += 1
        gated += source == "gate"
    # A spare flop shares its leaf with design flops, so that it adds no clock buffer of its own.
    design_clocks = {netlist.pin_net(instance, "CLK") for instance, (master, _) in netlist.instances.items()
                     if kind(master) in ("scan_flop", "flop") and instance not in spares}
    for instance in sorted(spares):
        clock = netlist.pin_net(instance, "CLK")
        if clock not in design_clocks:
            strange.append(f"spare flop {instance} has a clock net of its own ({clock})")
    for line in strange[:10]:
        print(f"error: {line}")
    if flops == 0:
        print("FAIL check-gating: no flop in the netlist")
        return 1
    share = 100.0 * gated / flops
    verdict = "PASS" if share >= args.min_pct and not strange else "FAIL"
    print(f"{verdict} check-gating: {gated} of {flops} flops behind a clock gate ({share:.1f}%, at least {args.min_pct:g}%), "
          f"spare flops set apart {len(spares)} ({SPARE_RULE})")
    return 0 if verdict == "PASS" else 1


# Threshold mix

def command_vt(args):
    netlist = Netlist(args.netlist)
    spares = set(spare_cells(netlist))
    cells = 0
    slvt = 0
    for instance, (master, _) in netlist.instances.items():
        if kind(master) in ("macro", "physical") or instance in spares:
            continue
        cells += 1
        slvt += master.endswith("_SL")
    if cells == 0:
        print("FAIL check-vt: no standard cell in the netlist")
        return 1
    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{verdict} check-vt: {slvt} of {cells} standard cells are SLVT ({share:.1f}%, at most {args.max_pct:g}%), "
          f"spare cells set apart {len(spares)} ({SPARE_RULE})")
    return 0 if verdict == "PASS" else 1


# Cell pin activity from a net-level SAIF

SAIF_TOKEN = re.compile(r"\(|\)|(?:[^\s()\\]|\\.)+")


def saif_tree(path):
    with open(path) as handle:
        tokens = SAIF_TOKEN.findall(handle.read())
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ValueError(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError(f"{path}: unbalanced parentheses")
    return stack[0][0]


def saif_name(token):
    return re.sub(r"\\(.)", r"\1", token)


# The power reader matches a hierarchical name only with its dots bare, so only what would
# break the SAIF syntax is escaped.
def saif_escape(name):
    return re.sub(r"([\s()\\/\"])", r"\\\1", name)


def saif_text(item):
    if isinstance(item, str):
        return item
    return "(" + " ".join(saif_text(part) for part in item) + ")"


def saif_scope(root, scope_path, path):
    """Items of the instance that the scope names, down from the SAIF's top."""
    scope = [item for item in root[1:] if isinstance(item, list) and item and item[0] == "INSTANCE"]
    for level in scope_path.split("/"):
        found = [item for item in scope if item[0] == "INSTANCE" and saif_name(item[1]) == level]
        if not found:
            raise ValueError(f"{path} has no instance {level} on the way to {scope_path}")
        scope = [item for item in found[0][2:] if isinstance(item, list) and item and item[0] in ("INSTANCE", "NET")]
    return scope


def command_saif_pins(args):
    netlist = Netlist(args.netlist)
    root = saif_tree(args.saif)
    if not root or root[0] != "SAIFILE":
        raise ValueError(f"{args.saif} is not a SAIF file")
    header = [item for item in root[1:] if not (isinstance(item, list) and item and item[0] == "INSTANCE")]
    durations = [item[1] for item in header if isinstance(item, list) and item[0] == "DURATION"]
    if not durations or int(durations[0]) <= 0:
        raise ValueError(f"{args.saif} has no duration")
    if args.duration is not None and int(durations[0]) != args.duration:
        raise ValueError(f"{args.saif} lasts {durations[0]}, not the window's {args.duration}")

    scope = saif_scope(root, args.scope, args.saif)
    nets = {}
    sub_instances = []
    for item in scope:
        if item[0] == "NET":
            for entry in item[1:]:
                nets[saif_name(entry[0])] = entry[1:]
        else:
            sub_instances.append(item)

    # every pin of a standard cell gets the activity of its net
    cells = []
    pins = 0
    annotated = 0
    for instance, (master, connections) in netlist.instances.items():
        if kind(master) in ("macro", "physical"):
            continue
        entries = []
        for pin, net in connections.items():
            net = netlist.net(net)
            pins += 1
            if net in nets:
                annotated += 1
                entries.append("(" + pin + " " + " ".join(saif_text(part) for part in nets[net]) + ")")
        if entries:
            cells.append("(INSTANCE " + saif_escape(instance) + " (NET " + " ".join(entries) + "))")
    if pins == 0:
        raise ValueError("no standard cell pin in the netlist")

    with open(args.output, "w") as handle:
        handle.write("(SAIFILE\n" + "\n".join(saif_text(item) for item in header) + "\n")
        for level in args.scope.split("/"):
            handle.write("(INSTANCE " + saif_escape(level) + "\n")
        handle.write("(NET " + " ".join("(" + saif_escape(name) + " " + " ".join(saif_text(part) for part in values) + ")"
                                        for name, values in nets.items()) + ")\n")
        for item in sub_instances:
            handle.write(saif_text(["INSTANCE", saif_escape(saif_name(item[1]))] + item[2:]) + "\n")
        handle.write("\n".join(cells) + "\n")
        handle.write(")" * len(args.scope.split("/")) + ")\n")
    share = 100.0 * annotated / pins
    print(f"{args.output}: {annotated} of {pins} standard cell pins have activity ({share:.1f}%), "
          f"duration {durations[0]}")
    if share < args.min_pct:
        print(f"error: fewer than {args.min_pct:g}% of the pins have activity")
        return 1
    return 0


# Root clock gates in an idle window

def command_still_gates(args):
    netlist = Netlist(args.netlist)
    gates = sorted(instance for instance, (master, _) in netlist.instances.items()
                   if kind(master) == "clock_gate" and re.fullmatch(args.gates, instance))
    if not gates:
        raise ValueError(f"no clock gate in {args.netlist} matches {args.gates}")
    root = saif_tree(args.saif)
    if not root or root[0] != "SAIFILE":
        raise ValueError(f"{args.saif} is not a SAIF file")
    toggles = {}
    for item in saif_scope(root, args.scope, args.saif):
        if item[0] == "NET":
            for entry in item[1:]:
                counts = {part[0]: part[1] for part in entry[1:] if isinstance(part, list) and len(part) == 2}
                toggles[saif_name(entry[0])] = int(counts.get("TC", 0)) + int(counts.get("IG", 0))

    moving = []
    for gate in gates:
        output = netlist.pin_net(gate, "GCLK")
        if output is None or output not in toggles:
            raise ValueError(f"{args.saif} has no activity for the output of {gate}")
        if toggles[output]:
            moving.append(gate)
            print(f"error: root clock gate {gate} toggles its output ({output}) {toggles[output]} times in the idle window")
    print(f"root clock gates still in the idle window: {len(gates) - len(moving)} of {len(gates)}")
    return 1 if moving else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scan = commands.add_parser("scan")
    scan.add_argument("netlist")
    scan.add_argument("--chains", required=True)
    scan.add_argument("--report", required=True)
    gating = commands.add_parser("gating")
    gating.add_argument("netlist")
    gating.add_argument("--min-pct", type=float, default=90.0)
    vt = commands.add_parser("vt")
    vt.add_argument("netlist")
    vt.add_argument("--max-pct", type=float, default=35.0)
    saif = commands.add_parser("saif-pins")
    saif.add_argument("netlist")
    saif.add_argument("saif")
    saif.add_argument("output")
    saif.add_argument("--scope", required=True)
    saif.add_argument("--min-pct", type=float, default=95.0)
    saif.add_argument("--duration", type=int)
    still = commands.add_parser("still-gates")
    still.add_argument("netlist")
    still.add_argument("saif")
    still.add_argument("--scope", required=True)
    still.add_argument("--gates", default=r"\w+_gate\.gate")
    args = parser.parse_args()
    try:
        return {"scan": command_scan, "gating": command_gating, "vt": command_vt,
                "saif-pins": command_saif_pins, "still-gates": command_still_gates}[args.command](args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL check-{args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
