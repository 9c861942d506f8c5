import sys

import klayout.db as db

# The kit's SRAM placed twice in a wrapper cell, once mirrored about the x axis and once as drawn,
# as the top level places it, to tell markers that the macro brings in a placement from those of
# the layout around it.
sram = "RM_IHPSG13_2P_256x32_c2_bm_bist"
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.create_cell("wrap_case")
top.insert(db.CellInstArray(layout.cell(sram).cell_index(), db.Trans(db.Trans.M0, db.Vector(0, 400000))))
top.insert(db.CellInstArray(layout.cell(sram).cell_index(), db.Trans(db.Trans.R0, db.Vector(800000, 0))))
layout.write(sys.argv[2])
