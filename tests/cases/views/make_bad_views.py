#!/usr/bin/env python3
"""Broken copies of hand-off views, each of which a views check must fail."""

import argparse
import re
import sys


def slow_arc(source, target, pin, related, add):
    """Late clock-to-output tables of one pin made slower by add ps."""
    lines = open(source).read().split("\n")
    out = []
    at = 0
    changed = 0
    in_pin = False
    while at < len(lines):
        line = lines[at]
        if re.match(r'\s*pin\("' + re.escape(pin) + r'"\)\s*\{', line):
            in_pin = True
        elif in_pin and re.match(r'\s*pin\(', line):
            in_pin = False
        if in_pin and re.match(r"\s*timing\(\)\s*\{", line):
            depth = 0
            group = []
            while True:
                group.append(lines[at])
                depth += lines[at].count("{") - lines[at].count("}")
                at += 1
                if depth == 0:
                    break
            text = "\n".join(group)
            late = "sdf_cond" not in text and "timing_type : rising_edge;" in text \
                and f'related_pin : "{related}";' in text
            if late:
                table = None
                for index, row in enumerate(group):
                    name = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", row)
                    if name:
                        table = name.group(1)
                    if table in ("cell_rise", "cell_fall") and "values(" in row or \
                            table in ("cell_rise", "cell_fall") and re.match(r'\s*"[-0-9.,]+"', row):
                        group[index] = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                              lambda number: f"{float(number.group(0)) + add:g}", row)
                changed += 1
            out.extend(group)
            continue
        out.append(line)
        at += 1
    if not changed:
        print(f"no late arc of {pin} from {related} in {source}")
        return 1
    open(target, "w").write("\n".join(out))
    print(f"{target}: {changed} late arc of {pin} from {related} {add:+g} ps")
    return 0


def source_line(source, target):
    """The written constraints with the sign-off helper sourced again."""
    text = open(source).read()
    open(target, "w").write(text + "source /opt/signoff/sdc.tcl\n")
    print(f"{target}: helper sourced at the end")
    return 0


def corner_library(source, target, library):
    """The written constraints with a driving cell tied to one corner's library again."""
    text = open(source).read()
    tied = text.replace("set_driving_cell -lib_cell", f"set_driving_cell -library {library} -lib_cell", 1)
    if tied == text:
        print(f"no set_driving_cell in {source}")
        return 1
    open(target, "w").write(tied)
    print(f"{target}: one driving cell from {library}")
    return 0


def no_supply(source, target, net):
    """The abstract without one supply pin."""
    text = open(source).read()
    cut = re.sub(r"\n  PIN " + re.escape(net) + r"\n.*?\n  END " + re.escape(net) + r"\n", "\n", text, flags=re.S)
    if cut == text:
        print(f"no PIN {net} in {source}")
        return 1
    open(target, "w").write(cut)
    print(f"{target}: PIN {net} taken out")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["slow-arc", "source-line", "corner-library", "no-supply"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="sts_data[0]")
    parser.add_argument("--related", default="core_clk")
    parser.add_argument("--add", type=float, default=200.0)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--library", default="asap7sc7p5t_INVBUF_LVT_SS_nldm_211120")
    args = parser.parse_args()
    if args.fault == "slow-arc":
        return slow_arc(args.source, args.target, args.pin, args.related, args.add)
    if args.fault == "source-line":
        return source_line(args.source, args.target)
    if args.fault == "corner-library":
        return corner_library(args.source, args.target, args.library)
    return no_supply(args.source, args.target, args.net)


if __name__ == "__main__":
    sys.exit(main())
