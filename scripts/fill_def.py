#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

METALS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5"), (126, "TopMetal1")]
FILL_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="cpr")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL {args.gds} has no cell {args.top}")

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    scale = layout.dbu * units
    if abs(scale - round(scale)) > 1e-9:
        sys.exit(f"FAIL the GDS unit {layout.dbu} um is no whole number of DEF units")
    scale = int(round(scale))

    # The extractor leaves a DEF's FILLS out but takes special wiring as a grounded neighbour, so
    # every metal fill shape goes in as VSS wiring. Grounded fill couples more than floating fill.
    lines = []
    counts = {}
    for layer, name in METALS:
        index = layout.find_layer(layer, FILL_DATATYPE)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if not shapes.shape().is_box():
                polygon = shapes.shape().polygon.transformed(shapes.trans())
                if not polygon.is_box():
                    sys.exit(f"FAIL a {name} fill shape at {box} is no rectangle")
            x1, y1, x2, y2 = (value * scale for value in (box.left, box.bottom, box.right, box.top))
            width, height = x2 - x1, y2 - y1
            if width >= height:
                if height % 2:
                    sys.exit(f"FAIL a {name} fill shape at {box} has an odd height")
                points = f"( {x1} {y1 + height // 2} ) ( {x2} {y1 + height // 2} )"
                size = height
            else:
                if width % 2:
                    sys.exit(f"FAIL a {name} fill shape at {box} has an odd width")
                points = f"( {x1 + width // 2} {y1} ) ( {x1 + width // 2} {y2} )"
                size = width
            keyword = "+ ROUTED" if not lines else "NEW"
            lines.append(f"      {keyword} {name} {size} + SHAPE STRIPE {points}\n")
            counts[name] = counts.get(name, 0) + 1
            shapes.next()
    if not lines:
        sys.exit(f"FAIL {args.gds} holds no metal fill")

    # the fill goes in as a wiring statement of its own, right after the net's connections
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    net = re.search(r"^\s*- VSS [^\n]*\n", text[section.start(1):section.end(1)], re.M)
    if not net:
        sys.exit(f"FAIL {args.def_file} has no special net VSS")
    cut = section.start(1) + net.end()
    with open(args.out, "w") as handle:
        handle.write(text[:cut])
        handle.writelines(lines)
        handle.write(text[cut:])
    for name, count in counts.items():
        print(f"{name}: {count} fill shapes as VSS wiring")
    print(f"written {args.out}")


if __name__ == "__main__":
    main()
