#!/usr/bin/env python3
"""Scale the clock tree path tables of a timing model by the derates of the SDC it was written from."""
import re
import shlex
import sys

MARK = "/* clock tree paths scaled by the SDC's derates:"


def fail(message):
    sys.exit(f"views_insertion: {message}")


def sdc_derates(path):
    """Late and early factor on clock paths, equal for cell and net delay."""
    found = {}
    lines = 0
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r"\s*;?\s*#.*$", "", line).strip().rstrip(";")
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        lines += 1
        words = shlex.split(line)[1:]
        flags = {word for word in words if word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word)}
        values = [word for word in words if word not in flags]
        unknown = flags - {"-early", "-late", "-clock", "-data", "-cell_delay", "-net_delay", "-cell_check"}
        if unknown or len(values) != 1 or len(flags & {"-early", "-late"}) != 1:
            fail(f"{path}:{number}: cannot apply '{line}' to a whole table")
        try:
            factor = float(values[0])
        except ValueError:
            fail(f"{path}:{number}: no factor in '{line}'")

        # a derate on data paths or checks alone never reaches the clock tree
        if "-data" in flags and "-clock" not in flags:
            continue
        kinds = flags & {"-cell_delay", "-net_delay", "-cell_check"}
        if not kinds:
            kinds = {"-cell_delay", "-net_delay"}
        side = "late" if "-late" in flags else "early"
        for kind in kinds - {"-cell_check"}:
            found[side, kind] = factor

    if not lines:
        fail(f"no set_timing_derate in {path}")
    factors = {}
    for side in ("late", "early"):
        cell = found.get((side, "-cell_delay"))
        net = found.get((side, "-net_delay"))
        if cell is None or net is None:
            fail(f"{path} gives no {side} derate on {'cell' if cell is None else 'net'} delay of clock paths")

        # a table holds cell and wire delay together, so one factor must fit both
        if cell != net:
            fail(f"{path}: {side} derate {cell} on cells and {net} on nets, which one table cannot carry")
        factors[side] = cell
    return factors


def number(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def scale_quoted(line, factor):
    return re.sub(r'"[^"]*"', lambda quoted: re.sub(r"-?\d+(\.\d*)?([eE][-+]?\d+)?",
                  lambda match: number(float(match.group()) * factor), quoted.group()), line)


def main():
    if len(sys.argv) != 4:
        fail("usage: views_insertion.py SDC MODEL OUT")
    sdc, model, out = sys.argv[1:]
    factors = sdc_derates(sdc)
    lines = open(model).read().split("\n")
    if any(line.startswith(MARK) for line in lines):
        fail(f"{model} is already scaled")

    # Each timing group is read whole before its tables are scaled, since its timing_type
    # may follow them.
    result = []
    pin = None
    group = None
    depth = 0
    tables = {"max_clock_tree_path": [], "min_clock_tree_path": []}
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match and group is None:
            pin = match.group(1)
        if group is None and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            group = []
            depth = 0
        if group is None:
            result.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue

        kind = re.search(r"timing_type\s*:\s*(\w+)", "\n".join(group))
        kind = kind.group(1) if kind else ""
        if kind in tables:
            factor = factors["late" if kind.startswith("max") else "early"]
            table = None
            in_values = False
            for at, text in enumerate(group):
                opened = re.match(r"\s*(\w+)\s*\(\s*\w*\s*\)\s*\{", text)
                if opened:
                    table = opened.group(1)
                if table in ("cell_rise", "cell_fall") and "values(" in text:
                    in_values = True
                    first = float(re.search(r'"\s*(-?[\d.eE+-]+)', text).group(1))
                    tables[kind].append((pin, table, first, first * factor))
                if in_values:
                    group[at] = scale_quoted(text, factor)
                    in_values = ")" not in text.rpartition("values(")[2]
                if "}" in text and not opened:
                    table = None
        result.extend(group)
        group = None

    if group is not None:
        fail(f"{model} ends inside a timing group of pin {pin}")
    for kind, found in tables.items():
        if not found:
            fail(f"no {kind} table in {model}")

    header = f"{MARK} late {factors['late']} on max, early {factors['early']} on min, from {sdc} */"
    result.insert(1 if result[0].startswith("/*") else 0, header)
    with open(out, "w") as channel:
        channel.write("\n".join(result))
    for kind, found in tables.items():
        factor = factors["late" if kind.startswith("max") else "early"]
        for pin, table, before, after in found:
            print(f"{kind} {pin} {table} x {factor}: {before:.4f} -> {after:.4f} ns at the first slew")
    print(f"scaled {sum(len(found) for found in tables.values())} clock tree path tables into {out}")


main()
