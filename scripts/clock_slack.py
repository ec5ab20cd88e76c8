#!/usr/bin/env python3
# ============================================================================
# clock_slack.py: worst slack per clock from a sign-off run's timing
# ============================================================================
"""Print the worst setup and hold slack of each capturing clock, and the
spread of each clock's register arrivals.

Reads the endpoint table of every mode and corner of a sign-off run
(timing/MODE/CORNER/sta.tsv). A register endpoint takes the clock of its
instance's clock pin, an output port the clock of its output delay; an
endpoint with neither (the memories' pins) is counted under 'other'. The
arrivals are those of func mode.

    clock_slack.py RUN_FOLDER [--compare OTHER_RUN_FOLDER]
"""

import argparse
import math
import sys
from pathlib import Path


def worst_by_clock(table):
    clock_of_inst = {}
    clock_of_port = {}
    rows = [line.rstrip("\n").split("\t") for line in table.open()]
    for row in rows:
        if row[0] == "sink" and len(row) >= 3:
            clock_of_inst[row[2].rsplit("/", 1)[0]] = row[1]
        elif row[0] == "sdc" and row[1] == "set_output_delay" and "-clock" in row:
            clock = row[row.index("-clock") + 1].split(":", 1)[1]
            clock_of_port[row[-1].split(":", 1)[1]] = clock
    worst = {}
    for row in rows:
        if row[0] != "slack":
            continue
        kind = "hold" if row[1] == "min" else "setup"
        endpoint = row[5]
        clock = clock_of_port.get(endpoint) or clock_of_inst.get(endpoint.rsplit("/", 1)[0], "other")
        slack = float(row[4])
        key = (clock, kind)
        worst[key] = min(worst.get(key, math.inf), slack)
    if not worst:
        sys.exit(f"clock_slack.py: no endpoint slack in {table}")
    return worst


def arrivals(table):
    found = {}
    for line in table.open():
        row = line.rstrip("\n").split("\t")
        if row[0] == "sink" and len(row) >= 4:
            found.setdefault(row[1], []).append(float(row[3]))
    return found


def run_figures(folder):
    tables = sorted(Path(folder).glob("timing/*/*/sta.tsv"))
    if not tables:
        sys.exit(f"clock_slack.py: no timing tables under {folder}")
    figures = {}
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        for (clock, kind), slack in worst_by_clock(table).items():
            figures[(mode, corner, clock, kind)] = slack
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--compare")
    args = parser.parse_args()

    after = run_figures(args.run)
    before = run_figures(args.compare) if args.compare else {}
    print(f"{'mode':<6} {'corner':<6} {'clock':<9} {'check':<6} {'slack ps':>9}" + (f" {'before ps':>10} {'change ps':>10}" if before else ""))
    for key in sorted(after):
        line = f"{key[0]:<6} {key[1]:<6} {key[2]:<9} {key[3]:<6} {after[key] * 1000:9.1f}"
        if before:
            if key in before:
                line += f" {before[key] * 1000:10.1f} {(after[key] - before[key]) * 1000:+10.1f}"
            else:
                line += f" {'-':>10} {'-':>10}"
        print(line)

    print()
    print(f"{'corner':<6} {'clock':<9} {'sinks':>6} {'min ps':>8} {'max ps':>8} {'spread ps':>10}" + (f" {'max before':>11} {'spread before':>14}" if args.compare else ""))
    for table in sorted(Path(args.run).glob("timing/func/*/sta.tsv")):
        corner = table.parent.name
        other = Path(args.compare) / "timing/func" / corner / "sta.tsv" if args.compare else None
        before_arrivals = arrivals(other) if other and other.is_file() else {}
        for clock, values in sorted(arrivals(table).items()):
            line = f"{corner:<6} {clock:<9} {len(values):6d} {min(values) * 1000:8.1f} {max(values) * 1000:8.1f} {(max(values) - min(values)) * 1000:10.1f}"
            if clock in before_arrivals:
                old = before_arrivals[clock]
                line += f" {max(old) * 1000:11.1f} {(max(old) - min(old)) * 1000:14.1f}"
            print(line)


if __name__ == "__main__":
    main()
