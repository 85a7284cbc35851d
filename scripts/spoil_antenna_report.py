#!/usr/bin/env python3
# ============================================================================
# spoil_antenna_report.py  Antenna report with one marker added
# ============================================================================

import sys

import klayout.db as db
import klayout.rdb as rdb

source, target = sys.argv[1], sys.argv[2]

report = rdb.ReportDatabase("antenna")
report.load(source)
category = next(category for category in report.each_category() if category.name() == "Ant.b_Metal2")
cell = next(cell for cell in report.each_cell() if cell.name() == "gdc")

item = report.create_item(cell.rdb_id(), category.rdb_id())
item.add_value(db.DPolygon(db.DBox(1000.0, 700.0, 1000.2, 760.0)))
report.save(target)
print(f"spoilt {target}: one Ant.b_Metal2 marker added at (1000, 700)")
