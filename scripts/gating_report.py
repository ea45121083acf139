#!/usr/bin/env python3
"""Clock gates of the final netlist: the flip-flops each one clocks and the share of cycles it is open."""
import argparse
import re
from collections import defaultdict

from power_report import fail, kind_of, read_netlist, unit_of

GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}


def read_activity(path):
    """Toggle rate per pin, keyed by 'instance pin' with the Tcl escapes taken out."""
    rates = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"input        {error}")
    # the file closes with the loop that applies the values, and no value may follow it
    applier = 0
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            applier = applier or number
            continue
        if applier:
            fail(f"input        {path}:{number}: activity after the code at line {applier}")
        found = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        try:
            rate = float(found.group(2))
            float(found.group(3))
        except (AttributeError, ValueError):
            fail(f"input        {path}:{number}: cannot parse '{line[:80]}'")
        pin = found.group(1).replace("\\", "")
        if "." in pin:
            instance, name = pin.rsplit(".", 1)
            rates[f"{instance} {name}"] = rate
        else:
            rates[pin] = rate
    if not rates:
        fail(f"input        {path} holds no activity")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("activity", help="sign-off's activity/activity.tcl of the same netlist")
    args = parser.parse_args()

    cells, aliases = read_netlist(args.netlist)
    rates = read_activity(args.activity)
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in CLOCK_PINS or cell.startswith(("sg13g2_buf", "sg13g2_inv")) and pin == "A":
                loads[net].append((name, pin))

    # flip-flops and gates below each gate, through the clock buffers only
    gates = sorted(name for name, (cell, _) in cells.items() if cell in GATE_CELLS)
    if not gates:
        fail(f"netlist      {args.netlist} has no clock gate")
    below = {}
    children = defaultdict(list)
    for gate in gates:
        flops = []
        stack = [cells[gate][1]["GCLK"]]
        while stack:
            for name, pin in loads[stack.pop()]:
                cell, pins = cells[name]
                if cell in GATE_CELLS:
                    children[gate].append(name)
                elif kind_of(name, cell) == "flip-flops":
                    flops.append(name)
                elif kind_of(name, cell) == "clock tree":
                    stack.extend(net for output, net in pins.items() if output in ("X", "Y"))
        if not flops and not children[gate]:
            fail(f"netlist      the output of {gate} reaches no flip-flop")
        below[gate] = flops

    share = {}
    for gate in gates:
        for pin in ("CLK", "GCLK"):
            if f"{gate} {pin}" not in rates:
                fail(f"activity     no activity for {gate}/{pin}")
        clock = rates[f"{gate} CLK"]
        if clock <= 0:
            fail(f"activity     {gate}/CLK never toggles")
        share[gate] = rates[f"{gate} GCLK"] / clock

    # per gate
    width = max(len(gate) for gate in gates) + 2
    print(f"clock gates ({args.netlist}, activity {args.activity})")
    print(f"{'unit':34}{'gate':{width}}{'flops':>7}{'gates':>7}{'open':>8}")
    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    for gate in sorted(gates, key=lambda name: (unit_of(name) or "", natural(name))):
        print(f"{unit_of(gate) or '-':34}{gate:{width}}{len(below[gate]):7d}{len(children[gate]):7d}"
              f"{100 * share[gate]:7.1f}%")

    # per unit; a gate that clocks other gates is a root, and the flip-flops only behind it count as ungated
    roots = {gate for gate in gates if children[gate]}
    flops_in = defaultdict(int)
    for name, (cell, _) in cells.items():
        if kind_of(name, cell) == "flip-flops":
            flops_in[unit_of(name) or "unattributed"] += 1
    gated = defaultdict(int)
    weighted = defaultdict(float)
    for gate in gates:
        if gate in roots:
            continue
        for flop in below[gate]:
            unit = unit_of(flop) or "unattributed"
            gated[unit] += 1
            weighted[unit] += share[gate]
    print()
    print("root gates: " + ", ".join(f"{gate} (open {100 * share[gate]:.1f}%, {len(below[gate])} flip-flops, "
                                     f"{len(children[gate])} gates)" for gate in sorted(roots)))
    print()
    print(f"{'unit':34}{'flops':>8}{'gated':>8}{'gated %':>9}{'mean open':>11}")
    for unit in sorted(flops_in, key=lambda name: -flops_in[name]):
        mean = f"{100 * weighted[unit] / gated[unit]:10.1f}%" if gated[unit] else f"{'-':>11}"
        print(f"{unit:34}{flops_in[unit]:8d}{gated[unit]:8d}{100 * gated[unit] / flops_in[unit]:8.1f}%{mean}")
    total_flops = sum(flops_in.values())
    total_gated = sum(gated.values())
    mean = 100 * sum(weighted.values()) / total_gated if total_gated else 0.0
    print(f"{'total':34}{total_flops:8d}{total_gated:8d}{100 * total_gated / total_flops:8.1f}%{mean:10.1f}%")
    print("gating report passed")


if __name__ == "__main__":
    main()
