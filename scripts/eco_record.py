#!/usr/bin/env python3
# ============================================================================
# eco_record.py: cell accounting of an ECO against its layouts
# ============================================================================
"""Compare the cells of an ECO's final DEF with those of its start.

Every cell that was added, removed, resized or moved, fill aside, must
stand in the ECO's record (eco_patch.tcl's table) with the same action and
master, and every cell that the record adds or removes must show so in the
layouts. Fill is counted apart. Prints a summary by role and master.

    eco_record.py --start START.def --final FINAL.def --record ECO.tsv --config config.tcl
"""

import argparse
import collections
import re
import subprocess
import sys

FILL_REACH = 4000

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\w+) ;", re.M)


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_record.py: no COMPONENTS section in {path}")
    section = text[start:end]
    found = {match.group(1).replace("\\", ""): match.groups()[1:] for match in COMPONENT.finditer(section)}
    declared = int(re.match(r"\nCOMPONENTS (\d+)", section).group(1))
    if len(found) != declared:
        sys.exit(f"eco_record.py: {path} declares {declared} components, {len(found)} read")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    fill = set(subprocess.run(["tclsh"], input=f"source {args.config}; puts $fill_masters", capture_output=True,
                              text=True, check=True).stdout.split())
    if not fill:
        sys.exit("eco_record.py: no fill masters in the configuration")
    start = components(args.start)
    final = components(args.final)

    changes = {}
    for name, (master, x, y, orient) in final.items():
        if name not in start:
            changes[name] = ("add", master)
        elif start[name][0] != master:
            changes[name] = ("resize", master)
        elif start[name][1:] != (x, y, orient):
            changes[name] = ("move", master)
    for name, (master, *_) in start.items():
        if name not in final:
            changes[name] = ("remove", master)

    rows = [line.split("\t") for line in open(args.record).read().splitlines()[1:] if line]
    recorded = {}
    roles = {}
    for row in rows:
        if len(row) != 4:
            sys.exit(f"eco_record.py: unreadable record line {row}")
        action, name, master, role = row
        if action in ("add", "remove", "resize", "move"):
            recorded[name] = (action, master)
            roles[name] = role

    failures = []
    new_cells = [(int(final[name][1]), int(final[name][2])) for name, entry in recorded.items() if entry[0] == "add"]
    fill_changes = 0
    for name, (action, master) in sorted(changes.items()):
        start_master = start[name][0] if name in start else master
        if master in fill and start_master in fill:
            # Fill is taken from under new cells and filled again in the gaps
            # beside them, under names of its own, so it is held to the rows
            # and reach of the new cells alone.
            fill_changes += 1
            place = start[name] if name in start else final[name]
            x, y = int(place[1]), int(place[2])
            if not any(y == new_y and abs(x - new_x) <= FILL_REACH for new_x, new_y in new_cells):
                failures.append(f"fill {name} changed ({action}) away from every new cell")
            continue
        if recorded.get(name) != (action, master):
            failures.append(f"{action} {name} ({master}) is not in the record as such")
    for name, entry in sorted(recorded.items()):
        if entry[1] in fill and entry[0] == "remove":
            if name in final and final[name] == start.get(name):
                failures.append(f"the record's removed fill {name} is unchanged in the layouts")
        elif changes.get(name) != entry:
            failures.append(f"the record's {entry[0]} {name} ({entry[1]}) is not in the layouts")

    summary = collections.Counter((entry[0], roles[name], entry[1]) for name, entry in recorded.items())
    for (action, role, master), count in sorted(summary.items()):
        print(f"eco_record: {action:<7} {count:3d}  {master:<24} {role}")
    print(f"eco_record: {fill_changes} fill cells changed in all, each in a row of a new cell")
    for failure in failures:
        print(f"eco_record: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"eco_record: each of {len(recorded)} recorded cells is in the layouts, and nothing else changed")


if __name__ == "__main__":
    main()
