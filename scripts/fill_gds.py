#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import klayout.db as db

EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23

# owned layers, by name and GDS layer number
OWNED = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
         ("Metal5", 67), ("TopMetal1", 126)]
UNDER_MACRO = [1, 5, 8, 10, 30, 50]
OVER_MACRO = [67, 126]
TOPMETAL2 = 134

# what each pass of the kit's generator reads, and the switches that leave the other passes out
PASSES = {
    "ActGatP": {
        "layers": [(1, 0), (1, 22), (1, 23), (5, 0), (5, 22), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0),
                   (28, 0), (31, 0), (46, 21)],
        "nofill_under_macros": [1, 5],
        "switches": ["no_metal", "no_topmetal"],
    },
    "Metal": {
        "layers": [(layer, datatype) for layer in (8, 10, 30, 50, 67) for datatype in (0, 22, 23, 24)]
        + [(26, 0), (160, 0)],
        "nofill_under_macros": [8, 10, 30, 50],
        "switches": ["no_activ", "no_topmetal"],
    },
    "TopMetal": {
        "layers": [(layer, datatype) for layer in (126, 134) for datatype in (0, 22, 23, 24)]
        + [(26, 0), (160, 0)],
        "nofill_under_macros": [],
        "switches": ["no_activ", "no_metal"],
    },
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no layout at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    return layout


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        fail(f"{path} has no cell {name}")
    return cell


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        if not os.path.isfile(path):
            fail(f"no LEF at {path}")
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, sizes):
    """Die area, and the footprint and halo of every macro, in DEF units scaled to microns."""
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    scale = 1.0 / int(units.group(1))
    die_box = db.DBox(*[int(value) * scale for value in die.groups()])
    macros = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            fail(f"macro {words[1]} in {path} is not placed")
        width, height = sizes[words[2]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(1)) * scale
        y = int(place.group(2)) * scale
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        left, bottom, right, top = [int(value) * scale for value in halo.groups()] if halo else (0, 0, 0, 0)
        macros.append({"name": words[1], "master": words[2],
                       "box": [x, y, x + width, y + height],
                       "halo": [x - left, y - bottom, x + width + right, y + height + top]})
    if not macros:
        fail(f"{path} places none of the macros {', '.join(sorted(sizes))}")
    return die_box, macros


def dbox(values):
    return db.DBox(*values)


