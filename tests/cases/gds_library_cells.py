import sys

import klayout.db as db

# A block that places two of the kit's cells, written twice: as the kit draws them, and with
# every shape of one of them doubled, as a merge that reads that cell from two files writes it.
# The library check and the partition's GDS for the top level's merge must pass the first and
# fail the second.
library, good, bad = sys.argv[1:4]
for path, doubled in ((good, False), (bad, True)):
    layout = db.Layout()
    layout.read(library)
    block = layout.create_cell("case_block")
    for x, name in enumerate(("sg13g2_inv_1", "sg13g2_nand2_1")):
        block.insert(db.CellInstArray(layout.cell(name).cell_index(), db.Trans(db.Vector(x * 5000, 0))))
    if doubled:
        cell = layout.cell("sg13g2_inv_1")
        for layer in layout.layer_indexes():
            for shape in list(cell.shapes(layer).each()):
                cell.shapes(layer).insert(shape)
    options = db.SaveLayoutOptions()
    options.select_cell(block.cell_index())
    layout.write(path, options)
