#!/usr/bin/env python3
# ==============================================================================
# make_case.py - small layout and DRC report with a marker outside a macro
# ==============================================================================

import sys

import klayout.db as db
import klayout.rdb as rdb

folder = sys.argv[1]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
macro = layout.create_cell("RM_IHPSG13_1P_512x16_c2_bm_bist")
macro.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 50000, 50000))
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(10000, 10000)))
layout.write(f"{folder}/block.gds")

report = rdb.ReportDatabase("drc")
cell = report.create_cell("block")
category = report.create_category("M1.b")
inside = report.create_item(cell.rdb_id(), category.rdb_id())
inside.add_value(db.DBox(20, 20, 21, 21))
outside = report.create_item(cell.rdb_id(), category.rdb_id())
outside.add_value(db.DBox(80, 80, 81, 81))
report.save(f"{folder}/block.lyrdb")
