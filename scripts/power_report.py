#!/usr/bin/env python3
"""Power of a sign-off run by unit, by kind of cell and, for the clock tree, by clock domain."""
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

KINDS = ["flip-flops", "clock tree", "clock gates", "macros", "logic", "physical"]
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PIPELINE_PARTS = {"u_calibration": "calibration", "g_lane": "lanes", "u_row_window": "row window",
                  "u_cluster_queue": "cluster queue"}
CLOCK_PORTS = {"core_clk", "rx_clk", "out_clk", "apb_clk", "scan_clk"}
TOLERANCE = 0.001


def fail(message):
    print(f"FAIL {message}")
    print(f"{os.path.basename(sys.argv[0])[:-3].replace('_', ' ')} FAILED")
    sys.exit(1)


def read_instances(path):
    instances = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"input        {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                              "total_w"]:
        fail(f"input        {path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except (IndexError, ValueError):
            fail(f"input        {path}:{number}: cannot parse '{line[:80]}'")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
            fail(f"input        {path}:{number}: parts do not add up to the total of {name}")
        if name in instances:
            fail(f"input        {path}:{number}: {name} listed twice")
        instances[name] = (cell, total)
    if not instances:
        fail(f"input        {path} lists no instance")
    return instances


def read_netlist(path):
    """Cells as {instance: (cell, {pin: net})}, with escaped names written plain."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"input        {error}")
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    aliases = {}
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement or re.match(r"(module|input|output|inout|wire)\b", statement):
            continue
        found = re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
        if found:
            aliases[found.group(1).lstrip("\\")] = found.group(2).lstrip("\\")
            continue
        found = re.fullmatch(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not found:
            fail(f"input        {path}: cannot parse '{statement[:80]}'")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", found.group(3)):
            pins[pin] = net.strip().lstrip("\\")
        cells[found.group(2).lstrip("\\")] = (found.group(1), pins)
    return cells, aliases


def is_output(cell, pin):
    return pin in OUTPUTS or cell.startswith("RM_") and "DOUT" in pin


def kind_of(name, cell):
    if re.match(r"clkbuf_|clkload", name):
        return "clock tree"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    if cell.startswith("RM_"):
        return "macros"
    if re.match(r"sg13g2_(s?df|dl[hl]|sdf)", cell):
        return "flip-flops"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell) or re.match(r"(FILLER|TAP|PHY|ANTENNA)_", name):
        return "physical"
    return "logic"


def unit_of(name):
    if re.match(r"clkbuf_|clkload", name):
        return "clock tree"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"(FILLER|TAP|PHY|ANTENNA)_", name):
        return "fill, tap and antenna cells"
    if "." not in name:
        return None
    top, rest = name.split(".", 1)
    top = re.sub(r"\[\d+\]$", "[*]", top)
    if top == "u_cluster_pipeline":
        part = re.sub(r"\[\d+\]$", "", rest.split(".", 1)[0]) if "." in rest else ""
        return "u_cluster_pipeline " + PIPELINE_PARTS.get(part, "rest")
    return top


def attribute_flat(units, cells, aliases):
    """Give a flat cell the unit of its loads where they all agree, repeated to a fixed point."""
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            (drivers if is_output(cell, pin) else loads)[net].append(name)
    for alias, net in aliases.items():
        loads[net].append(f"port {alias}")
    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in cells.items():
            if units.get(name) is not None:
                continue
            seen = set()
            for pin, net in pins.items():
                if is_output(cell, pin):
                    seen.update(units.get(load) for load in loads[net])
            if len(seen) == 1 and None not in seen and "clock tree" not in seen:
                units[name] = seen.pop()
                changed = True
    return drivers


def clock_domain(name, cells, drivers, aliases, ports):
    """Port at the root of a clock buffer, traced up through buffers, gates and the mux's A0."""
    steps = 0
    while steps < 200:
        cell, pins = cells[name]
        net = pins.get("A") or pins.get("CLK") or pins.get("A0")
        if net is None:
            return None
        net = aliases.get(net, net)
        if net in ports:
            return net
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return None
        name = sources[0]
        steps += 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder with power/instances.tsv and report.json")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--csv", help="also write the breakdown by unit and kind here")
    args = parser.parse_args()

    instances = read_instances(f"{args.run}/power/instances.tsv")
    try:
        reported_mw = float(json.load(open(f"{args.run}/report.json"))["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"input        {args.run}/report.json has no figures.power_mw ({error})")
    total_mw = sum(total for _, total in instances.values()) * 1e3
    if abs(total_mw - reported_mw) > TOLERANCE * reported_mw:
        fail(f"total        instances add up to {total_mw:.4f} mW, report.json gives {reported_mw:.4f} mW")

    cells, aliases = read_netlist(args.netlist)
    missing = [name for name in instances if name not in cells and kind_of(name, instances[name][0]) != "physical"]
    if missing:
        fail(f"netlist      {len(missing)} instances of the power table are not in {args.netlist}, "
             f"such as {missing[0]}")
    units = {name: unit_of(name) for name in cells}
    drivers = attribute_flat(units, cells, aliases)

    # breakdown
    power = defaultdict(lambda: defaultdict(float))
    count = defaultdict(int)
    flat = 0
    for name, (cell, total) in instances.items():
        unit = units.get(name) or unit_of(name)
        if unit is None:
            unit = "unattributed logic"
        elif "." not in name and unit_of(name) is None:
            flat += 1
        power[unit][kind_of(name, cell)] += total * 1e3
        count[unit] += 1
    ports = set(re.findall(r"\binput\s+(?:\[[^]]*\]\s*)?(\w+)", open(args.netlist).read())) & CLOCK_PORTS
    domains = defaultdict(lambda: [0, 0.0])
    for name, (cell, total) in instances.items():
        if kind_of(name, cell) == "clock tree":
            domain = clock_domain(name, cells, drivers, aliases, ports) or "not traced"
            domains[domain][0] += 1
            domains[domain][1] += total * 1e3

    def row_total(unit):
        return sum(power[unit].values())

    order = sorted(power, key=row_total, reverse=True)
    width = max(len(unit) for unit in order) + 2
    print(f"power by unit and kind, mW ({args.run}, {len(instances)} instances)")
    print(f"{'unit':{width}}" + "".join(f"{kind:>12}" for kind in KINDS) + f"{'total':>10}{'share':>8}{'cells':>8}")
    for unit in order:
        print(f"{unit:{width}}" + "".join(f"{power[unit][kind]:12.3f}" for kind in KINDS)
              + f"{row_total(unit):10.3f}{100 * row_total(unit) / total_mw:7.1f}%{count[unit]:8d}")
    kind_totals = {kind: sum(power[unit][kind] for unit in order) for kind in KINDS}
    print(f"{'total':{width}}" + "".join(f"{kind_totals[kind]:12.3f}" for kind in KINDS)
          + f"{total_mw:10.3f}{100.0:7.1f}%{len(instances):8d}")
    print(f"report.json power_mw {reported_mw:.3f}; {flat} flat cells given the unit of their loads")
    print()
    print("clock tree by domain (buffers and inverters of the tree)")
    print(f"{'domain':14}{'cells':>8}{'mW':>10}")
    for domain, (cells_in, milliwatts) in sorted(domains.items(), key=lambda item: -item[1][1]):
        print(f"{domain:14}{cells_in:8d}{milliwatts:10.3f}")

    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["unit"] + KINDS + ["total_mw", "cells"])
            for unit in order:
                writer.writerow([unit] + [f"{power[unit][kind]:.6f}" for kind in KINDS]
                                + [f"{row_total(unit):.6f}", count[unit]])
    print("power report passed")


if __name__ == "__main__":
    main()
