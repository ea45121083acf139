"""Count the markers of a KLayout DRC report per rule, as placed in the whole layout.

Usage: drc_markers.py REPORT.lyrdb LAYOUT.gds TOPCELL

A deep-mode run reports a marker once in the cell where it lies, for each orientation of that
cell, so each marker is counted as many times as the cell is placed in that orientation under
the top cell. The table gives, per rule, cell and orientation, the markers in the report and
in the layout.
"""
import sys

import klayout.db as db
import klayout.rdb as rdb


def orientation(trans):
    return str(trans).split()[0]


def placements(layout, top):
    """Count how often each cell lies under the top cell, per orientation."""
    counts = {}
    stack = [(top.cell_index(), db.Trans(), 1)]
    while stack:
        index, trans, times = stack.pop()
        key = (index, orientation(trans))
        counts[key] = counts.get(key, 0) + times
        for inst in layout.cell(index).each_inst():
            inner = trans * db.Trans(inst.trans.rot % 4, inst.trans.is_mirror(), 0, 0)
            stack.append((inst.cell_index, inner, times * inst.size()))
    return counts


def main(report_path, layout_path, top_name):
    report = rdb.ReportDatabase()
    report.load(report_path)
    layout = db.Layout()
    layout.read(layout_path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"no cell {top_name} in {layout_path}")
    placed = placements(layout, top)
    table = {}
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        cell = report.cell_by_id(item.cell_id())
        key = (rule, cell.name(), cell.variant() or "r0")
        table[key] = table.get(key, 0) + 1
    totals = {}
    for (rule, cell, variant), count in sorted(table.items()):
        layout_cell = layout.cell(cell)
        if layout_cell is None:
            raise SystemExit(f"report names cell {cell}, which {layout_path} does not hold")
        times = placed.get((layout_cell.cell_index(), variant), 0)
        if times == 0:
            raise SystemExit(f"report names {cell} in orientation {variant}, which {layout_path} never places")
        totals[rule] = totals.get(rule, 0) + count * times
        print(f"{rule:24s} {cell:32s} {variant:5s} {count:6d} in the report x {times:5d} placements = {count * times}")
    for rule, total in sorted(totals.items()):
        print(f"total {rule:18s} {total}")
    if not table:
        print("no markers")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: drc_markers.py REPORT.lyrdb LAYOUT.gds TOPCELL")
    main(*sys.argv[1:])
