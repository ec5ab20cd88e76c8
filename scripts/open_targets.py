#!/usr/bin/env python3
# ============================================================================
# open_targets.py: a check's failed items against the listed open targets
# ============================================================================
"""Decide a check whose only failures are listed own targets.

A check log holds lines 'check: ITEM  pass|FAIL ...'. The list holds one
row per open own target: layout, check, item, best figure and reason. The
check passes when it printed a verdict for every item, every failed item is
listed for this layout and check, and every listed item did fail; a listed
item that passes must be taken off the list. Only items named as the
check's own targets may be listed.

    open_targets.py --log LOG --layout NAME --check NAME --list FILE
"""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^check: (\S+)\s+(pass|FAIL)\b")
OWN = re.compile(r"_target_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--list", required=True, type=Path)
    args = parser.parse_args()

    for path in (args.log, args.list):
        if not path.is_file():
            sys.exit(f"open_targets.py: {path} is missing")
    results = {}
    for line in args.log.read_text().splitlines():
        match = LINE.match(line)
        if match:
            results.setdefault(match.group(1), set()).add(match.group(2))
    if not results:
        sys.exit(f"open_targets.py: no check lines in {args.log}")
    ends = re.findall(r"^(?:check: (\d+) failures|clock check passed)$", args.log.read_text(), re.M)
    if not ends:
        sys.exit(f"open_targets.py: {args.log} has no closing verdict, so the check did not finish")

    listed = {}
    for number, line in enumerate(args.list.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"open_targets.py: {args.list} line {number} does not have five fields")
        layout, check, item, figure, reason = fields
        if not OWN.search(item):
            sys.exit(f"open_targets.py: {args.list} line {number}: {item} is not an own target and cannot be listed")
        if (layout, check) == (args.layout, args.check):
            listed[item] = (figure, reason)

    failed = sorted(item for item, verdicts in results.items() if "FAIL" in verdicts)
    unlisted = [item for item in failed if item not in listed]
    stale = [item for item in listed if item not in failed]
    for item in failed:
        if item in listed:
            print(f"open_targets: {item} missed, listed open (best {listed[item][0]}: {listed[item][1]})")
    for item in unlisted:
        print(f"open_targets: FAIL {item} failed and is not listed in {args.list}")
    for item in stale:
        print(f"open_targets: FAIL {item} is listed in {args.list} but did not fail; take it off the list")
    if unlisted or stale:
        sys.exit(1)
    print(f"open_targets: {args.check} on {args.layout}: {len(results)} items, {len(failed)} listed open targets missed, no other failure")


if __name__ == "__main__":
    main()
