#!/usr/bin/env python3
"""Points at which two netlists part, from eqcheck's report: one 'register pin' line each.

eqcheck compares the released and the patched synthesis register by register.
New registers leave it inconclusive, and its diagnosis then names the points
that differ among the registers that pair. A point it could not decide, or a
report without a diagnosis, fails here, since the list would be incomplete.
"""
import json
import sys

report_path, out_path = sys.argv[1:]
report = json.load(open(report_path))
diagnosis = report.get("diagnosis")
if report.get("verdict") == "EQUIVALENT":
    failing = []
elif not diagnosis or "failing" not in diagnosis:
    sys.exit(f"{report_path}: verdict {report.get('verdict')} without a diagnosis")
elif diagnosis.get("undecided", 1) != 0:
    sys.exit(f"{report_path}: {diagnosis.get('undecided')} points undecided")
else:
    failing = diagnosis["failing"]

pins = {"data": "D"}
lines = []
for point in failing:
    name, _, kind = point["candidate"].rpartition(":")
    if kind not in pins:
        sys.exit(f"{report_path}: point {point['candidate']} is of a kind this list does not take")
    lines.append(f"{name} {pins[kind]}")
with open(out_path, "w") as out:
    out.write("".join(line + "\n" for line in sorted(lines)))
print(f"eco_differ: {len(lines)} points differ")
