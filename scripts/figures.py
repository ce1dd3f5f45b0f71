#!/usr/bin/env python3
"""Integration figures of the built block, each with the file that it comes from."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_checks import Netlist, kind  # noqa: E402

CORNERS = ("SS", "TT", "FF")
rows = []


def add(figure, value, source):
    rows.append((figure, value, source))


def load_json(path):
    with open(path) as handle:
        return json.load(handle)


# Latency with the output ready, from the testbench's FIGURE lines
def latency(signoff):
    levels = (("RTL", f"{signoff}/bench/run.*.log"), ("synthesized netlist", f"{signoff}/gatesim/synth/run.*.log"),
              ("final netlist", f"{signoff}/gatesim/final/run.*.log"))
    for level, pattern in levels:
        lows, highs = [], []
        for path in glob.glob(pattern):
            with open(path) as handle:
                text = handle.read()
            lows += [int(value) for value in re.findall(r"^FIGURE latency_min_cycles (\d+)$", text, re.M)]
            highs += [int(value) for value in re.findall(r"^FIGURE latency_max_cycles (\d+)$", text, re.M)]
        if not lows or not highs:
            raise ValueError(f"no latency figure in {pattern}")
        span = f"{min(lows)}" if min(lows) == max(highs) else f"{min(lows)} to {max(highs)}"
        add(f"latency, {level} (cycles)", f"{span} in {len(lows)} runs", os.path.dirname(pattern))


# Power of the workload's busy and idle windows, standard cells and SRAMs apart
def power(folder):
    for corner in CORNERS:
        windows = {}
        for window in ("busy", "idle"):
            path = f"{folder}/{window}.json" if corner == "SS" else f"{folder}/{window}_{corner}.json"
            groups = load_json(path)
            windows[window] = (1e3 * (groups["Total"]["total"] - groups["Macro"]["total"]),
                               1e3 * groups["Macro"]["total"])
        busy, idle = windows["busy"], windows["idle"]
        source = f"{folder}/{{busy,idle}}{'' if corner == 'SS' else '_' + corner}.json"
        add(f"standard-cell power busy / idle, {corner} (mW)", f"{busy[0]:.2f} / {idle[0]:.2f}", source)
        add(f"idle-to-load ratio, standard cells, {corner}", f"{100 * idle[0] / busy[0]:.1f}%", source)
        add(f"SRAM power busy / idle, {corner} (mW, estimate)", f"{busy[1]:.2f} / {idle[1]:.2f}", source)
        four = busy[0] + busy[1] + 3 * (idle[0] + idle[1])
        add(f"four instances, one busy and three idle, {corner} (mW, estimate)", f"{four:.1f}", source)


def signoff_figures(signoff):
    path = f"{signoff}/report.json"
    report = load_json(path)
    figures = report["figures"]
    add("sign-off power of the workload, TT (mW, estimate)",
        f"{figures['power_mw']:.1f}, of it SRAMs {figures['macro_power_mw']:.1f}", path)
    items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    for rail in ("VDD", "VSS"):
        text = items[f"drop/{rail}"]
        drop = re.match(r"([0-9.]+) %.*?([0-9.]+) mV", text)
        add(f"static IR drop, {rail}", f"{float(drop.group(1)):.2f}% ({drop.group(2)} mV)", path)
    add("die (um)", f"{figures['die_width_um']:.2f} x {figures['die_height_um']:.2f}", path)
    add("die / core area (um2)", f"{figures['die_area_um2']:.0f} / {figures['core_area_um2']:.0f}", path)
    add("standard-cell / SRAM area (um2)", f"{figures['cell_area_um2']:.0f} / {figures['macro_area_um2']:.0f}", path)


def threshold_voltages(netlist_path):
    counts = {}
    for master, _ in Netlist(netlist_path).instances.values():
        if kind(master) in ("macro", "physical"):
            continue
        found = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        flavour = found.group(1) if found else "other"
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    names = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
    for flavour, count in sorted(counts.items(), key=lambda item: -item[1]):
        add(f"standard cells, {names.get(flavour, flavour)}", f"{count} ({100 * count / total:.1f}%)", netlist_path)
    add("standard cells, all", f"{total}", netlist_path)


def scan_chains(path):
    with open(path) as handle:
        lengths = [int(match) for match in re.findall(r"^\s*\d+\s+(\d+)\s", handle.read(), re.M)]
    if not lengths:
        raise ValueError(f"no chain in {path}")
    add("scan chains", f"{len(lengths)}, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all", path)


def clock(path):
    with open(path) as handle:
        text = handle.read()
    for scene, corner in (("slow", "SS"), ("fast", "FF")):
        found = re.search(rf"^{scene}\s+\d+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", text, re.M)
        if not found:
            raise ValueError(f"no {scene} row in {path}")
        low, mean, high, spread = found.groups()
        add(f"clock insertion min / mean / max, {corner} (ps)", f"{low} / {mean} / {high}", path)
        add(f"clock spread over the registers, {corner} (ps)", spread, path)


# The arrival that the hand-off budgets count from, at the clk pin without a driving cell
def budget_arrival(folder):
    for corner in ("ss", "ff"):
        path = f"{folder}/dismon_budget_func_{corner}.sdc"
        with open(path) as handle:
            found = re.search(r"mean clock arrival of ([-0-9.]+) ps", handle.read())
        if not found:
            raise ValueError(f"no clock arrival in {path}")
        add(f"mean clock arrival from the clk pin, {corner.upper()} (ps)", found.group(1), path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/dismon")
    parser.add_argument("--power", default="build/figures/power")
    parser.add_argument("--netlist", default="build/flow/final/dismon.v")
    parser.add_argument("--chains", default="build/checks/scan/chains.txt")
    parser.add_argument("--clock", default="build/flow/final/clock_report.txt")
    parser.add_argument("--views", default="build/handoff")
    args = parser.parse_args()

    failed = []
    for step, argument in ((latency, args.signoff), (power, args.power), (signoff_figures, args.signoff),
                           (threshold_voltages, args.netlist), (scan_chains, args.chains), (clock, args.clock),
                           (budget_arrival, args.views)):
        try:
            step(argument)
        except (OSError, ValueError, KeyError, AttributeError) as error:
            failed.append(f"{step.__name__}: {error}")

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True).stdout.strip()
    print(f"figures at commit {commit or 'unknown'}{' with local changes' if changed else ''}")
    width = max(len(row[0]) for row in rows) if rows else 0
    value_width = max(len(row[1]) for row in rows) if rows else 0
    for figure, value, source in rows:
        print(f"{figure:{width}}  {value:{value_width}}  {source}")
    for problem in failed:
        print(f"error: {problem}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
