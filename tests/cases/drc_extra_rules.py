#!/usr/bin/env python3
"""A cell that breaks rules of the kit's extra-rule table, for its split run's bad case."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("extra_rules")

# Draw Metal1 and Metal2 islands under the kit's minimum areas of 0.09 and 0.144 um2
top.shapes(layout.layer(8, 0)).insert(db.Box(40000, 0, 40200, 200))
top.shapes(layout.layer(10, 0)).insert(db.Box(45000, 0, 45300, 300))

# Draw a P+ Activ in an NWell with no NWell tie within the latch-up distance of 20 um
top.shapes(layout.layer(31, 0)).insert(db.Box(0, 0, 30000, 30000))
top.shapes(layout.layer(1, 0)).insert(db.Box(14000, 14000, 16000, 16000))
top.shapes(layout.layer(14, 0)).insert(db.Box(13500, 13500, 16500, 16500))

layout.write(sys.argv[1])
print(f"drc case: small metal islands and an untied P+ Activ written to {sys.argv[1]}")
