#!/usr/bin/env python3
"""How much of a change's wiring lies in the windows that sign-off's rule deck ran on.

The deck runs on a draw of windows of the die, a GDS clip each in the drc
folder of a sign-off run. A wire shape of a changed net counts as checked
when its centre lies inside the active area of a window of any run given.
"""

import argparse
import glob
import os
import sys

import klayout.db as db

from held_nets import layer_widths, read_changed, read_sections, wire_shapes

ACTIVE = (11, 0)


def windows(folder):
    found = []
    for path in glob.glob(os.path.join(folder, "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        index = layout.find_layer(*ACTIVE)
        if index is None:
            continue
        box = layout.top_cell().dbbox(index)
        found.append((box.left, box.bottom, box.right, box.top))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("changed")
    parser.add_argument("drc", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--lef", required=True, help="technology LEF")
    args = parser.parse_args()

    boxes = []
    for folder in args.drc:
        found = windows(folder)
        if not found:
            sys.exit(f"drc_windows: no window clips in {folder}")
        print(f"{folder}: {len(found)} windows")
        boxes.extend(found)

    head, _, nets, _ = read_sections(args.def_file)
    units = int(head.split("UNITS DISTANCE MICRONS")[1].split()[0])
    widths = {layer: round(width * units) for layer, width in layer_widths(args.lef).items()}
    shapes = []
    for name in read_changed(args.changed):
        rects, _ = wire_shapes(nets[name], widths, None)
        shapes.extend((name, rect) for rect in rects)
    outside = {}
    for name, (layer, x1, y1, x2, y2) in shapes:
        x, y = (x1 + x2) / 2 / units, (y1 + y2) / 2 / units
        if not any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes):
            outside.setdefault(name, 0)
            outside[name] += 1
    checked = len(shapes) - sum(outside.values())
    print(f"{checked} of {len(shapes)} wire shapes of {len(read_changed(args.changed))} changed nets inside a window")
    for name, count in sorted(outside.items()):
        print(f"outside  {name}: {count} shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
