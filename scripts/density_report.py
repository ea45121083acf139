#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

# rule, layer, kind, key of its limit in the kit's rule values, min or max
RULES = [
    ("AFil.g", "Activ", "global", "AFil_g", "min"),
    ("AFil.g1", "Activ", "global", "AFil_g1", "max"),
    ("AFil.g2", "Activ", "window", "AFil_g2", "min"),
    ("AFil.g3", "Activ", "window", "AFil_g3", "max"),
    ("GFil.g", "GatPoly", "global", "GFil_g", "min"),
    ("M1.j", "Metal1", "global", "M1_j", "min"),
    ("M1.k", "Metal1", "global", "M1_k", "max"),
]
for number in range(2, 6):
    RULES += [(f"M{number}.j", f"Metal{number}", "global", "Mn_j", "min"),
              (f"M{number}.k", f"Metal{number}", "global", "Mn_k", "max")]
for number in range(1, 6):
    RULES += [(f"M{number}Fil.h", f"Metal{number}", "window", "MFil_h", "min"),
              (f"M{number}Fil.k", f"Metal{number}", "window", "MFil_k", "max")]
RULES += [
    ("TM1.c", "TopMetal1", "global", "TM1_c", "min"),
    ("TM1.d", "TopMetal1", "global", "TM1_d", "max"),
    ("TM2.c", "TopMetal2", "global", "TM2_c", "min"),
    ("TM2.d", "TopMetal2", "global", "TM2_d", "max"),
    ("LBE.i", "LBE", "global", "LBE_i", "max"),
]
for abbreviation, layer in (("M1", "Metal1"), ("M2", "Metal2"), ("M3", "Metal3"), ("M4", "Metal4"),
                            ("M5", "Metal5"), ("TM1", "TopMetal1"), ("TM2", "TopMetal2")):
    RULES.append((f"Slt.i_{abbreviation}", layer, "slit", "Slt_i", "min"))

# TopMetal2 is drawn and filled by the chip, so its rules are listed and not judged
CHIP_LAYERS = {"TopMetal2"}

# what each layer's density counts, as the deck derives it: drawn, fill and mask shapes less slits
MATERIAL = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
}
WINDOW_KEY = {"Activ": "AFil_g_w"}


