#!/usr/bin/env python3
"""Port timing of the hand-off Liberty views against the port budgets counted from the clk pin."""

import argparse
import bisect
import re
import sys

CORNERS = ("ss", "ff")


# Liberty reading

class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, name):
        return [group for group in self.groups if group.name == name]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            parent.attributes[name] = " ".join(unquote(token) for token in tokens[position + 1:end])
            position = end + 1
            return
        if tokens[position] != "(":
            raise ValueError(f"{path}: unexpected '{tokens[position]}' after {name}")
        end = tokens.index(")", position)
        args = [unquote(token) for token in tokens[position + 1:end] if token != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(name, args)
            position += 1
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            parent.attributes.setdefault(name, args)
            if position < len(tokens) and tokens[position] == ";":
                position += 1

    top = Group("file", [])
    while position < len(tokens):
        statement(top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


class Table:
    """A lookup table with the axes named by its template."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.axes = []
        for index in (1, 2):
            variable = template.get(f"variable_{index}")
            points = group.attributes.get(f"index_{index}") or template.get(f"index_{index}")
            if variable:
                self.axes.append((variable, numbers(points[0])))
        self.values = [numbers(row) for row in group.attributes["values"]]
        if len(self.axes) == 1:
            self.values = [[value] for value in self.values[0]]

    def at(self, point):
        def weights(axis_points, value):
            if len(axis_points) == 1:
                return [(0, 1.0)]
            upper = min(max(bisect.bisect_right(axis_points, value), 1), len(axis_points) - 1)
            low, high = axis_points[upper - 1], axis_points[upper]
            share = (value - low) / (high - low)
            return [(upper - 1, 1.0 - share), (upper, share)]

        first, second = [(0, 1.0)], [(0, 1.0)]
        if self.axes:
            first = weights(self.axes[0][1], point[self.axes[0][0]])
        if len(self.axes) > 1:
            second = weights(self.axes[1][1], point[self.axes[1][0]])
        return sum(weight_1 * weight_2 * self.values[row][column]
                   for row, weight_1 in first for column, weight_2 in second)

    def extreme(self, fixed, slew, worst):
        """Worst value over every transition from 0 to slew, with the other axes at fixed values."""
        choices = []
        for variable, points in self.axes:
            if variable in fixed:
                choices.append((variable, [fixed[variable]]))
            else:
                choices.append((variable, sorted({point for point in points if point <= slew} | {slew})))
        candidates = [{}]
        for variable, values in choices:
            candidates = [dict(candidate, **{variable: value}) for candidate in candidates for value in values]
        return worst(self.at(candidate) for candidate in candidates)


def port_arcs(path, clock, load, slew):
    """Setup, hold and clock-to-output of every port, worst over rise, fall and the transitions."""
    library = read_liberty(path)
    templates = {group.args[0]: {key: value[0] if isinstance(value, list) and key.startswith("variable") else value
                                 for key, value in group.attributes.items()}
                 for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")

    pins = []
    for item in cells[0].groups:
        if item.name == "pin":
            pins.append((item, item))
        elif item.name == "bus":
            pins.extend((pin, item) for pin in item.find("pin"))

    ports = {}
    for pin, parent in pins:
        name = pin.args[0]
        direction = pin.attributes.get("direction", parent.attributes.get("direction"))
        arcs = {}
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != clock:
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            for table_group in timing.groups:
                table = Table(table_group, templates)
                if kind in ("setup_rising", "hold_rising") and table_group.name.endswith("_constraint"):
                    value = table.extreme({}, slew, max)
                    arcs[kind] = max(arcs.get(kind, value), value)
                elif kind == "rising_edge" and table_group.name in ("cell_rise", "cell_fall"):
                    fixed = {"total_output_net_capacitance": load.get(name, 0.0)}
                    late = table.extreme(fixed, slew, max)
                    early = table.extreme(fixed, slew, min)
                    arcs["output_max"] = max(arcs.get("output_max", late), late)
                    arcs["output_min"] = min(arcs.get("output_min", early), early)
        ports[name] = (direction, arcs)
    return ports


# Budget constraints

def read_budgets(path):
    with open(path) as handle:
        text = handle.read()
    budget = {"input": {}, "output": {}, "load": {}, "constant": set()}
    period = re.search(r"^create_clock -name (\S+) -period ([-0-9.]+) \[get_ports \{(\S+)\}\]", text, re.M)
    if not period:
        raise ValueError(f"{path} creates no clock")
    budget["clock"] = period.group(3)
    budget["period"] = float(period.group(2))
    for kind in ("setup", "hold"):
        found = re.search(rf"^set_clock_uncertainty -{kind} ([-0-9.]+)", text, re.M)
        if not found:
            raise ValueError(f"{path} gives no {kind} uncertainty")
        budget[kind] = float(found.group(1))
    for direction, value, limit, port in re.findall(
            r"^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{\S+\}\] -(min|max) -add_delay "
            r"\[get_ports \{(\S+)\}\]$", text, re.M):
        budget[direction].setdefault(port, {})[limit] = float(value)
    for value, port in re.findall(r"^set_load -pin_load ([-0-9.]+) \[get_ports \{(\S+)\}\]$", text, re.M):
        budget["load"][port] = float(value)
    budget["constant"] = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$", text, re.M))
    if not budget["input"] or not budget["output"]:
        raise ValueError(f"{path} holds no port delays")
    return budget


# Ports of one AXI stream and direction are one row; other buses by name.
def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    stream = re.match(r"(\w+_axis(?:_[a-z]+)?)_t\w+$", base)
    return stream.group(1) if stream else base


def check_corner(views, corner, slew, problems):
    budget = read_budgets(f"{views}/dismon_budget_func_{corner}.sdc")
    ports = port_arcs(f"{views}/dismon_{corner}.lib", budget["clock"], budget["load"], slew)
    period, setup_margin, hold_margin = budget["period"], budget["setup"], budget["hold"]
    label = corner.upper()
    rows = []
    for port in budget["input"].keys() | budget["output"].keys():
        if port not in ports:
            problems.append(f"{label}: {port} has a budget but no pin in the view")

    for port, (direction, arcs) in sorted(ports.items()):
        if port == budget["clock"]:
            continue
        if port in budget["constant"]:
            rows.append({"port": port, "direction": direction, "constant": True})
            continue
        if direction == "input":
            delays = budget["input"].get(port, {})
            needed = ("setup_rising", "hold_rising")
        else:
            delays = budget["output"].get(port, {})
            needed = ("output_max", "output_min")
        missing = [name for name in needed if name not in arcs] + [f"{limit} delay" for limit in ("max", "min")
                                                                   if limit not in delays]
        if missing:
            problems.append(f"{label}: {port} ({direction}) has no {', '.join(missing)}")
            continue
        if direction == "input":
            setup_slack = period - setup_margin - (delays["max"] + arcs["setup_rising"])
            hold_slack = delays["min"] - arcs["hold_rising"] - hold_margin
            late, early = arcs["setup_rising"], arcs["hold_rising"]
        else:
            setup_slack = period - setup_margin - (arcs["output_max"] + delays["max"])
            hold_slack = arcs["output_min"] + delays["min"] - hold_margin
            late, early = arcs["output_max"], arcs["output_min"]
        rows.append({"port": port, "direction": direction, "max": delays["max"], "min": delays["min"],
                     "late": late, "early": early, "setup_slack": setup_slack, "hold_slack": hold_slack})
        for kind, slack in (("setup", setup_slack), ("hold", hold_slack)):
            if slack < 0:
                problems.append(f"{label}: {port} misses {kind} by {-slack:.1f} ps")
    return label, rows


def summarise(label, rows):
    groups = {}
    for row in rows:
        groups.setdefault((row["direction"], group_of(row["port"])), []).append(row)
    lines = []
    for (direction, group), members in sorted(groups.items()):
        names = sorted({re.sub(r"\[\d+\]$", "[*]", row["port"]) for row in members})
        name = names[0] if len(names) == 1 else f"{group}_*"
        if members[0].get("constant"):
            lines.append((direction, name, label, None))
            continue
        worst_setup = min(members, key=lambda row: row["setup_slack"])
        worst_hold = min(members, key=lambda row: row["hold_slack"])
        lines.append((direction, name, label, {
            "bits": len(members), "max": worst_setup["max"], "min": worst_hold["min"],
            "late": worst_setup["late"], "early": worst_hold["early"],
            "setup_slack": worst_setup["setup_slack"], "setup_port": worst_setup["port"],
            "hold_slack": worst_hold["hold_slack"], "hold_port": worst_hold["port"]}))
    return lines


def text_table(lines):
    out = [f"{'ports':22} {'dir':6} {'corner':6} {'bits':>4} {'delay max/min':>15} {'arc late/early':>15} "
           f"{'setup slack':>12} {'hold slack':>11}  worst bits (setup, hold)"]
    for direction, name, corner, figures in lines:
        if figures is None:
            out.append(f"{name:22} {direction[:6]:6} {corner:6}    - held constant by the mode, not timed")
            continue
        out.append(f"{name:22} {direction[:6]:6} {corner:6} {figures['bits']:4d} "
                   f"{figures['max']:7.1f}/{figures['min']:<7.1f} {figures['late']:7.1f}/{figures['early']:<7.1f} "
                   f"{figures['setup_slack']:12.1f} {figures['hold_slack']:11.1f}  "
                   f"{figures['setup_port']}, {figures['hold_port']}")
    return "\n".join(out)


def rst_tables(lines, views, slew):
    out = [f".. Generated by scripts/check_ports.py --rst from the views in {views}/, with transitions up to {slew:g} ps", ""]
    for direction, arc_name in (("input", "Setup / hold"), ("output", "Clock to output, max / min")):
        out += [".. list-table::", "   :header-rows: 1", "",
                "   * - Ports", "     - Corner", f"     - {direction.capitalize()} delay, max / min (ps)",
                f"     - {arc_name} (ps)", "     - Slack, setup / hold (ps)"]
        for line_direction, name, corner, figures in lines:
            if line_direction != direction:
                continue
            if figures is None:
                out += [f"   * - ``{name}``", f"     - {corner}", "     - held by the mode", "     -", "     -"]
                continue
            out += [f"   * - ``{name}``", f"     - {corner}", f"     - {figures['max']:.1f} / {figures['min']:.1f}",
                    f"     - {figures['late']:.1f} / {figures['early']:.1f}",
                    f"     - {figures['setup_slack']:.1f} / {figures['hold_slack']:.1f}"]
        out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="?", default="handoff")
    parser.add_argument("--slew", type=float, default=40.0, help="largest transition at the pins (ps)")
    parser.add_argument("--rst", help="also write the tables as reStructuredText to this file")
    args = parser.parse_args()

    problems = []
    lines = []
    try:
        for corner in CORNERS:
            label, rows = check_corner(args.views, corner, args.slew, problems)
            if not rows:
                problems.append(f"{label}: no port found in the view")
            lines += summarise(label, rows)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check-ports: {error}")
        return 1

    lines.sort(key=lambda line: (line[0], line[1], CORNERS.index(line[2].lower())))
    print(text_table(lines))
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(rst_tables(lines, args.views, args.slew))
    for problem in problems:
        print(f"error: {problem}")
    if problems:
        print(f"FAIL check-ports: {len(problems)} problems in the views of {args.views}")
        return 1
    print(f"PASS check-ports: every port of {args.views} meets its budget at {' and '.join(c.upper() for c in CORNERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
