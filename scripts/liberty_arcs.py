#!/usr/bin/env python3
"""Timing arcs of a block's Liberty models, side by side."""

import argparse
import bisect
import re
import sys


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and (name is None or child.args == name)]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse(path):
    """The library group of a Liberty file."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", "")
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            at += 1
            continue
        name = token
        following = tokens[at + 1] if at + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[at + 2].strip('"')
            stack[-1].attrs[name] = value
            at += 4 if tokens[at + 3] == ";" else 3
        elif following == "(":
            close = tokens.index(")", at + 2)
            args = [item.strip('"') for item in tokens[at + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(name, ",".join(args))
                stack[-1].children.append(group)
                stack.append(group)
                at = close + 2
            else:
                stack[-1].attrs.setdefault(name, []).append(args)
                at = close + 2 if after == ";" else close + 1
        else:
            at += 1
    libraries = root.find("library")
    if not libraries:
        raise ValueError(f"{path}: no library group")
    return libraries[0]


def numbers(args):
    return [float(value) for item in args for value in item.split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    share = (point - low) / (high - low)
    return values[index - 1] + (values[index] - values[index - 1]) * share


def table_value(library, table, point):
    """The table's value at point, a dict from Liberty variable to value."""
    template = library.find("lu_table_template", table.args)
    template = template[0] if template else None
    variables = [template.attrs.get(f"variable_{axis}") for axis in (1, 2)] if template else [None, None]
    indexes = []
    for axis in (1, 2):
        own = table.attrs.get(f"index_{axis}") or (template.attrs.get(f"index_{axis}") if template else None)
        indexes.append(numbers(own[0]) if own else None)
    rows = [numbers([row]) for row in table.attrs["values"][0]]
    if indexes[1] is None:
        row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(indexes[0], row, point[variables[0]])
    column = [interpolate(indexes[1], row, point[variables[1]]) for row in rows]
    return interpolate(indexes[0], column, point[variables[0]])


def pins(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins(child)


# Clock-to-output arcs give the late and the early delay, the worse of rise
# and fall, and the model keeps its early tables in the groups with an
# sdf_cond. Setup and hold arcs give the worse of their two constraints.
def arc_values(library, cell, arc, slew, load):
    pin_name, related, kind = arc.split(":")
    point = {"input_net_transition": slew, "related_pin_transition": slew,
             "constrained_pin_transition": slew, "total_output_net_capacitance": load}
    found = {}
    for pin in pins(cell):
        if pin.args != pin_name:
            continue
        for timing in pin.find("timing"):
            if timing.attrs.get("related_pin") != related or timing.attrs.get("timing_type") != kind:
                continue
            side = "early" if "sdf_cond" in timing.attrs else "late"
            for table in timing.children:
                if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    found.setdefault(side, []).append(table_value(library, table, point))
    if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
        values = found.get("late", []) + found.get("early", [])
        return {"check": max(values)} if values else {}
    result = {}
    if found.get("late"):
        result["late"] = max(found["late"])
    if found.get("early"):
        result["early"] = min(found["early"])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libraries", nargs="+", help="NAME=FILE, one column each")
    parser.add_argument("--arc", action="append", required=True, help="PIN:RELATED:TIMING_TYPE")
    parser.add_argument("--slew", type=float, default=20.0, help="clock and data slew, ps")
    parser.add_argument("--load", type=float, default=4.0, help="output load, fF")
    args = parser.parse_args()

    columns = []
    for item in args.libraries:
        name, path = item.split("=", 1)
        library = parse(path)
        cells = library.find("cell")
        if len(cells) != 1:
            print(f"FAIL  {path}: {len(cells)} cells")
            return 1
        columns.append((name, library, cells[0]))

    print(f"Arcs at {args.slew:g} ps of slew and {args.load:g} fF, in ps")
    print(f"{'arc':44} {'value':6} " + " ".join(f"{name:>12}" for name, _, _ in columns)
          + "".join(f" {'-'.join((name, columns[0][0])):>14}" for name, _, _ in columns[1:]))
    failed = False
    for arc in args.arc:
        rows = [arc_values(library, cell, arc, args.slew, args.load) for _, library, cell in columns]
        if not rows[0]:
            print(f"FAIL  no arc {arc} in {columns[0][0]}")
            failed = True
            continue
        for side in rows[0]:
            if any(side not in row for row in rows):
                print(f"FAIL  {arc} {side} is missing from a library")
                failed = True
                continue
            values = [row[side] for row in rows]
            print(f"{arc:44} {side:6} " + " ".join(f"{value:12.1f}" for value in values)
                  + "".join(f" {value - values[0]:+14.1f}" for value in values[1:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
