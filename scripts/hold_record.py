#!/usr/bin/env python3
# ============================================================================
# hold_record.py: hold records from the endpoint tables of hold_endpoints.tcl
# ============================================================================
"""Write the hold records under runs/ from endpoint tables.

diagnose: endpoints of the clock-tree stage, before any hold repair, short
of the repair margin: counts by kind, and for the scan links what the two
flops' clocks share.

correlate: the flow's hold slack on its own extraction against sign-off's
(OUT/timing/func/CORNER/sta.tsv), endpoint by endpoint, over the worst
endpoints of each kind by sign-off's slack; the most optimism is read on
those under the bound, where hold binds.

    hold_record.py diagnose --table T.tsv --margin PS --commit C --out R.rst
    hold_record.py correlate --flow CORNER=T.tsv.. --signoff CORNER=DIR.. \
        --worst 200 --bound 40 --commit C --run RUN --out R.rst

An edit by hand is lost at the next run.
"""

import argparse
import csv
import math
import statistics
import sys
from pathlib import Path

KINDS = ("SI", "D", "memory", "SE", "gate", "other")
KIND_NAMES = {"SI": "scan inputs (SI)", "D": "data inputs (D)", "memory": "memory inputs",
              "SE": "scan enables (SE)", "gate": "clock gate enables", "other": "other pins"}


def fail(message):
    print(f"hold_record: {message}")
    sys.exit(1)


