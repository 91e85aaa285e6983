#!/usr/bin/env python3
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("careen_l1d")
rail = layout.create_cell("rail")
m1 = layout.layer(19, 0)
m2 = layout.layer(20, 0)
# The die of gds_outside_outline.def is 10 x 5 um, so the rail placed at y = 0
# reaches 9 nm past its south edge.
rail.shapes(m1).insert(kdb.DBox(0.0, -0.009, 10.0, 0.009))
top.insert(kdb.DCellInstArray(rail.cell_index(), kdb.DTrans(0.0, 0.0)))
top.insert(kdb.DCellInstArray(rail.cell_index(), kdb.DTrans(0.0, 2.7)))
top.shapes(m2).insert(kdb.DBox(1.0, 1.0, 9.0, 1.018))
layout.write(sys.argv[1])
