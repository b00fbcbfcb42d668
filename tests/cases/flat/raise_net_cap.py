#!/usr/bin/env python3
"""Copy a SPEF with one net's capacitance raised at its first ground node."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", required=True, help="net name as the SPEF's name map gives it")
    parser.add_argument("--add-pf", type=float, required=True)
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()

    # Name map entry of the net, or the bare name where the SPEF has no map
    key = args.net
    added = args.add_pf
    for line in lines:
        words = line.split()
        if words[:1] == ["*C_UNIT"]:
            added = args.add_pf / (float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()])
        if len(words) == 2 and words[0].startswith("*") and words[1] == args.net:
            key = words[0]
            break
        if line.startswith("*D_NET"):
            break

    net_line = None
    cap_line = None
    for number, line in enumerate(lines):
        words = line.split()
        if net_line is None:
            if len(words) == 3 and words[0] == "*D_NET" and words[1] == key:
                net_line = number
            continue
        if words[:1] == ["*END"]:
            break
        if cap_line is None and words[:1] == ["*CAP"]:
            cap_line = number
            continue
        if cap_line is not None and len(words) == 3:
            lines[number] = f"{words[0]} {words[1]} {float(words[2]) + added:g}\n"
            break
    else:
        sys.exit(f"no ground capacitance of {args.net} in {args.source}")

    words = lines[net_line].split()
    lines[net_line] = f"{words[0]} {words[1]} {float(words[2]) + added:g}\n"

    with open(args.target, "w") as target:
        target.writelines(lines)
    print(f"{args.net} ({key}) raised by {args.add_pf} pF in {args.target}")


if __name__ == "__main__":
    main()
