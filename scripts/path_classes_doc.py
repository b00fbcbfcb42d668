#!/usr/bin/env python3
"""Write the path class document from the reports of scripts/path_classes.tcl."""

import argparse
import csv
import io
import pathlib
import re
import sys
import textwrap

LEVELS = [
    ("txeq", "Top, read flat with its four lanes"),
    ("txeq_lane", "Lane"),
]
MODES = [("func", "Functional mode"), ("shift", "Shift mode")]
CHECKS = [("setup", "SS"), ("hold", "SS"), ("hold", "FF")]
NEAR_PS = 10.0
ROW_FIELDS = [
    "key", "title", "mode", "corner", "check", "slack", "start", "end", "estimate", "stages",
    "start_arrival", "cells", "wires", "skew", "capture", "margin", "arrival", "required",
]


class ReportError(Exception):
    pass


def read_report(path):
    if not path.exists():
        raise ReportError(f"{path}: missing")
    classes = {}
    rows = {}
    done = annotated = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("FAIL"):
            raise ReportError(f"{path}:{number}: {line}")
        if line.startswith("pass  every loaded net annotated"):
            annotated = True
        elif line.startswith("done  "):
            match = re.match(r"done  \S+ \S+ \S+, (\d+) failures$", line)
            if not match or match.group(1) != "0":
                raise ReportError(f"{path}:{number}: {line}")
            done = True
        elif line.startswith("class\t"):
            fields = line.split("\t")
            if len(fields) != 5:
                raise ReportError(f"{path}:{number}: unread class line")
            classes[fields[1]] = {"title": fields[2], "checks": fields[3], "query": fields[4]}
        elif line.startswith("row\t"):
            fields = line.split("\t")[1:]
            if len(fields) != len(ROW_FIELDS):
                raise ReportError(f"{path}:{number}: unread row")
            row = dict(zip(ROW_FIELDS, fields))
            try:
                row["slack"] = float(row["slack"])
            except ValueError:
                raise ReportError(f"{path}:{number}: slack {row['slack']}")
            rows[(row["key"], row["check"])] = row
    if not done:
        raise ReportError(f"{path}: no closing line, so the session did not finish")
    if not annotated:
        raise ReportError(f"{path}: no annotation result")
    if not classes:
        raise ReportError(f"{path}: no class")
    return classes, rows


def expected_checks(text):
    """'func setup/hold, shift setup' as {mode: [checks]}"""
    result = {}
    for part in text.split(", "):
        mode, checks = part.split(" ")
        result[mode] = checks.split("/")
    return result


def literal(name):
    return f"``{name}``"


