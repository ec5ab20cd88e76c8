#!/usr/bin/env python3
# ============================================================================
# liberty_arcs.py: port arcs of two timing views side by side
# ============================================================================
"""Compare the timing arcs of chosen ports in two Liberty views.

For each port group (a bus or a single pin) and arc kind it prints the
worst value of each view (the largest setup requirement or clock-to-output
delay, the largest hold requirement) and their difference, as an RST table.

    liberty_arcs.py BASE.lib OTHER.lib --ports haddr hwdata ... [--names A B]
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.M)
TIMING = re.compile(r"timing\(\)\s*\{(.*?)\n\s{6}\}", re.S)
TABLE = re.compile(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\((.*?)\);", re.S)
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}


def arcs(path, ports):
    """Return {(group, kind): worst value in ps} for the ports asked."""
    text = Path(path).read_text()
    starts = [(match.start(), match.group(1)) for match in PIN.finditer(text)] + [(len(text), None)]
    found = defaultdict(list)
    for (start, name), (end, _) in zip(starts, starts[1:]):
        group = name.split("[")[0]
        if group not in ports:
            continue
        for timing in TIMING.finditer(text[start:end]):
            body = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if kind is None or kind.group(1) not in KINDS:
                continue
            values = [float(value) for table in TABLE.finditer(body)
                      for value in re.findall(r"-?\d+(?:\.\d+)?", table.group(2))]
            if not values:
                sys.exit(f"liberty_arcs.py: an arc of {name} in {path} has no table")
            found[(group, KINDS[kind.group(1)])].append(max(values))
    missing = [port for port in ports if not any(key[0] == port for key in found)]
    if missing:
        sys.exit(f"liberty_arcs.py: no arcs of {' '.join(missing)} in {path}")
    return {key: max(values) for key, values in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--names", nargs=2, default=["base", "other"])
    args = parser.parse_args()

    base = arcs(args.base, args.ports)
    other = arcs(args.other, args.ports)
    if set(base) != set(other):
        sys.exit(f"liberty_arcs.py: the views have different arcs: {sorted(set(base) ^ set(other))}")
    rows = [("Port", "Arc", f"{args.names[0]} (ps)", f"{args.names[1]} (ps)", "Difference (ps)")]
    for port in args.ports:
        for kind in ("setup", "hold", "clock to output"):
            if (port, kind) in base:
                rows.append((port, kind, f"{base[(port, kind)]:.1f}", f"{other[(port, kind)]:.1f}",
                             f"{other[(port, kind)] - base[(port, kind)]:+.1f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    rule = "   " + "  ".join("=" * width for width in widths)
    print(rule)
    print(("   " + "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths))).rstrip())
    print(rule)
    for row in rows[1:]:
        print(("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
