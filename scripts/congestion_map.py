#!/usr/bin/env python3
"""Draw the global router's congestion report as a map of tiles in text."""

import argparse
import re
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size, um")
    args = parser.parse_args()

    text = open(args.report).read()
    tiles = Counter()
    total = 0
    for usage, x0, y0, x1, y1 in re.findall(
            r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        tiles[(int(x // args.tile), int(y // args.tile))] += int(usage)
        total += int(usage)

    columns = int(args.width // args.tile) + 1
    rows = int(args.height // args.tile) + 1
    marks = " .:-=+*#%@"
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            count = tiles[(column, row)]
            line += marks[min(count, len(marks) - 1)]
        print("|" + line + "|")
    print("%d tracks over the reserve in %d tiles of %.0f um; the worst tile has %d"
          % (total, len(tiles), args.tile, max(tiles.values(), default=0)))


if __name__ == "__main__":
    main()
