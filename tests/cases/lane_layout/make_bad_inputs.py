#!/usr/bin/env python3
"""Broken copies of a routed lane's DEF and clock arrivals, which the layout checks must fail."""

import argparse
import csv
import os


def bad_defs(def_path, out_dir):
    with open(def_path) as def_file:
        lines = def_file.readlines()

    # Every third logic cell turned SLVT
    slvt = []
    count = 0
    for line in lines:
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[2].endswith(("_L", "_R")) \
                and not words[2].startswith(("FILLER", "TAPCELL", "DECAP")):
            count += 1
            if count % 3 == 0:
                line = line.replace(words[2], words[2][:-2] + "_SL", 1)
        slvt.append(line)

    # A fifth of the rows taken away, so the same cells fill a smaller core
    rows = [line for line in lines if line.startswith("ROW ")]
    dropped = set(rows[::5])
    squeezed = [line for line in lines if line not in dropped]

    # Every buffer and inverter named as a hold buffer
    hold = []
    for line in lines:
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[2].startswith(("BUF", "INV")):
            line = line.replace("- " + words[1], "- hold_" + words[1], 1)
        hold.append(line)

    for name, content in (("slvt", slvt), ("rows", squeezed), ("hold", hold)):
        with open(os.path.join(out_dir, f"bad_{name}.def"), "w") as out:
            out.writelines(content)


def bad_arrivals(table_path, out_dir):
    with open(table_path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        fields = reader.fieldnames
        rows = list(reader)

    # The whole core tree 450 ps later at the slow corner, and one DAC
    # register 150 ps early at the fast corner
    late = [dict(row) for row in rows]
    for row in late:
        if row["clock"] == "core_clk" and row["corner"] == "slow":
            row["early_ps"] = str(float(row["early_ps"]) + 450)
            row["late_ps"] = str(float(row["late_ps"]) + 450)
    early = [dict(row) for row in rows]
    for row in early:
        if row["clock"] == "dac_clk" and row["corner"] == "fast":
            row["early_ps"] = str(float(row["early_ps"]) - 150)
            row["late_ps"] = str(float(row["late_ps"]) - 150)
            break

    for name, content in (("insertion", late), ("skew", early)):
        with open(os.path.join(out_dir, f"bad_{name}.tsv"), "w", newline="") as out:
            writer = csv.DictWriter(out, fields, delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(content)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("arrivals")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    bad_defs(args.def_file, args.out_dir)
    bad_arrivals(args.arrivals, args.out_dir)


if __name__ == "__main__":
    main()