def prepare(args):
    layout = read_layout(args.gds)
    top = top_cell(layout, args.top, args.gds)
    die, macros = read_def(args.def_file, macro_sizes(args.lef))
    dbu = layout.dbu
    frame_hole = die.enlarged(-args.edge, -args.edge)

    # tiles: cores split the die, each hole reaches past its core by the overlap and each scratch
    # copy holds the design a little further out, so that every exclusion near the hole is seen
    tiles = []
    xs = [die.left + die.width() * i / args.tiles[0] for i in range(args.tiles[0] + 1)]
    ys = [die.bottom + die.height() * j / args.tiles[1] for j in range(args.tiles[1] + 1)]
    for j in range(args.tiles[1]):
        for i in range(args.tiles[0]):
            core = db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1])
            hole = core.enlarged(args.overlap, args.overlap) & frame_hole
            tiles.append({"name": f"t{i}{j}", "core": [core.left, core.bottom, core.right, core.top],
                          "hole": [hole.left, hole.bottom, hole.right, hole.top]})

    os.makedirs(args.work, exist_ok=True)
    jobs = []
    for tile in tiles:
        hole = dbox(tile["hole"])
        clip = hole.enlarged(args.context, args.context)
        clip_region = db.Region(clip.to_itype(dbu))
        for name, kind in PASSES.items():
            if name not in args.passes:
                continue
            scratch = db.Layout()
            scratch.dbu = dbu
            scratch_top = scratch.create_cell(args.top)
            for layer, datatype in kind["layers"]:
                index = layout.find_layer(layer, datatype)
                if index is None:
                    continue
                shapes = db.Region(top.begin_shapes_rec_touching(index, clip)) & clip_region
                if not shapes.is_empty():
                    scratch_top.shapes(scratch.layer(layer, datatype)).insert(shapes)

            # temporary seal ring frame, and the markers that keep the kit's fill out
            frame = db.Region(clip.enlarged(2.0, 2.0).to_itype(dbu)) - db.Region(hole.to_itype(dbu))
            scratch_top.shapes(scratch.layer(*EDGE_SEAL)).insert(frame)
            for layer in kind["nofill_under_macros"]:
                marker = db.Region()
                for macro in macros:
                    marker.insert(dbox(macro["box"]).to_itype(dbu))
                marker &= clip_region
                if not marker.is_empty():
                    scratch_top.shapes(scratch.layer(layer, NOFILL_DATATYPE)).insert(marker)
            if name == "TopMetal":
                scratch_top.shapes(scratch.layer(TOPMETAL2, NOFILL_DATATYPE)).insert(clip.to_itype(dbu))

            path = os.path.join(args.work, f"{name}_{tile['name']}.oas")
            scratch.write(path)
            jobs.append({"pass": name, "tile": tile["name"], "input": path,
                         "output": os.path.join(args.work, f"{name}_{tile['name']}_filled.oas"),
                         "switches": kind["switches"]})
        print(f"tile {tile['name']}: hole {hole}")

    with open(os.path.join(args.work, "tiles.json"), "w") as handle:
        json.dump({"gds": os.path.abspath(args.gds), "top": args.top, "die": [die.left, die.bottom, die.right, die.top],
                   "edge": args.edge, "tiles": tiles, "macros": macros, "jobs": jobs}, handle, indent=1)
    with open(os.path.join(args.work, "jobs.txt"), "w") as handle:
        for job in jobs:
            switches = " ".join(f"-rd {switch}" for switch in job["switches"])
            handle.write(f"{job['pass']}_{job['tile']} {switches} -rd output_file={job['output']} {job['input']}\n")
    print(f"{len(jobs)} scratch copies in {args.work}")


def merge(args):
    with open(os.path.join(args.work, "tiles.json")) as handle:
        plan = json.load(handle)
    layout = read_layout(args.gds)
    top = top_cell(layout, args.top, args.gds)
    dbu = layout.dbu
    cores = {tile["name"]: dbox(tile["core"]).to_itype(dbu) for tile in plan["tiles"]}
    fill_cells = {}
    kept = {}
    # every scratch layout stays open to the end: freeing one while handles to its cells and
    # instances remain crashed the interpreter now and then
    opened = []
    for job in plan["jobs"]:
        filled = read_layout(job["output"])
        opened.append(filled)
        filled_top = top_cell(filled, args.top, job["output"])
        if abs(filled.dbu - dbu) > 1e-12:
            fail(f"{job['output']} has database unit {filled.dbu}, the design {dbu}")
        core = cores[job["tile"]]
        for inst in filled_top.each_inst():
            source = inst.cell
            if not source.name.endswith("_FILL_CELL"):
                fail(f"{job['output']} holds an instance of {source.name}, which is no fill cell")
            target_name = f"{args.top}_{source.name}"
            if target_name not in fill_cells:
                if layout.has_cell(target_name):
                    fail(f"{args.gds} already holds a cell {target_name}")
                target = layout.create_cell(target_name)
                target.copy_shapes(source)
                fill_cells[target_name] = target.cell_index()
            target_index = fill_cells[target_name]
            box = source.bbox()
            array = inst.cell_inst
            a_count, b_count = (array.na, array.nb) if array.is_regular_array() else (1, 1)
            for a in range(a_count):
                for b in range(b_count):
                    trans = array.trans
                    if array.is_regular_array():
                        trans = db.Trans(trans.rot, trans.is_mirror(), trans.disp + array.a * a + array.b * b)
                    corner = box.transformed(trans).p1
                    # each fill shape is taken from the one tile whose core holds its lower left corner
                    if core.left <= corner.x < core.right and core.bottom <= corner.y < core.top:
                        top.insert(db.CellInstArray(target_index, trans))
                        kept[job["pass"]] = kept.get(job["pass"], 0) + 1
    if not fill_cells:
        fail("the kit's generator placed no fill in any tile")
    layout.write(args.out)
    for name, count in sorted(kept.items()):
        print(f"{name}: {count} fill cells placed")
    print(f"written {args.out}")


