#!/usr/bin/env python3
"""Port-group slacks read back from a block's views, beside sign-off's."""

import argparse
import re
import sys

ROW = re.compile(r"^(pass|FAIL)\s+(\S+)\s+(setup|hold)\s+(\S+)\s+(-?[0-9.]+)\s+(\S+)\s*$")


def read(paths):
    rows = {}
    for path in paths:
        for line in open(path):
            match = ROW.match(line)
            if match:
                verdict, group, check, corner, slack, port = match.groups()
                rows[(group, check, corner)] = (float(slack), port)
            elif line.startswith("FAIL"):
                rows.setdefault("failures", []).append(line.strip())
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("signoff", nargs="+")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--column", action="append", default=[],
                        help="NAME=REPORT,... of another timing of the same groups, printed and not judged")
    args = parser.parse_args()

    views = read([args.views])
    signoff = read(args.signoff)
    columns = []
    for item in args.column:
        name, paths = item.split("=", 1)
        columns.append((name, read(paths.split(","))))
    failures = views.pop("failures", []) + signoff.pop("failures", [])
    for name, rows in columns:
        failures += rows.pop("failures", [])
    for line in failures:
        print(f"FAIL  unread: {line}")
    if not views:
        print(f"FAIL  no group timed in {args.views}")
        return 1

    extra = "".join(f" {name:>9}" for name, _ in columns)
    print(f"      {'group':12} {'check':6} {'corner':6} {'views':>8}{extra} {'sign-off':>9} {'views-so':>9}"
          "  ports (views, sign-off)")
    failed = bool(failures)
    for key in sorted(views, key=lambda key: (key[1], key[0])):
        group, check, corner = key
        slack, port = views[key]
        others = "".join(f" {rows[key][0]:9.1f}" if key in rows else f" {'--':>9}" for _, rows in columns)
        if key not in signoff:
            print(f"FAIL  {group:12} {check:6} {corner:6} {slack:8.1f}{others} {'--':>9} {'--':>9}"
                  f"  {port}, not timed by sign-off")
            failed = True
            continue
        reference, reference_port = signoff[key]
        # Every group must be met, and read no better from the views than
        # sign-off reads it by more than the tolerance.
        difference = slack - reference
        bad = slack < 0 or difference > args.tolerance
        failed |= bad
        print(f"{'FAIL' if bad else 'pass'}  {group:12} {check:6} {corner:6} {slack:8.1f}{others} {reference:9.1f}"
              f" {difference:+9.1f}  {port}, {reference_port}")
    print(f"views met and at most {args.tolerance:g} ps better than sign-off: {'no' if failed else 'yes'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