def read_table(path):
    """Rows of an endpoint table, numbers converted."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no endpoint")
    for row in rows:
        try:
            for key in ("slack_ps", "requirement_ps", "capture_ps", "crpr_ps", "skew_ps", "distance_um"):
                row[key] = float(row[key])
            for key in ("common_drivers", "launch_drivers", "capture_drivers"):
                row[key] = int(row[key])
        except (KeyError, ValueError) as error:
            fail(f"{path}: unreadable row {row.get('endpoint')}: {error}")
        if row["kind"] not in KINDS:
            fail(f"{path}: unknown kind {row['kind']}")
    return rows


def table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(item).ljust(width) for item, width in zip(header, widths)))
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    lines.append("   " + rule)
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def head(name, title, lines):
    bar = "=" * len(title)
    about = title.split(" ", 1)[1]
    return [".. " + "=" * 75, f".. {name}.rst: {about[0].lower() + about[1:]}", ".. " + "=" * 75, "",
            bar, title, bar, ""] + lines


def mean(values):
    return f"{statistics.mean(values):+.1f}" if values else "-"


# ----------------------------------------------------------------------------
# Diagnosis
# ----------------------------------------------------------------------------
def link_class(row):
    if row["launch_leaf"] == row["capture_leaf"]:
        return "one leaf"
    if row["launch_gate"] == row["capture_gate"]:
        return "one clock gate, two leaves"
    return "two clock gates or none shared"


def diagnose(args):
    rows = read_table(args.table)
    margin = args.margin
    short = [row for row in rows if row["slack_ps"] < margin]
    lines = [
        f"This record is written by ``make hold-diagnosis`` (``scripts/hold_record.py``)",
        f"from the clock-tree stage of commit {args.commit}: the tree is built and setup",
        "repaired, the scan chains are still in their placement order and no hold",
        "repair has run. Wires are estimated from the placement, the fast corner",
        f"is loaded alone, and an endpoint counts when its hold slack is under the",
        f"repair margin of {margin:.0f} ps. An edit by hand is lost at the next run.",
        "",
    ]
    lines += heading("1 Endpoints short of the margin", "=")
    counts = []
    for kind in KINDS:
        members = [row for row in rows if row["kind"] == kind]
        if not members:
            continue
        under = [row for row in members if row["slack_ps"] < margin]
        under_zero = [row for row in members if row["slack_ps"] < 0]
        counts.append([KIND_NAMES[kind], f"{len(members):,}", f"{len(under):,}", f"{len(under_zero):,}",
                       f"{min(row['slack_ps'] for row in members):+.1f}"])
    lines += ["The endpoints read (those under the table's bound) are counted by kind in",
              "the following table.", ""]
    lines += table("Endpoints by kind", ["Kind", "Read", f"Under {margin:.0f} ps", "Under 0 ps", "Worst ps"], counts)

    lines += heading("2 Scan links", "=")
    links = [row for row in rows if row["kind"] == "SI" and row["start"] != "port"]
    classes = ("one leaf", "one clock gate, two leaves", "two clock gates or none shared")
    body = []
    for name in classes:
        members = [row for row in links if link_class(row) == name]
        under = [row for row in members if row["slack_ps"] < margin]
        if not members:
            body.append([name, "0", "0", "-", "-", "-", "-", "-", "-"])
            continue
        body.append([name, f"{len(members):,}", f"{len(under):,}", mean([r["slack_ps"] for r in members]),
                     f"{statistics.mean(r['capture_ps'] for r in members):.1f}",
                     mean([r["skew_ps"] for r in members]), mean([r["crpr_ps"] for r in members]),
                     mean([r["requirement_ps"] for r in members]), f"{statistics.mean(r['distance_um'] for r in members):.1f}"])
    lines += ["A scan link joins two flops. The links read are split by what the two",
              "clock paths share: the leaf driver, else the clock gate. Capture is the",
              "capturing flop's clock arrival at FF, skew the timer's clock skew of the",
              "check between the launching and the capturing clock pin, CRPR the",
              "common-path credit, and the hold time the SI pin's requirement. The means",
              "are given in the following table.", ""]
    lines += table("Scan links by shared clock path", ["Link", "Read", f"Under {margin:.0f} ps", "Slack ps",
                                                       "Capture ps", "Skew ps", "CRPR ps", "Hold time ps", "Wire um"], body)
    by_common = {}
    for row in links:
        if row["slack_ps"] >= margin:
            continue
        apart = row["capture_drivers"] - row["common_drivers"]
        by_common[apart] = by_common.get(apart, 0) + 1
    lines += ["Among the links under the margin, the capture clock's drivers below the",
              "last one that both paths share are counted in the following table (0: one",
              "leaf).", ""]
    lines += table("Links under the margin by drivers apart",
                   ["Drivers apart", "Links"], [[str(key), f"{value:,}"] for key, value in sorted(by_common.items())])

    lines += heading("3 Data and memory inputs", "=")
    data = [row for row in short if row["kind"] == "D"]
    from_ports = [row for row in data if row["start"] == "port"]
    memory = [row for row in short if row["kind"] == "memory"]
    lines += [f"Of the {len(data):,} data inputs under the margin, {len(from_ports):,} start at an input",
              "port, whose specified least input delay is 0 ps from the mean clock arrival."]
    memory_read = [row for row in rows if row["kind"] == "memory"]
    if memory:
        lines += [f"Of the {len(memory):,} memory inputs under the margin, the mean hold requirement is",
                  f"{statistics.mean(r['requirement_ps'] for r in memory):.1f} ps."]
    elif memory_read:
        lines += [f"No memory input is under the margin; the worst of the {len(memory_read):,} read has",
                  f"{min(r['slack_ps'] for r in memory_read):+.1f} ps against a hold requirement of",
                  f"{max(r['requirement_ps'] for r in memory_read):.1f} ps."]
    lines.append("")
    Path(args.out).write_text("\n".join(head(Path(args.out).stem, "H1 Hold before repair", lines)).rstrip() + "\n")
    print(f"hold_record: wrote {args.out} ({len(short)} endpoints under {margin} ps)")


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------
def signoff_slacks(folder):
    path = Path(folder) / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        parts = line.split("\t")
        if parts[0] == "slack" and len(parts) >= 6 and parts[1] == "min" and parts[2] == "hold":
            try:
                found[parts[5]] = float(parts[4]) * 1000.0
            except ValueError:
                fail(f"{path}: unreadable slack line {line[:80]}")
    if not found:
        fail(f"{path} holds no hold slack")
    return found


def correlate(args):
    flows = dict(item.split("=", 1) for item in args.flow)
    signoffs = dict(item.split("=", 1) for item in args.signoff)
    if sorted(flows) != sorted(signoffs):
        fail("the flow's and sign-off's corners differ")
    lines = [
        "This record is written by ``make hold-correlation`` (``scripts/hold_record.py``).",
        f"It compares the flow's hold slack on the final layout of commit {args.commit},",
        "timed on the flow's own extraction with one corner loaded, with sign-off's",
        f"hold slack of run {args.run} on the same layout, endpoint by endpoint. For each",
        f"kind the worst {args.worst} endpoints by sign-off's slack are compared. An edit",
        "by hand is lost at the next run.",
        "",
    ]
    worst_gap = -math.inf
    bound_count = [0]
    for section, corner in enumerate(sorted(flows), start=1):
        rows = read_table(flows[corner])
        theirs = signoff_slacks(signoffs[corner])
        missing = [row["endpoint"] for row in rows if row["endpoint"] not in theirs]
        if len(missing) > len(rows) // 100:
            fail(f"{corner}: {len(missing)} of the flow's endpoints are not in sign-off's table")
        body = []
        for kind in KINDS:
            members = sorted((row for row in rows if row["kind"] == kind and row["endpoint"] in theirs),
                             key=lambda row: theirs[row["endpoint"]])[:args.worst]
            if not members:
                continue
            gaps = [row["slack_ps"] - theirs[row["endpoint"]] for row in members]
            binding = [gap for gap, row in zip(gaps, members) if theirs[row["endpoint"]] < args.bound]
            if binding:
                worst_gap = max(worst_gap, max(binding))
                bound_count[0] += len(binding)
            body.append([KIND_NAMES[kind], f"{len(members):,}", f"{theirs[members[0]['endpoint']]:+.1f}",
                         f"{min(row['slack_ps'] for row in members):+.1f}", f"{min(gaps):+.1f}",
                         f"{statistics.mean(gaps):+.1f}", f"{max(gaps):+.1f}"])
        lines += heading(f"{section} {corner}", "=")
        lines += [f"The flow's slack less sign-off's at {corner}, by kind, is given in the",
                  "following table (positive: the flow saw more slack).", ""]
        lines += table(f"Flow against sign-off, hold at {corner}",
                       ["Kind", "Endpoints", "Sign-off worst ps", "Flow worst ps", "Least ps", "Mean ps", "Most ps"], body)
        if missing:
            lines += [f"{len(missing)} of the flow's endpoints are not in sign-off's table and are left out.", ""]
    lines += heading(f"{len(flows) + 1} Margin", "=")
    if not bound_count[0]:
        fail(f"no compared endpoint has less than {args.bound:.0f} ps of hold slack at sign-off")
    lines += [f"A margin matters only where hold binds. Among the compared endpoints whose",
              f"sign-off slack is under {args.bound:.0f} ps ({bound_count[0]:,} of them), the flow saw at most",
              f"{worst_gap:.1f} ps more hold slack than sign-off.", ""]
    Path(args.out).write_text("\n".join(head(Path(args.out).stem, "H2 Hold slack, flow against sign-off", lines)).rstrip() + "\n")
    print(f"hold_record: wrote {args.out} (most optimism {worst_gap:.1f} ps)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("diagnose")
    one.add_argument("--table", required=True)
    one.add_argument("--margin", type=float, required=True)
    one.add_argument("--commit", required=True)
    one.add_argument("--out", required=True)
    two = commands.add_parser("correlate")
    two.add_argument("--flow", nargs="+", required=True)
    two.add_argument("--signoff", nargs="+", required=True)
    two.add_argument("--worst", type=int, default=200)
    two.add_argument("--bound", type=float, default=40.0)
    two.add_argument("--commit", required=True)
    two.add_argument("--run", required=True)
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    diagnose(args) if args.command == "diagnose" else correlate(args)


if __name__ == "__main__":
    main()
