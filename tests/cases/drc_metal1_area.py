import sys

import klayout.db as db

# One Metal1 square of 0.2 um by 0.2 um: wide enough for the main rules' minimum width of
# 0.16 um, but 0.04 um2 against the extra rules' minimum area of 0.09 um2 (M1.d).
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("area_case")
metal1 = layout.layer(8, 0)
cell.shapes(metal1).insert(db.Box(0, 0, 200, 200))
layout.write(sys.argv[1])
