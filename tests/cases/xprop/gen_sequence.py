#!/usr/bin/env python3
"""Write the simulator arguments of a reset sequence for the four-state testbench."""

import argparse
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--late-lane", type=int, default=None,
                        help="DAC lane whose clock starts after its reset is released")
    parser.add_argument("--late-cycles", type=int, default=100,
                        help="cycles of that clock between the release and its first edge")
    args = parser.parse_args()

    words = []
    if args.late_lane is not None:
        if not 0 <= args.late_lane < 4:
            parser.error("lane must be 0 to 3")
        if args.late_cycles < 1:
            parser.error("the clock must start after the release")
        words += [f"+late_lane={args.late_lane}", f"+late_cycles={args.late_cycles}"]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(words) + "\n")


if __name__ == "__main__":
    main()
