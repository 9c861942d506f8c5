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


def signature(layout, cell):
    """Shapes per layer and placements per child cell, by name: what a second copy of a cell's
    layout, merged into the same cell, doubles."""
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[f"{info.layer}/{info.datatype}"] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.cell_inst.size()
    return shapes, children


def differences(layout, cell, library, reference):
    """How a cell differs from the cell of the same name in a library, as short phrases."""
    own, own_children = signature(layout, cell)
    kit, kit_children = signature(library, reference)
    found = []
    for key in sorted(set(own) | set(kit)):
        if own.get(key, 0) != kit.get(key, 0):
            found.append(f"layer {key}: {own.get(key, 0)} shapes, library {kit.get(key, 0)}")
    for key in sorted(set(own_children) | set(kit_children)):
        if own_children.get(key, 0) != kit_children.get(key, 0):
            found.append(f"{key}: placed {own_children.get(key, 0)} times, library "
                         f"{kit_children.get(key, 0)}")
    return found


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

    # CELLS OF THE LIBRARIES
    # Each cell that a library defines must hold that library's layout once: a merge that
    # reads a cell from two files puts both copies into one cell.
    for path in arguments.library:
        library = read(path)
        same = 0
        for cell in layout.each_cell():
            reference = library.cell(cell.name)
            if reference is None or counts.get(cell.cell_index(), 0) == 0:
                continue
            found = differences(layout, cell, library, reference)
            if found:
                faults.append(f"{cell.name} differs from its layout in {path}: "
                              f"{'; '.join(found[:3])}" + (f" and {len(found) - 3} more"
                                                            if len(found) > 3 else ""))
            else:
                same += 1
        print(f"{path}: {same} cells equal to the library's")

    # SHAPES TWICE
    # A cell that no library defines, such as a via of either level, must not hold one shape
    # twice on a layer, which a merge of two files that both define the cell leaves behind.
    # The top and the named cells are left out, because their own shapes are too many to list.
    named = {entry.split("=")[0] for entry in arguments.cell} | {arguments.top}
    kit = [read(path) for path in arguments.library]
    doubled = 0
    for cell in layout.each_cell():
        if cell.name in named or counts.get(cell.cell_index(), 0) == 0:
            continue
        if any(library.cell(cell.name) is not None for library in kit):
            continue
        for layer in layout.layer_indexes():
            seen = set()
            twice = 0
            for shape in cell.shapes(layer).each():
                key = str(shape)
                if key in seen:
                    twice += 1
                seen.add(key)
            if twice:
                info = layout.get_info(layer)
                noun = "shape" if twice == 1 else "shapes"
                faults.append(f"{cell.name} holds {twice} {noun} twice on layer {info.layer}/{info.datatype}")
                doubled += 1
                break
    print(f"cells outside the libraries with a shape twice: {doubled}")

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


def double(arguments):
    layout = read(arguments.gds)
    cell = layout.cell(arguments.cell)
    if cell is None:
        print(f"{arguments.cell} is not in {arguments.gds}")
        return 1
    top = layout.top_cell()
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        for shape in list(shapes.each()):
            shapes.insert(shape)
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
    checking.add_argument("--library", action="append", default=[],
                          help="GDS whose cells must appear unchanged")
    checking.add_argument("gds")

    emptying = commands.add_parser("empty")
    emptying.add_argument("--cell", required=True)
    emptying.add_argument("gds")
    emptying.add_argument("out")

    doubling = commands.add_parser("double")
    doubling.add_argument("--cell", required=True)
    doubling.add_argument("gds")
    doubling.add_argument("out")

    arguments = parser.parse_args()
    commands = {"check": check, "empty": empty, "double": double}
    sys.exit(commands[arguments.command](arguments))


if __name__ == "__main__":
    main()
