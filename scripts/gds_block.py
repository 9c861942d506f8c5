#!/usr/bin/env python3
"""Writes a partition's GDS for the top level's merge: every cell that one of the libraries
(the kit's cells, the SRAM) defines is left as an empty structure, so that the merge, which
adds the shapes of all files that hold a cell, takes that cell's layout from the library only.
Every other cell below the top, such as the partition's vias, takes the top cell's name as a
prefix, so that no cell of the top level's own layout shares its name and adds to its shapes.
Fails if a library cell differs from the library's, so that no layout of the partition is lost."""
import argparse
import sys

import klayout.db as db

from check_gds import differences, read


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("gds")
    parser.add_argument("out")
    arguments = parser.parse_args()

    layout = read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL no cell {arguments.top} in {arguments.gds}")
        return 1
    faults = []
    emptied = {}
    libraries = [(path, read(path)) for path in arguments.library]
    for cell in list(layout.each_cell()):
        for path, library in libraries:
            reference = library.cell(cell.name)
            if reference is None:
                continue
            found = differences(layout, cell, library, reference)
            if found:
                faults.append(f"{cell.name} differs from its layout in {path}: {'; '.join(found[:3])}")
            emptied[path] = emptied.get(path, 0) + 1
            break
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    renamed = 0
    for cell in list(layout.each_cell()):
        if any(library.cell(cell.name) is not None for _, library in libraries):
            if cell.cell_index() == top.cell_index():
                print(f"FAIL {arguments.top} is a library cell")
                return 1
            cell.clear()
        elif cell.cell_index() != top.cell_index():
            cell.name = f"{arguments.top}_{cell.name}"
            renamed += 1
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(arguments.out, options)
    for path in arguments.library:
        print(f"{path}: {emptied.get(path, 0)} cells left empty")
    print(f"{renamed} cells of {arguments.top} renamed with its name as a prefix")
    return 0


if __name__ == "__main__":
    sys.exit(main())
