"""Writes a small layout with three pairs of TopMetal2 lines, of which only the first breaks TM2.bR.

    $PYTHON_EXE tests/cases/own_checks/tm2_pairs.py OUTPUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_pairs")
metal = layout.layer(134, 0)

# x0, y0, x1, y1 in um
lines = [
    # 10 um and 3 um wide, 4 um apart over 100 um: too close
    (0, 0, 100, 10), (0, 14, 100, 17),
    # Both 4 um wide, 3 um apart: neither is wide
    (200, 0, 300, 4), (200, 7, 300, 11),
    # Both 10 um wide, 4 um apart over only 40 um
    (400, 0, 440, 10), (400, 14, 440, 24),
]
for line in lines:
    top.shapes(metal).insert(db.DBox(*line))
layout.write(sys.argv[1])