def rule_values(kit):
    """The deck's rule values: the kit's defaults, overridden by its technology file."""
    default = os.path.join(kit, "tech/drc/rule_decks/sg13g2_tech_default.json")
    technology = os.path.join(kit, "python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
    values = {}
    for path in (default, technology):
        with open(path) as handle:
            values.update(json.load(handle).get("drc_rules", {}))
    return values


def only_file(pattern, what, failures):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        failures.append(f"expected one {what} ({pattern}), found {len(found)}")
        return None
    return found[0]


def window_origins(start, length, size, step):
    """Window starts along one axis, the deck's grid and its backup window at the far edge."""
    count = max(1 + int((length - size) // step), 1)
    origins = [start + index * step for index in range(count)]
    if length > size + (count - 1) * step:
        origins.append(start + length - size)
    return origins


def scan_windows(gds, top_name, values):
    """Merged area per elementary cell of every window edge, then global density and each window's."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    dbu = layout.dbu
    chip = top.dbbox()
    results = {}
    for layer, (material, slits) in MATERIAL.items():
        size = values[WINDOW_KEY.get(layer, "MFil_h_w")]
        step = size / 2
        xs = window_origins(chip.left, chip.width(), size, step)
        ys = window_origins(chip.bottom, chip.height(), size, step)
        edges_x = sorted(set([round(x, 3) for x in xs] + [round(x + size, 3) for x in xs] + [chip.left, chip.right]))
        edges_y = sorted(set([round(y, 3) for y in ys] + [round(y + size, 3) for y in ys] + [chip.bottom, chip.top]))
        indexes = [layout.find_layer(*pair) for pair in material]
        slit_indexes = [layout.find_layer(*pair) for pair in slits]
        area = {}
        for i in range(len(edges_x) - 1):
            for j in range(len(edges_y) - 1):
                cell = db.DBox(edges_x[i], edges_y[j], edges_x[i + 1], edges_y[j + 1])
                box = cell.to_itype(dbu)
                shapes = db.Region()
                for index in indexes:
                    if index is not None:
                        shapes.insert(top.begin_shapes_rec_touching(index, cell))
                for index in slit_indexes:
                    if index is not None:
                        shapes -= db.Region(top.begin_shapes_rec_touching(index, cell))
                area[(i, j)] = (shapes & db.Region(box)).area() * dbu * dbu
        total = sum(area.values())
        worst_low = None
        worst_high = None
        for x in xs:
            for y in ys:
                window = db.DBox(x, y, min(x + size, chip.right), min(y + size, chip.top))
                covered = sum(value for (i, j), value in area.items()
                              if edges_x[i] >= window.left - 1e-6 and edges_x[i + 1] <= window.right + 1e-6
                              and edges_y[j] >= window.bottom - 1e-6 and edges_y[j + 1] <= window.top + 1e-6)
                ratio = covered / window.area()
                if worst_low is None or ratio < worst_low[0]:
                    worst_low = (ratio, window)
                if worst_high is None or ratio > worst_high[0]:
                    worst_high = (ratio, window)
        results[layer] = {"global": total / chip.area(), "low": worst_low, "high": worst_high, "size": size,
                          "windows": len(xs) * len(ys)}
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="cpr")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout"))
    parser.add_argument("--status", type=int, default=0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = [f"density of {args.gds}, top cell {args.top}, the kit's density deck in {args.run_dir}", ""]
    values = rule_values(args.kit)
    log_path = only_file(os.path.join(args.run_dir, "*_density.log"), "density log", failures)
    database_path = only_file(os.path.join(args.run_dir, "*_density.lyrdb"), "density report", failures)

    log = ""
    if log_path:
        with open(log_path, errors="replace") as handle:
            log = handle.read()
        if not re.search(r"KLayout DRC run for density table completed in [\d.]+ seconds", log):
            failures.append(f"the density deck did not finish ({log_path})")
    if args.status and not database_path:
        failures.append(f"the deck's runner ended with status {args.status} and left no report")

    # violations per rule, with the measured ratio of each marker
    violations = {}
    if database_path:
        database = rdb.ReportDatabase("density")
        try:
            database.load(database_path)
        except RuntimeError as error:
            failures.append(f"{database_path} cannot be read: {error}")
        known = {rule[0] for rule in RULES}
        for category in database.each_category():
            if category.name() not in known:
                failures.append(f"the report holds rule {category.name()}, which this check does not know")
        for item in database.each_item():
            name = database.category_by_id(item.category_id()).name()
            ratios = []
            for value in item.each_value():
                if value.is_string():
                    match = re.match(r"ratio_percent\s*:\s*([\d.]+)", value.string())
                    if match:
                        ratios.append(float(match.group(1)))
            entry = violations.setdefault(name, {"count": 0, "ratios": []})
            entry["count"] += 1
            entry["ratios"] += ratios

    # global density per layer, as the deck's closing report gives it
    deck_global = {}
    for match in re.finditer(r"(\w+)\s+Density % =\s*([\d.]+)%", log):
        deck_global[match.group(1)] = float(match.group(2))

    windows = {}
    if os.path.isfile(args.gds):
        windows = scan_windows(args.gds, args.top, values)
    else:
        failures.append(f"no GDS at {args.gds}")

    lines.append(f"{'rule':10} {'layer':10} {'kind':7} {'measured %':>11} {'limit %':>10}  verdict")
    for name, layer, kind, key, sense in RULES:
        limit = values.get(key)
        if limit is None:
            failures.append(f"no rule value {key} for {name}")
            continue
        ran = re.search(rf"Executing rule {re.escape(name)}$", log, re.M) is not None
        entry = violations.get(name)
        if kind == "global":
            measured = f"{deck_global[layer]:.2f}" if layer in deck_global else "-"
        elif kind == "window" and entry and entry["ratios"]:
            worst = min(entry["ratios"]) if sense == "min" else max(entry["ratios"])
            measured = f"{worst:.2f}"
        elif kind == "window" and layer in windows:
            ratio, _ = windows[layer]["low" if sense == "min" else "high"]
            measured = f"{ratio * 100:.2f}*"
        else:
            measured = "-"
        if not ran:
            verdict = "FAIL (rule not run)"
        elif entry:
            verdict = f"FAIL ({entry['count']} markers)"
        else:
            verdict = "PASS"
        if layer in CHIP_LAYERS:
            verdict = f"chip's ({'met' if ran and not entry else 'not met' if ran else 'not run'} in the block)"
        elif verdict != "PASS":
            failures.append(f"{name} on {layer}: {verdict}")
        lines.append(f"{name:10} {layer:10} {kind:7} {measured:>11} {sense} {limit * 100:6.2f}  {verdict}")
    missing = [layer for layer in MATERIAL if layer not in deck_global]
    if log and missing:
        failures.append(f"the deck's closing report lacks the density of {', '.join(missing)}")

    lines.append("")
    lines.append("* worst window from the window scan below; the deck reports only windows that fail")
    lines.append("")
    lines.append(f"{'layer':10} {'deck %':>7} {'scan %':>7} {'lowest window %':>16} {'at':>20} "
                 f"{'highest window %':>17} {'at':>20}")
    for layer, result in windows.items():
        low, low_box = result["low"]
        high, high_box = result["high"]
        deck = f"{deck_global[layer]:.2f}" if layer in deck_global else "-"
        lines.append(f"{layer:10} {deck:>7} {result['global'] * 100:7.2f} {low * 100:16.2f} "
                     f"{f'{low_box.left:.0f},{low_box.bottom:.0f}':>20} {high * 100:17.2f} "
                     f"{f'{high_box.left:.0f},{high_box.bottom:.0f}':>20}")
    if windows:
        first = next(iter(windows.values()))
        lines.append(f"windows of {first['size']:.0f} um at half steps from the lower left corner, with a last "
                     f"row and column flush with the top and right edges ({first['windows']} windows a layer)")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("density: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines)
    print(text)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