def csv_table(header, rows, widths):
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerows(rows)
    heading = io.StringIO()
    csv.writer(heading, lineterminator="").writerow(header)
    lines = [".. csv-table::", f"   :header: {heading.getvalue()}", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    lines += [f"   {line}" for line in buffer.getvalue().splitlines()]
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--run", required=True, help="name of the run that made the reports")
    parser.add_argument("--command", required=True, help="make command that writes the document")
    args = parser.parse_args()

    # Reports, every one complete and passing
    levels = {}
    try:
        for level, _ in LEVELS:
            definitions = None
            rows = {}
            for mode, _ in MODES:
                for corner in ("SS", "FF"):
                    classes, found = read_report(args.reports / f"{level}.{mode}.{corner}.rpt")
                    if definitions is None:
                        definitions = classes
                    elif classes != definitions:
                        raise ReportError(f"{level} {mode} {corner}: classes differ between sessions")
                    for (key, check), row in found.items():
                        rows[(key, mode, check, corner)] = row
            for key, definition in definitions.items():
                for mode, checks in expected_checks(definition["checks"]).items():
                    for check, corner in CHECKS:
                        if check in checks and (key, mode, check, corner) not in rows:
                            raise ReportError(f"{level}: no {mode} {check} {corner} figure for {key}")
            levels[level] = (definitions, rows)
        sums = (args.reports / "inputs.sha256").read_text().split("\n")
    except (ReportError, OSError) as error:
        sys.exit(f"FAIL  {error}")

    out = [
        f".. Written by scripts/path_classes_doc.py from the reports of '{args.command}'; "
        "edit the generator, not this file.",
        "",
        "Slack by path class",
        "===================",
        "",
        f"The tables give the worst slack of each path class, from run {args.run}. The top is",
        "timed flat, with its routed netlist linked to the routed lane netlist at all four",
        "instances and the lane's SPEF read under each, so that the weight read and every",
        "other path across the partition boundary is timed whole. The lane is timed alone",
        "from its own netlist and SPEF, with its own constraints. Both come from the",
        "sign-off runs' final netlists and extracted parasitics, one session for each",
        "level, mode and corner. Setup is taken at SS, and hold at SS and at FF.",
        "",
        "A class is a query on the routed netlist, given in the first table of each level.",
        "Every pattern in it must match, and the class must have a path in every mode and",
        "check that it names, or the run fails. A check that a class does not name has no",
        "timed path there (a false path or a clock that the mode does not have). Slacks",
        "are in ps. A figure whose worst path starts or ends at a memory is marked as an",
        "estimate, since the memories have typical Liberty views only, which stand at",
        "every corner with the constraints' 10% derate. Port budgets in the flat view",
        "count from the mean clock arrival of every register, the lanes' included, so",
        "the top's port figures differ a little from those of the top's own sign-off.",
        "",
    ]

    for level, heading in LEVELS:
        definitions, rows = levels[level]
        out += [heading, "-" * len(heading), ""]
        out += [f"Classes of {literal(level)}:", ""]
        table = []
        for key, definition in definitions.items():
            query = literal(definition["query"]) if definition["query"] else "every path"
            table.append([definition["title"], definition["checks"], query])
        out += csv_table(["Class", "Modes and checks", "Query"], table, [25, 20, 55])
        for mode, mode_heading in MODES:
            table = []
            for key, definition in definitions.items():
                for check, corner in CHECKS:
                    row = rows.get((key, mode, check, corner))
                    if row is None:
                        continue
                    table.append([
                        definition["title"], f"{check}, {corner}", f"{row['slack']:+.1f}",
                        literal(row["start"]), literal(row["end"]),
                        "estimate" if row["estimate"] == "estimate" else "",
                    ])
            out += [f"{mode_heading} ({literal(level)}):", ""]
            out += csv_table(["Class", "Check", "Slack", "Worst path start", "Worst path end", "Mark"],
                              table, [20, 9, 7, 27, 27, 10])

    # Classes near zero
    heading = f"Classes within {NEAR_PS:.0f} ps of zero"
    out += [heading, "-" * len(heading), ""]
    near = []
    for level, _ in LEVELS:
        definitions, rows = levels[level]
        for (key, mode, check, corner), row in rows.items():
            if row["slack"] < NEAR_PS:
                near.append([
                    literal(level), definitions[key]["title"], f"{mode} {check}, {corner}", f"{row['slack']:+.1f}",
                    row["stages"], row["start_arrival"], row["cells"], row["wires"], row["skew"], row["capture"],
                    row["margin"],
                ])
    if near:
        out += textwrap.wrap(
            f"Each row is the worst path of a class whose slack is under {NEAR_PS:.0f} ps. Stages counts the "
            "cells after the startpoint. The start arrival is the launch clock's latency plus the register's "
            "clock to output, or the port's input delay. Cell and wire delay are summed along the data path. "
            "The skew is the launch clock's latency less the capture clock's, both with their derates, and "
            "the last column is the register's setup or hold time. All are in ps.", 80) + [""]
        out += csv_table(["Level", "Class", "Check", "Slack", "Stages", "Start arrival", "Cells", "Wires",
                           "Clock skew", "Capture clock", "Setup or hold"],
                          near, [8, 16, 10, 7, 6, 8, 7, 7, 8, 8, 8])
    else:
        out += [f"No class is within {NEAR_PS:.0f} ps of zero.", ""]

    # Inputs
    out += ["Inputs", "------", "", f"SHA-256 of the netlists and parasitics that run {args.run} read:", ""]
    table = []
    for line in sums:
        if line.strip():
            digest, name = line.split(maxsplit=1)
            table.append([literal(name), literal(digest[:16])])
    if not table:
        sys.exit("FAIL  no input sums")
    out += csv_table(["File", "SHA-256, first 16 digits"], table, [70, 30])

    args.output.write_text("\n".join(out).rstrip() + "\n")
    print(f"wrote {args.output}: {sum(len(rows) for _, rows in levels.values())} figures")


if __name__ == "__main__":
    main()
