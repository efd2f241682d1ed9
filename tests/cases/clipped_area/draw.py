#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# draw.py : layout of the clipped-area bad case
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

# One Metal2 wire of 0.2 x 0.52 um (0.104 um2), below the kit's 0.144 um2,
# where report.lyrdb places its finding
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clipped_area")
top.shapes(layout.layer(10, 0)).insert(db.Box(1000, 1000, 1200, 1520))
layout.write(sys.argv[1])
