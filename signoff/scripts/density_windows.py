#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# Drawing, fill and slit datatypes of each layer, as the kit's density deck joins them.
LAYERS = {
    "Activ": (1, [0, 20, 22], []),
    "GatPoly": (5, [0, 22], []),
    "Metal1": (8, [0, 22], [24]),
    "Metal2": (10, [0, 22], [24]),
    "Metal3": (30, [0, 22], [24]),
    "Metal4": (50, [0, 22], [24]),
    "Metal5": (67, [0, 22], [24]),
    "TopMetal1": (126, [0, 22], [24]),
    "TopMetal2": (134, [0, 22], [24]),
}
WINDOW = 800.0
STEP = 400.0


def positions(low, high):
    # Windows from the lower edge in steps, and one more flush with the upper edge where the steps fall short.
    size = min(WINDOW, high - low)
    starts = []
    start = low
    while start + size <= high + 1e-6:
        starts.append(start)
        start += STEP
    if starts[-1] + size < high - 1e-6:
        starts.append(high - size)
    return [(begin, begin + size) for begin in starts]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.gds}")
    boundary = db.Region(top.begin_shapes_rec(layout.layer(189, 4)))
    if boundary.is_empty():
        sys.exit("no outline (189/4) in the top cell")
    die = boundary.bbox().to_dtype(layout.dbu)
    windows = [db.DBox(x0, y0, x1, y1) for x0, x1 in positions(die.left, die.right)
               for y0, y1 in positions(die.bottom, die.top)]
    print(f"{arguments.top}: {len(windows)} windows of up to {WINDOW:.0f} um in steps of {STEP:.0f} um")
    for name, (number, datatypes, slits) in LAYERS.items():
        region = db.Region()
        for datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        for datatype in slits:
            index = layout.find_layer(number, datatype)
            if index is not None:
                region -= db.Region(top.begin_shapes_rec(index))
        region.merge()
        values = []
        for window in windows:
            box = window.to_itype(layout.dbu)
            values.append(region.__and__(db.Region(box)).area() / box.area())
        overall = region.area() / boundary.bbox().area()
        print(f"{name:10s} global {100 * overall:6.2f}%  windows {100 * min(values):6.2f}% to {100 * max(values):6.2f}%")


if __name__ == "__main__":
    main()
