#!/usr/bin/env python3
import argparse
import os
import re
import sys


def net_capacitance(path):
    """Total capacitance per net in fF, by name."""
    if not os.path.isfile(path):
        sys.exit(f"FAIL no SPEF at {path}")
    names = {}
    totals = {}
    unit = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                totals[words[1]] = float(words[2])
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if unit is None or not totals:
        sys.exit(f"FAIL {path} has no C_UNIT or no net")
    return {names.get(key, key): value * unit for key, value in totals.items()}


def worst_slack(path):
    """Worst slack per mode, corner and check in a worst-paths report."""
    if not os.path.isfile(path):
        sys.exit(f"FAIL no worst-paths report at {path}")
    worst = {}
    with open(path) as report:
        for line in report:
            if line.startswith("FAIL"):
                sys.exit(f"FAIL {path}: {line.strip()}")
            match = re.match(r"PATH (\w+)\s+(\w+)\s+(setup|hold)\s+.*?slack\s+(-?[\d.]+) ns", line)
            if match:
                key = match.group(1, 2, 3)
                worst[key] = min(worst.get(key, float("inf")), float(match.group(4)))
    if not worst:
        sys.exit(f"FAIL {path} holds no path")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-spef", required=True)
    parser.add_argument("--fill-spef", required=True)
    parser.add_argument("--base-paths", required=True)
    parser.add_argument("--fill-paths", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["timing with every metal fill shape taken as grounded wiring (an upper bound), against the "
             "layout without fill", ""]
    base = worst_slack(args.base_paths)
    filled = worst_slack(args.fill_paths)
    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'without fill':>13} {'with fill':>10} {'change':>8}")
    for key in sorted(base):
        if key not in filled:
            sys.exit(f"FAIL {args.fill_paths} lacks {' '.join(key)}")
        lines.append(f"{key[0]:6} {key[1]:6} {key[2]:6} {base[key]:13.3f} {filled[key]:10.3f} "
                     f"{filled[key] - base[key]:+8.3f}")

    before = net_capacitance(args.base_spef)
    after = net_capacitance(args.fill_spef)
    if set(before) != set(after):
        sys.exit(f"FAIL the two SPEFs hold other nets ({len(before)} and {len(after)})")
    added = {name: after[name] - before[name] for name in before}
    grown = [name for name, value in added.items() if value > 1e-6]
    largest = max(added, key=added.get)
    relative = max(before, key=lambda name: added[name] / before[name] if before[name] > 0 else 0)
    lines.append("")
    lines.append(f"nets {len(before)}, with added capacitance {len(grown)}")
    lines.append(f"total capacitance {sum(before.values()) / 1000:.2f} pF without fill, "
                 f"{sum(after.values()) / 1000:.2f} pF with it ({sum(added.values()) / 1000:+.2f} pF)")
    lines.append(f"largest added capacitance {added[largest]:.2f} fF on {largest} "
                 f"({before[largest]:.2f} to {after[largest]:.2f} fF)")
    lines.append(f"largest relative increase {100 * added[relative] / before[relative]:.1f}% on {relative} "
                 f"({before[relative]:.2f} to {after[relative]:.2f} fF)")
    ranked = sorted(added.values())
    lines.append(f"added capacitance per net: median {ranked[len(ranked) // 2]:.3f} fF, "
                 f"99th percentile {ranked[int(len(ranked) * 0.99)]:.3f} fF")
    text = "\n".join(lines)
    print(text)
    with open(args.report, "w") as handle:
        handle.write(text + "\n")


if __name__ == "__main__":
    main()
