"""Write a GDS of the block's SRAM macros in the orientations that a floorplan uses, for a
run of the kit's whole DRC deck.

Usage: orientation_gds.py OUT.gds 1P:R0,MX 2P:R0

Each macro gets one instance in each orientation listed for it, 100 um apart, one row per
macro. Orientations are given in DEF terms as R0, MX, MY or R180.
"""
import os
import sys

import klayout.db as db

SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds")
MACROS = {"1P": "RM_IHPSG13_1P_512x64_c2_bm_bist", "2P": "RM_IHPSG13_2P_512x32_c2_bm_bist"}
TRANS = {"R0": db.DTrans.R0, "MX": db.DTrans.M0, "MY": db.DTrans.M90, "R180": db.DTrans.R180}


def parse(args):
    wanted = []
    for arg in args:
        kind, _, orients = arg.partition(":")
        orients = orients.split(",")
        if kind not in MACROS or not orients or any(o not in TRANS for o in orients):
            raise SystemExit(f"bad argument '{arg}': want 1P or 2P, a colon and orientations among {list(TRANS)}")
        wanted.append((MACROS[kind], orients))
    return wanted


def main(out, wanted):
    layout = db.Layout()
    for name, _ in wanted:
        layout.read(os.path.join(SRAM, name + ".gds"))
    top = layout.create_cell("orientations")
    y = 0.0
    for name, orients in wanted:
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"macro {name} not found in the kit's GDS")
        x = 0.0
        tallest = 0.0
        for orient in orients:
            trans = db.DTrans(TRANS[orient], db.DVector(0, 0))
            placed = cell.dbbox().transformed(trans)
            shift = db.DVector(x - placed.left, y - placed.bottom)
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(shift) * trans))
            print(f"{name} {orient} at ({x:.3f}, {y:.3f})")
            x += placed.width() + 100.0
            tallest = max(tallest, placed.height())
        y += tallest + 100.0
    layout.write(out)


if __name__ == "__main__":
    if len(sys.argv) < 3:
        raise SystemExit("usage: orientation_gds.py OUT.gds 1P:R0,MX 2P:R0")
    main(sys.argv[1], parse(sys.argv[2:]))
