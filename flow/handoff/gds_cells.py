"""Check that a GDS holds its level as the top cell and names the cells placed in it."""

import sys

import klayout.db as db


def main():
    path, top_name, *needed = sys.argv[1:]
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    faults = 0
    if tops != [top_name]:
        print(f"FAIL {path}: top cells {tops}, expected {top_name}")
        faults += 1
    for name in needed:
        cell = layout.cell(name)
        if cell is None:
            print(f"FAIL {path}: no cell {name}")
            faults += 1
            continue
        placed = sum(1 for _ in cell.each_parent_inst())
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"GDS {top_name}: {name} placed {placed} times, {shapes} shapes of its own")
        if placed == 0:
            print(f"FAIL {path}: cell {name} is not placed")
            faults += 1
    if faults:
        sys.exit(1)
    print(f"GDS {top_name} PASS")


if __name__ == "__main__":
    main()
