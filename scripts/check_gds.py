#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# Active area, gate poly and Metal1 of IHP SG13G2. A cell whose hierarchy lacks any of them
# holds no devices, as a LEF stub or an empty structure would.
DEVICE_LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Metal1": (8, 0)}


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.cell_inst.size()
    return counts


def check(arguments):
    layout = read(arguments.gds)
    faults = []

    top = layout.cell(arguments.top)
    if top is None:
        print(f"GDS CHECK FAILED: no cell {arguments.top} in {arguments.gds}")
        return 1
    others = [cell.name for cell in layout.top_cells() if cell.name != arguments.top]
    if others:
        faults.append(f"more top cells than {arguments.top}: {' '.join(others[:5])}")
    counts = placements(layout, top)

    # NAMED CELLS
    for entry in arguments.cell:
        name, expected = entry.split("=")
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"{name} is missing")
            continue
        count = counts.get(cell.cell_index(), 0)
        if count != int(expected):
            faults.append(f"{name} is placed {count} times, expected {expected}")
        missing = []
        for label, (number, datatype) in DEVICE_LAYERS.items():
            layer = layout.find_layer(number, datatype)
            if layer is None or layout.begin_shapes(cell.cell_index(), layer).at_end():
                missing.append(label)
        if missing:
            faults.append(f"{name} has no shapes on {', '.join(missing)}")
        box = cell.dbbox()
        size = "empty" if box.empty() else f"{box.width():.2f} x {box.height():.2f} um"
        print(f"{name}: {count} placements, {cell.child_instances()} instances inside, {size}")

    # EMPTY CELLS
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in layout.each_cell():
        if not cell.is_empty() or counts.get(cell.cell_index(), 0) == 0:
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"{cell.name}: empty, allowed")
            continue
        faults.append(f"{cell.name} is empty and placed {counts[cell.cell_index()]} times")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"GDS CHECK FAILED: {len(faults)} faults in {arguments.gds}")
        return 1
    print(f"GDS CHECK PASSED: {arguments.gds}")
    return 0


def empty(arguments):
    layout = read(arguments.gds)
    cell = layout.cell(arguments.cell)
    if cell is None:
        print(f"{arguments.cell} is not in {arguments.gds}")
        return 1
    top = layout.top_cell()
    cell.clear()
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(arguments.out, options)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    checking = commands.add_parser("check")
    checking.add_argument("--top", required=True)
    checking.add_argument("--cell", action="append", default=[], help="NAME=PLACEMENTS")
    checking.add_argument("--allow-empty", help="regular expression of cells that may be empty")
    checking.add_argument("gds")

    emptying = commands.add_parser("empty")
    emptying.add_argument("--cell", required=True)
    emptying.add_argument("gds")
    emptying.add_argument("out")

    arguments = parser.parse_args()
    sys.exit(check(arguments) if arguments.command == "check" else empty(arguments))


if __name__ == "__main__":
    main()
