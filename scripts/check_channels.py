#!/usr/bin/env python3
"""Measure the channels between the partitions of a laid-out top."""

import argparse
import re
import sys


def lef_sizes(path):
    sizes = {}
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
        sizes[name] = (float(width), float(height))
    return sizes


def placed_instances(path, master):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    found = []
    pattern = r"- (\S+) %s\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)" % re.escape(master)
    for name, x, y, orientation in re.findall(pattern, components, re.S):
        found.append((name, int(x) / units, int(y) / units, orientation))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--master", default="txeq_lane")
    parser.add_argument("--max-channel", type=float, default=10.0, help="widest channel, um")
    args = parser.parse_args()

    width, height = lef_sizes(args.lef)[args.master]
    lanes = sorted(placed_instances(args.def_file, args.master), key=lambda lane: lane[1])
    if len(lanes) < 2:
        sys.exit("FAIL  %d partitions placed" % len(lanes))

    failed = False
    print("%-10s %-10s %10s %10s" % ("west", "east", "channel", "offset y"))
    for west, east in zip(lanes, lanes[1:]):
        west_width = height if west[3] in ("W", "E", "FW", "FE") else width
        channel = east[1] - (west[1] + west_width)
        shift = east[2] - west[2]
        bad = not 0 < channel <= args.max_channel or abs(shift) > 1e-6
        failed |= bad
        print("%-10s %-10s %9.3f %9.3f %s" % (west[0], east[0], channel, shift, "FAIL" if bad else ""))
    print("%s  channels at most %.1f um, partitions in one row" % ("FAIL" if failed else "pass", args.max_channel))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
