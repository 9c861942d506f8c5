import sys

import klayout.db as db

# Two Metal1 squares 0.10 um apart, where the kit's minimum space is 0.18 um.
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("spacing_case")
metal1 = layout.layer(8, 0)
cell.shapes(metal1).insert(db.Box(0, 0, 1000, 1000))
cell.shapes(metal1).insert(db.Box(1100, 0, 2100, 1000))
layout.write(sys.argv[1])
