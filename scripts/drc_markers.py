#!/usr/bin/env python3
# ==============================================================================
# drc_markers.py - DRC markers by rule, inside or outside macros
# ==============================================================================

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb


def marker_points(value):
    if value.is_edge_pair():
        pair = value.edge_pair()
        return [pair.first.p1, pair.second.p1]
    if value.is_polygon():
        return [value.polygon().bbox().center()]
    if value.is_box():
        return [value.box().center()]
    if value.is_edge():
        return [value.edge().p1]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macro-prefix", action="append", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    macros = []
    macro_cells = set()
    for instance in top.each_inst():
        if any(instance.cell.name.startswith(prefix) for prefix in args.macro_prefix):
            macros.append(instance.dbbox())
            macro_cells.add(instance.cell.name)
            macro_cells.update(layout.cell(index).name for index in instance.cell.called_cells())
    if not macros:
        print(f"FAIL {args.gds}: no macro instance in {top.name}")
        return 1

    # A marker counts as the macro's when it is reported in a cell of a macro,
    # or in the top cell inside a macro's outline
    counts = {}
    for path in args.reports:
        report = rdb.ReportDatabase("")
        report.load(path)
        for category in report.each_category():
            for item in report.each_item_per_category(category.rdb_id()):
                points = []
                for value in item.each_value():
                    points += marker_points(value)
                if not points:
                    print(f"FAIL {path}: a marker of {category.name()} has no shape")
                    return 1
                cell = report.cell_by_id(item.cell_id()).name()
                if cell == top.name:
                    inside = all(any(box.contains(db.DPoint(p.x, p.y)) for box in macros) for p in points)
                else:
                    inside = cell in macro_cells
                rule = counts.setdefault(category.name(), [0, 0])
                rule[0 if inside else 1] += 1

    print(f"{'rule':24s} {'in macros':>10s} {'outside':>8s}")
    for name in sorted(counts):
        print(f"{name:24s} {counts[name][0]:10d} {counts[name][1]:8d}")
    outside = sum(value[1] for value in counts.values())
    inside = sum(value[0] for value in counts.values())
    print(f"markers: {inside} inside {len(macros)} macros, {outside} outside")
    if outside:
        print("FAIL markers outside the macros")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
