#!/usr/bin/env python3
"""Memories merged into a block's GDS."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="RM_IHPSG13_", help="name start of the memory cells")
    parser.add_argument("--bad", action="store_true", help="empty one memory first, as a merge that missed its GDS leaves it")
    args = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"GDS memories: FAIL top cells {tops}, expected {args.top}")
    top = layout.cell(args.top)

    # Count each memory's placements
    failed = False
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(args.prefix):
            placed[name] = placed.get(name, 0) + 1
    if not placed:
        sys.exit(f"GDS memories: FAIL no {args.prefix}* cell placed in {args.top}")

    # Empty one memory for the bad case
    if args.bad:
        emptied = layout.cell(sorted(placed)[0])
        for index in emptied.called_cells():
            layout.cell(index).clear_shapes()
        emptied.clear_shapes()

    # Count the shapes inside each memory
    for name, count in sorted(placed.items()):
        cell = layout.cell(name)
        cells = [cell] + [layout.cell(index) for index in cell.called_cells()]
        shapes = sum(each.shapes(layer).size() for each in cells for layer in layout.layer_indexes())
        print(f"GDS memories: {name}, {count} placed, {shapes} shapes")
        if shapes == 0:
            print(f"GDS memories: FAIL {name} is empty")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
