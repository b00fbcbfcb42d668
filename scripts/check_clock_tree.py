#!/usr/bin/env python3
"""Insertion delay and skew of each clock tree from register clock arrivals."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", help="table of clock, corner, pin, early_ps, late_ps")
    parser.add_argument("--max-insertion", type=float, default=600.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "dac_clk"])
    args = parser.parse_args()

    # Insertion is the latest late arrival. Skew is taken between the
    # midpoints of early and late, so the derates do not count twice.
    trees = {}
    with open(args.arrivals) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            early = float(row["early_ps"])
            late = float(row["late_ps"])
            tree = trees.setdefault((row["clock"], row["corner"]), {"late": [], "middle": []})
            tree["late"].append((late, row["pin"]))
            tree["middle"].append(((early + late) / 2, row["pin"]))

    failed = False
    for clock in args.clocks:
        if not any(name == clock for name, _ in trees):
            print(f"FAIL  {clock}: no register arrivals")
            failed = True
    for (clock, corner), tree in sorted(trees.items()):
        insertion, latest = max(tree["late"])
        first = min(tree["middle"])
        last = max(tree["middle"])
        skew = last[0] - first[0]
        passed = insertion <= args.max_insertion and skew <= args.max_skew
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'}  {clock} at {corner}: insertion {insertion:.1f} ps "
              f"({latest}), skew {skew:.1f} ps ({first[1]} to {last[1]}), "
              f"{len(tree['late'])} registers")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
