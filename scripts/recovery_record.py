#!/usr/bin/env python3
# ============================================================================
# recovery_record.py: figures of two releases side by side
# ============================================================================
"""Write the record that sets two layouts' figures side by side.

Each side gives sign-off's report of the whole run, sign-off's report of
the idle-power run (make power-idle), the hold buffer table of
count_hold_buffers.tcl and the log of check_clock.tcl. A figure that a
report lacks stops the script.

    recovery_record.py --side NAME,RUN,COMMIT,REPORT,IDLE,BUFFERS,CLOCK \
        --side ... --out R.rst [--note TEXT ...]

An edit by hand is lost at the next run.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"recovery_record: {message}")
    sys.exit(1)


class Side:
    def __init__(self, text):
        parts = text.split(",")
        if len(parts) != 7:
            fail(f"--side wants seven fields: {text}")
        self.name, self.run, self.commit, report, idle, buffers, clock = parts
        self.figures = self.read_report(report)
        self.idle = self.read_report(idle)
        self.buffers = self.read_buffers(buffers)
        self.clock = self.read_clock(clock)

    @staticmethod
    def read_report(path):
        if not Path(path).is_file():
            fail(f"{path} is missing")
        figures = json.loads(Path(path).read_text()).get("figures")
        if not figures:
            fail(f"{path} has no figures")
        return figures

    @staticmethod
    def read_buffers(path):
        if not Path(path).is_file():
            fail(f"{path} is missing")
        with open(path, newline="") as handle:
            rows = {row["class"]: int(row["buffers"]) for row in csv.DictReader(handle, delimiter="\t")}
        for key in ("memory_input", "scan_link", "functional", "total"):
            if key not in rows:
                fail(f"{path} has no row {key}")
        return rows

    @staticmethod
    def read_clock(path):
        if not Path(path).is_file():
            fail(f"{path} is missing")
        found = {}
        for line in Path(path).read_text().splitlines():
            match = re.match(r"check: (insertion|skew)_clk_core_(SS|TT|FF)\s+\S+\s+(?:latest )?([\d.]+) ps", line)
            if match:
                found[(match.group(1), match.group(2))] = float(match.group(3))
        for kind in ("insertion", "skew"):
            for corner in CORNERS:
                if (kind, corner) not in found:
                    fail(f"{path} has no {kind} of clk_core at {corner}")
        return found

    def figure(self, key, idle=False):
        source = self.idle if idle else self.figures
        if key not in source:
            fail(f"the {self.name} report has no figure {key}")
        return float(source[key])


def table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda items: "  ".join(str(item).ljust(width) for item, width in zip(items, widths)).rstrip()
    return [f".. table:: {title}", "", "   " + rule, "   " + line(header), "   " + rule] + \
        ["   " + line(row) for row in rows] + ["   " + rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--side", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", action="append", default=[], help="a paragraph after the table")
    args = parser.parse_args()
    if len(args.side) != 2:
        fail("give two sides, before and after")
    before, after = (Side(text) for text in args.side)

    rows = []

    def add(label, get, unit, digits=1, sign=False):
        a, b = get(before), get(after)
        spec = f"{{:{'+' if sign else ''},.{digits}f}}"
        rows.append([label, spec.format(a) + unit, spec.format(b) + unit, f"{b - a:+,.{digits}f}" + unit])

    for key, label in (("memory_input", "hold buffers, memory inputs"), ("scan_link", "hold buffers, scan links"),
                       ("functional", "hold buffers, functional paths"), ("total", "hold buffers, all")):
        add(label, lambda side, key=key: side.buffers[key], "", 0)
    add("placed cells", lambda side: side.figure("placed_cells"), "", 0)
    add("cell area", lambda side: side.figure("cell_area_um2"), " um2", 1)
    add("leakage, TT", lambda side: side.figure("leakage_power_mw"), " mW", 3)
    add("standard-cell power, workload, TT",
        lambda side: side.figure("power_mw") - side.figure("macro_power_mw"), " mW", 2)
    add("total power, workload, TT", lambda side: side.figure("power_mw"), " mW", 2)
    add("standard-cell power, idle, TT",
        lambda side: side.figure("power_mw", True) - side.figure("macro_power_mw", True), " mW", 2)
    add("total power, idle, TT", lambda side: side.figure("power_mw", True), " mW", 2)
    for mode in ("func", "shift"):
        for check in ("setup", "hold"):
            for corner in CORNERS:
                add(f"{check} slack, {mode}, {corner}",
                    lambda side, key=f"{check}_slack_{mode}_{corner}_ns": side.figure(key) * 1000, " ps", 1, True)
    for corner in CORNERS:
        add(f"clk_core skew, {corner}", lambda side, corner=corner: side.clock[("skew", corner)], " ps")
    for corner in CORNERS:
        add(f"clk_core insertion, {corner}", lambda side, corner=corner: side.clock[("insertion", corner)], " ps")

    title = "H3 Hold recovery, before and after"
    lines = [".. " + "=" * 75, f".. {Path(args.out).name}: hold recovery, before and after", ".. " + "=" * 75, "",
             "=" * len(title), title, "=" * len(title), "",
             "This record is written by ``scripts/recovery_record.py`` from sign-off's",
             "reports of the whole run and of the idle-power run, the hold buffer",
             "table of ``scripts/count_hold_buffers.tcl`` and the log of",
             "``make check-clock`` for each layout. An edit by hand is lost at the",
             "next run. The sides are:", ""]
    for side in (before, after):
        lines.append(f"- {side.name}: commit {side.commit}, sign-off run {side.run}.")
    lines += ["",
              "Power is sign-off's ``power`` figure at TT over the workload run, and the",
              "idle figures come from the same check on the window of ``make power-idle``.",
              "Standard-cell power is the total less the memories' specified power. Skew",
              "and insertion are ``make check-clock``'s: the latest sink, and the spread",
              "of the midpoint arrivals.", ""]
    lines += table("Before and after", ["Figure", before.name, after.name, "Change"], rows)
    for note in args.note:
        lines += [note, ""]
    Path(args.out).write_text("\n".join(lines).rstrip() + "\n")
    print(f"recovery_record: wrote {args.out}")


if __name__ == "__main__":
    main()
