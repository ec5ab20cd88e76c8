#!/usr/bin/env python3
# ============================================================================
# eco_points.py: differing points from an eqcheck report
# ============================================================================
"""Print each output port, register and clock gate of an eqcheck report
that differs.

A register's data pin is named by its RTL register, as in
u_register_file.irq_status_q[4]. The report must be a verdict of
difference. It may leave other points undecided; the make recipe then
proves the rest equal.

    eco_points.py REPORT.json
"""

import json
import re
import sys


def main():
    report = json.load(open(sys.argv[1]))
    comparison = report.get("comparison", {})
    diagnosis = report.get("diagnosis", {})
    if report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"eco_points.py: verdict {report.get('verdict')}, not a list of differences")
    if diagnosis.get("unmatched"):
        sys.exit("eco_points.py: some registers did not pair")
    names = {difference["candidate"] for difference in comparison.get("differences", [])}
    if len(names) != comparison.get("differences_found"):
        sys.exit("eco_points.py: the differences and their count disagree")

    # A clock gate cell is reported by its enable (:input) or by its latch
    # (:data); both name the cell's enable.
    points = set()
    for name in names:
        name = re.sub(r"\$_\w+_(:data)?$", "", name)
        points.add(re.sub(r"(\.u_cell):data$", r"\1:input", name))
    print("\n".join(sorted(points)))


if __name__ == "__main__":
    main()
