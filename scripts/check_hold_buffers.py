#!/usr/bin/env python3
# ============================================================================
# check_hold_buffers.py: hold buffers by class against their targets
# ============================================================================

import argparse
import sys
from pathlib import Path

CLASSES = ("memory_input", "scan_link", "functional")
ROWS = CLASSES + ("functional_from_port", "functional_from_register", "mixed_cone", "total")
NAMES = {"memory_input": "at memory inputs", "scan_link": "on scan links", "functional": "on functional paths"}


def fail(message):
    print(f"check_hold_buffers: {message}")
    sys.exit(1)


def read_counts(path):
    """Counts of scripts/count_hold_buffers.tcl, every row present once."""
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "class\tbuffers":
        fail(f"{path}: the header is not class, buffers")
    counts = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in ROWS or fields[0] in counts or not fields[1].isdigit():
            fail(f"{path}:{number}: unreadable line '{line}'")
        counts[fields[0]] = int(fields[1])
    missing = [row for row in ROWS if row not in counts]
    if missing:
        fail(f"{path}: no row for {', '.join(missing)}")
    if sum(counts[name] for name in CLASSES) != counts["total"]:
        fail(f"{path}: the classes do not add up to the total of {counts['total']}")
    return counts


def read_targets(items):
    targets = {}
    for item in items:
        name, _, value = item.partition("=")
        if name not in CLASSES or name in targets or not value.isdigit():
            fail(f"target {item} is not CLASS=COUNT with a class of {', '.join(CLASSES)}")
        targets[name] = int(value)
    if sorted(targets) != sorted(CLASSES):
        fail(f"targets for {', '.join(CLASSES)} are needed, given {', '.join(targets) or 'none'}")
    return targets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True, type=Path, help="table of scripts/count_hold_buffers.tcl")
    parser.add_argument("targets", nargs="+", metavar="CLASS=COUNT", help="most buffers of each class")
    args = parser.parse_args()

    targets = read_targets(args.targets)
    counts = read_counts(args.counts)

    failures = 0
    for name in CLASSES:
        ok = counts[name] <= targets[name]
        detail = f"{counts[name]} buffers {NAMES[name]}, at most {targets[name]} (own target)"
        if name == "functional":
            detail += f", {counts['functional_from_port']} from ports and {counts['functional_from_register']} from registers"
        print(f"check: {'hold_target_' + name:<28} {'pass' if ok else 'FAIL'}  {detail}")
        failures += not ok
    print(f"check_hold_buffers: {counts['total']} hold buffers, {counts['mixed_cone']} reach endpoints of more than one class")
    print(f"check: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
