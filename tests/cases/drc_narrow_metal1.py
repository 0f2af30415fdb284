#!/usr/bin/env python3
"""A cell with one Metal1 wire narrower than the kit allows, for the full DRC run's bad case."""
import sys

import klayout.db as db

# Draw a Metal1 wire of 0.10 um, under the kit's minimum width of 0.16 um
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("narrow_metal1")
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(0, 0, 100, 5000))
layout.write(sys.argv[1])
print(f"drc case: narrow Metal1 wire written to {sys.argv[1]}")
