#!/usr/bin/env python3
"""Write a copy of a laid-out DEF with one partition moved east, widening a channel."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", default="u_lane3")
    parser.add_argument("--east", type=float, default=6.0, help="move, um")
    args = parser.parse_args()

    text = open(args.source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(- %s \S+\s.*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))" % re.escape(args.instance), re.S)
    match = pattern.search(text)
    if not match:
        sys.exit("no placed instance %s" % args.instance)
    x = int(match.group(2)) + round(args.east * units)
    text = text[:match.start()] + match.group(1) + str(x) + match.group(3) + text[match.end():]
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