def count(args):
    layout = read_layout(args.gds)
    top = top_cell(layout, args.top, args.gds)
    die, macros = read_def(args.def_file, macro_sizes(args.lef))
    dbu = layout.dbu
    footprints = db.Region()
    halos = db.Region()
    for macro in macros:
        footprints.insert(dbox(macro["box"]).to_itype(dbu))
        halos.insert(dbox(macro["halo"]).to_itype(dbu))
    halos -= footprints
    lines = [f"fill shapes of {args.gds}, top cell {args.top}, macros from {args.def_file} ({len(macros)})", ""]
    failures = []

    def layer_shapes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    lines.append(f"{'layer':10} {'fill shapes':>12} {'fill um2':>14} {'in footprints':>14} {'in halos':>9}  verdict")
    for name, layer in OWNED:
        fill = layer_shapes(layer, FILL_DATATYPE)
        inside = fill.overlapping(footprints)
        inside_count = inside.count()
        halo_count = fill.overlapping(halos).count()
        verdict = "PASS"
        if fill.is_empty():
            failures.append(f"{name} has no fill shape")
            verdict = "FAIL"
        if layer in UNDER_MACRO and inside_count:
            box = inside.bbox()
            failures.append(f"{name} has {inside_count} fill shapes inside a macro footprint, within "
                            f"{box.left * dbu:.2f},{box.bottom * dbu:.2f} to {box.right * dbu:.2f},{box.top * dbu:.2f}")
            verdict = "FAIL"
        if layer in OVER_MACRO and not inside_count:
            failures.append(f"{name} has no fill over the macros")
            verdict = "FAIL"
        if not halo_count:
            failures.append(f"{name} has no fill in the macro halos")
            verdict = "FAIL"
        lines.append(f"{name:10} {fill.count():12d} {fill.area() * dbu * dbu:14.1f} {inside_count:14d} "
                     f"{halo_count:9d}  {verdict}")

    # every datatype counts on the layers that the block must leave empty
    for name, layer in (("TopMetal2", TOPMETAL2), ("EdgeSeal", EDGE_SEAL[0])):
        total = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == layer:
                total += db.Region(top.begin_shapes_rec(index)).count()
        verdict = "PASS" if total == 0 else "FAIL"
        if total:
            failures.append(f"{name} holds {total} shapes")
        lines.append(f"{name:10} {total:12d} {'':14} {'':14} {'':9}  {verdict}")

    # no fill within the edge band, which is left to the chip
    if args.edge > 0:
        band = db.Region(die.to_itype(dbu)) - db.Region(die.enlarged(-args.edge, -args.edge).to_itype(dbu))
        for name, layer in OWNED:
            near = layer_shapes(layer, FILL_DATATYPE).overlapping(band).count()
            if near:
                failures.append(f"{name} has {near} fill shapes within {args.edge} um of the block's edge")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("fill count: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines)
    print(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="cpr")
    parser.add_argument("--edge", type=float, default=5.0)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare")
    step.add_argument("--gds", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--tiles", type=int, nargs=2, default=[4, 3])
    step.add_argument("--overlap", type=float, default=20.0)
    step.add_argument("--context", type=float, default=10.0)
    step.add_argument("--passes", nargs="+", choices=sorted(PASSES), default=sorted(PASSES))
    step.set_defaults(run=prepare)

    step = commands.add_parser("merge")
    step.add_argument("--gds", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=merge)

    step = commands.add_parser("count")
    step.add_argument("--gds", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--report")
    step.set_defaults(run=count)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
