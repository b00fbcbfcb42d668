#!/usr/bin/env python3
"""Hold-cell shares of both levels, as a table for the plan and a row of the README."""

import argparse
import re
import sys
import textwrap

TOP_LINE = re.compile(r"^(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%\s+(-?[\d.]+)$")
LANE_LINE = re.compile(r"^(PASS|FAIL)  hold buffers ([\d.]+)% of cell area "
                       r"\((\d+) cells, ([\d.]+) of ([\d.]+) um2\), under ([\d.]+)%$")
OFFSET_LINE = re.compile(r"^\s+(\S+)\s+(-?[\d.]+) ps\s+offset\s+(-?[\d.]+) ps$")


class ReportError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as report:
            return [line.rstrip("\n") for line in report if line.strip()]
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")


def top_share(path):
    lines = read_lines(path)
    if len(lines) != 3 or not lines[0].startswith("layout"):
        raise ReportError(f"{path}: not a hold-share report")
    match = TOP_LINE.match(lines[1])
    if not match:
        raise ReportError(f"{path}: unparsed line: {lines[1]}")
    verdict = lines[2].split()[0]
    if verdict not in ("pass", "FAIL"):
        raise ReportError(f"{path}: unparsed line: {lines[2]}")
    return {"cells": int(match[2]), "hold": float(match[3]), "area": float(match[4]),
            "share": float(match[5]), "slack": float(match[6]), "passed": verdict == "pass"}


def lane_share(path):
    lines = read_lines(path)
    if len(lines) != 1:
        raise ReportError(f"{path}: expected one line, the hold-buffer figure")
    match = LANE_LINE.match(lines[0])
    if not match:
        raise ReportError(f"{path}: unparsed line: {lines[0]}")
    return {"cells": int(match[3]), "hold": float(match[4]), "area": float(match[5]),
            "share": float(match[2]), "passed": match[1] == "PASS"}


def slow_offsets(path):
    """Memory clock offsets at SS from a tree stage's offset report."""
    offsets = []
    corner = None
    for line in read_lines(path):
        if re.match(r"^(slow|fast): \d+ registers, mean", line):
            corner = line.split(":")[0]
            continue
        match = OFFSET_LINE.match(line)
        if not match or corner is None:
            raise ReportError(f"{path}: unparsed line: {line}")
        if corner == "slow":
            offsets.append(float(match[3]))
    if not offsets:
        raise ReportError(f"{path}: no memory offsets at SS")
    return min(offsets), max(offsets)


def table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def area(value):
    return f"{value:,.1f}"


