#!/usr/bin/env python3
import sys

import klayout.db as kdb

output, cell_name, edge = sys.argv[1:4]

# The dies of gds_outside_outline.def and bank_gds_outside_outline.def are
# 10 x 5 um, so a rail on the south (y = 0) or north (y = 5) edge reaches
# 9 nm past it. The other rail and the M2 shape lie inside.
rail_rows = {"south": (0.0, 2.7), "north": (2.7, 5.0)}[edge]

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell(cell_name)
rail = layout.create_cell("rail")
m1 = layout.layer(19, 0)
m2 = layout.layer(20, 0)
rail.shapes(m1).insert(kdb.DBox(0.0, -0.009, 10.0, 0.009))
for y in rail_rows:
    top.insert(kdb.DCellInstArray(rail.cell_index(), kdb.DTrans(0.0, y)))
top.shapes(m2).insert(kdb.DBox(1.0, 1.0, 9.0, 1.018))
layout.write(output)
