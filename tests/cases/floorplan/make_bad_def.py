#!/usr/bin/env python3
"""Write a copy of a placed DEF with one planted floorplan fault."""

import argparse
import re
import sys


def move_pin_north(text, pin):
    """Move a south-edge pin to the north edge, keeping its x."""
    top = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1))
    pattern = re.compile(r"(- %s \+ NET .*?\+ PLACED \( (-?\d+) )(-?\d+)( \) )(\S+)( ;)" % re.escape(pin), re.S)
    match = pattern.search(text)
    if not match:
        sys.exit("no placed pin %s" % pin)
    return text[:match.start()] + match.group(1) + str(top) + match.group(4) + "S" + match.group(6) + text[match.end():]


def turn_macro(text, instance):
    """Turn a macro to R90 (W in DEF)."""
    pattern = re.compile(r"(- %s \S+ .*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\S+)" % re.escape(instance), re.S)
    match = pattern.search(text)
    if not match:
        sys.exit("no placed instance %s" % instance)
    return text[:match.start()] + match.group(1) + "W" + text[match.end():]


def join_nets(text, keep, joined):
    """Move every load of one net onto another, so that one driver takes both."""
    def header(name):
        pattern = re.compile(r"\n\s*- %s\s(.*?)(?=\s\+\s|;)" % re.escape(name), re.S)
        match = pattern.search(text, text.index("\nNETS "))
        if not match:
            sys.exit("no net %s" % name)
        return match
    loads = [pin for pin in re.findall(r"\( \S+ \S+ \)", header(joined).group(1)) if not pin.endswith(" Y )")]
    text = text.replace(header(joined).group(0),
                        re.sub(r"\( \S+ \S+ \)", lambda m: "" if m.group(0) in loads else m.group(0),
                               header(joined).group(0)), 1)
    match = header(keep)
    return text[:match.end()] + " " + " ".join(loads) + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--pin-north", metavar="PIN")
    fault.add_argument("--macro-r90", metavar="INSTANCE")
    fault.add_argument("--join-nets", nargs=2, metavar=("KEPT", "JOINED"))
    args = parser.parse_args()

    text = open(args.source).read()
    if args.pin_north:
        text = move_pin_north(text, args.pin_north)
    elif args.macro_r90:
        text = turn_macro(text, args.macro_r90)
    else:
        text = join_nets(text, *args.join_nets)
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