def replace_row(text, name, cells, path):
    """Rewrites one row of the first simple table after the Targets heading."""
    lines = text.split("\n")
    try:
        start = lines.index("Targets")
    except ValueError:
        raise ReportError(f"{path}: no Targets section")
    rule = next(i for i in range(start + 2, len(lines)) if lines[i].startswith("="))
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rule])]
    rows = [i for i in range(rule, len(lines)) if lines[i].startswith(name)]
    if len(rows) != 1:
        raise ReportError(f"{path}: expected one row '{name}' in the targets table")
    first = rows[0]
    last = first + 1
    while last < len(lines) and lines[last].strip() and lines[last][:spans[0][1]].strip() == "" \
            and not lines[last].startswith("="):
        last += 1

    old = [" ".join(lines[i][begin:end if n < len(spans) - 1 else None].strip()
                    for i in range(first, last)).split() for n, (begin, end) in enumerate(spans)]
    texts = [" ".join(words) for words in old]
    for column, value in cells.items():
        texts[column] = value
    wrapped = [textwrap.wrap(value, end - begin) if n < len(spans) - 1 else [value]
               for n, (value, (begin, end)) in enumerate(zip(texts, spans))]
    height = max(len(column) for column in wrapped)
    new = []
    for row in range(height):
        line = ""
        for column, (begin, end) in zip(wrapped, spans):
            piece = column[row] if row < len(column) else ""
            line = line.ljust(begin) + piece
        new.append(line.rstrip())
    return "\n".join(lines[:first] + new + lines[last:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run that the figures come from")
    parser.add_argument("--lane", required=True, help="hold-buffer line of the routed lane's cell check")
    parser.add_argument("--top", required=True, help="hold-share report of the routed top")
    parser.add_argument("--tree", required=True, help="hold-share report of the top's tree stage")
    parser.add_argument("--no-offset", required=True, help="the same, built without memory offsets")
    parser.add_argument("--offsets", required=True, help="memory offsets of the tree stage")
    parser.add_argument("--no-offset-offsets", required=True, help="the same, built without memory offsets")
    parser.add_argument("--limit", type=float, required=True, help="percent of standard-cell area")
    parser.add_argument("--doc", required=True, help="table to write")
    parser.add_argument("--readme", required=True, help="README whose targets row is rewritten")
    parser.add_argument("--command", help="make command that wrote the table, where not hold-share-doc")
    args = parser.parse_args()

    try:
        lane = lane_share(args.lane)
        top = top_share(args.top)
        tree = top_share(args.tree)
        no_offset = top_share(args.no_offset)
        early = slow_offsets(args.offsets)
        late = slow_offsets(args.no_offset_offsets)
        with open(args.readme) as readme:
            readme_text = readme.read()
    except (ReportError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    if not (lane["passed"] and top["passed"] and tree["passed"]):
        print("FAIL  a level's hold cells are over the limit, so no table is written")
        return 1

    limit = f"{args.limit:g}%"
    lines = [f".. Generated by scripts/hold_share_doc.py from the routed build "
             f"({args.command or 'make hold-share-doc RUN=' + args.run}).", ""]
    lines += textwrap.wrap(f"Hold cells of both routed levels in run {args.run}, against the "
                           f"specification's cap of {limit} of standard-cell area:", 76) + [""]
    lines += table(
        ["Level", "Hold cells", "Hold cells (um2)", "Standard cells (um2)", "Share", "Cap"],
        [["``txeq_lane``", f"{lane['cells']:,}", area(lane["hold"]), area(lane["area"]),
          f"{lane['share']:.2f}%", f"under {limit}"],
         ["``txeq``, own cells", f"{top['cells']:,}", area(top["hold"]), area(top["area"]),
          f"{top['share']:.2f}%", f"under {limit}"]])
    saved = no_offset["cells"] - tree["cells"]
    lines += textwrap.wrap(
        f"The top is also compared after the functional repair of its tree, built once "
        f"with the memories clocked early and once without the offsets. Without them the "
        f"repair inserted {saved:,} more hold cells ({no_offset['hold'] - tree['hold']:,.1f} um2, "
        f"{no_offset['share'] - tree['share']:.2f} points of share). The last column is each "
        f"build's worst hold slack at FF.", 76) + [""]
    lines += table(
        ["Top after the tree's repair", "Memory offsets, SS", "Hold cells", "Hold cells (um2)",
         "Standard cells (um2)", "Share", "Hold, FF"],
        [[label, f"{low:+.1f} to {high:+.1f} ps", f"{share['cells']:,}", area(share["hold"]),
          area(share["area"]), f"{share['share']:.2f}%", f"{share['slack']:+.1f} ps"]
         for label, (low, high), share in (("memories early", early, tree),
                                           ("without offsets", late, no_offset))])

    measured = (f"lane {lane['share']:.2f}%, top {top['share']:.2f}% ({tree['share']:.2f}% after the "
                f"tree's repair, {no_offset['share']:.2f}% there without the memory offsets)")
    try:
        readme_text = replace_row(readme_text, "Hold buffers", {2: measured, 3: args.run}, args.readme)
    except ReportError as error:
        print(f"FAIL  {error}")
        return 1

    with open(args.doc, "w") as doc:
        doc.write("\n".join(lines).rstrip("\n") + "\n")
    with open(args.readme, "w") as readme:
        readme.write(readme_text)
    print(f"pass  lane {lane['share']:.2f}%, top {top['share']:.2f}%, top after the tree's repair "
          f"{tree['share']:.2f}% with offsets and {no_offset['share']:.2f}% without, run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
