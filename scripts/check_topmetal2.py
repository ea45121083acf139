#!/usr/bin/env python3
import os
import sys

import klayout.db as db

TOPMETAL2 = 134
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

failures = 0


def report(verdict, item, detail):
    global failures
    print(f"{verdict:4} {item:12} {detail}")
    if verdict == "FAIL":
        failures += 1


gds = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/ihp-sg13g2/cpr/base/6_final.gds"
top_name = sys.argv[2] if len(sys.argv) > 2 else "cpr"

if not os.path.isfile(gds):
    report("FAIL", "input", f"no GDS at {gds}")
    sys.exit(1)
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    report("FAIL", "input", f"{gds} cannot be read: {error}")
    sys.exit(1)
top = layout.cell(top_name)
if top is None:
    report("FAIL", "input", f"{gds} has no cell {top_name}")
    sys.exit(1)
report("PASS", "input", f"{gds}, top cell {top_name}, {layout.cells()} cells")
dbu = layout.dbu

# every datatype of the layer counts: drawing, pin, fill and obstruction alike
topmetal2 = db.Region()
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    shapes = db.Region(top.begin_shapes_rec(index))
    if not shapes.is_empty():
        counts[info.datatype] = shapes.count()
        topmetal2 += shapes
topmetal2.merge()

if topmetal2.is_empty():
    report("PASS", "drawn", "no TopMetal2 shape in the block")
else:
    detail = ", ".join(f"{count} on {TOPMETAL2}/{datatype}" for datatype, count in sorted(counts.items()))
    box = topmetal2.bbox()
    report("FAIL", "drawn", f"the block draws TopMetal2 ({detail}, {topmetal2.area() * dbu * dbu:.1f} um2, "
           f"within {box.left * dbu:.2f},{box.bottom * dbu:.2f} to {box.right * dbu:.2f},{box.top * dbu:.2f})")

# wide lines: what survives an opening by half the width, one grid step more so that exactly
# 5 um wide is not taken as wider
half = int(round(WIDE_UM / 2 / dbu)) + 1
wide = topmetal2.sized(-half).sized(half) & topmetal2

# unshielded, because each wide line also lies in the layer that it is measured against
pairs = topmetal2.separation_check(wide, int(round(SPACE_UM / dbu)), False, db.Metrics.Projection,
                                   None, int(round(RUN_UM / dbu)) + 1, None, False)
if pairs.is_empty():
    report("PASS", "spacing", f"no TopMetal2 lines closer than {SPACE_UM} um where one is wider than "
           f"{WIDE_UM} um over a run of more than {RUN_UM} um ({wide.count()} wide lines)")
else:
    first = pairs[0].first
    report("FAIL", "spacing", f"{pairs.count()} TopMetal2 edge pairs closer than {SPACE_UM} um beside a line wider "
           f"than {WIDE_UM} um over more than {RUN_UM} um, first at {first.p1.x * dbu:.2f},{first.p1.y * dbu:.2f}")

sys.exit(1 if failures else 0)
