#!/usr/bin/env python3
# ============================================================================
# endpoint_record.py: failing endpoints by class, as a run record
# ============================================================================

import argparse
import collections
import csv
import re
import sys
import textwrap


def unit(pin, master):
    """Register, memory, gate or port of a pin, bit indices folded."""
    if master == "port":
        return "port " + re.sub(r"\[\d+\]", "[*]", pin)
    name = re.sub(r"\$_[A-Z0-9_]+_", "", pin.rsplit("/", 1)[0])
    name = re.sub(r"\[\d+\]", "[*]", name)
    if master.startswith("fake"):
        return name + " (memory)"
    if master.startswith("ICG"):
        return name + " (clock gate)"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="endpoint table of scripts/endpoint_slacks.tcl")
    parser.add_argument("--layout", required=True, help="what was timed, in words")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"endpoint_record.py: {args.table} lists no endpoint")
    classes = collections.defaultdict(list)
    near_classes = collections.defaultdict(list)
    for row in rows:
        slack = float(row["slack_ps"])
        key = (unit(row["start"], row["start_master"]), unit(row["end"], row["end_master"]))
        (classes if slack < 0 else near_classes)[key].append(slack)
    failing = sum(len(slacks) for slacks in classes.values())
    near = sum(len(slacks) for slacks in near_classes.values())

    def table(title, groups):
        ordered = sorted(groups.items(), key=lambda item: min(item[1]))
        width_start = max(len(f"``{start}``") for (start, _), _ in ordered)
        width_end = max(len(f"``{end}``") for (_, end), _ in ordered)
        rule = f"   {'=' * 3}  {'=' * width_start}  {'=' * width_end}  {'=' * 9}  {'=' * 8}"
        text = [f".. table:: {title}", "", rule,
                f"   {'#':<3}  {'Start':<{width_start}}  {'End':<{width_end}}  {'Endpoints':<9}  {'Worst ps':<8}", rule]
        for number, ((start, end), slacks) in enumerate(ordered, 1):
            text.append(f"   {number:<3}  {'``' + start + '``':<{width_start}}  {'``' + end + '``':<{width_end}}  "
                        f"{len(slacks):<9}  {min(slacks):<+8.1f}".rstrip())
        return text + [rule, ""]
    lines = [
        ".. " + "=" * 75,
        ".. N1_endpoints_833.rst: failing endpoints of release 1.2 at 833 ps",
        ".. " + "=" * 75,
        "",
        "=" * 58,
        "N1 Endpoints of release 1.2's layout at the 1.2 GHz grade",
        "=" * 58,
        "",
        *textwrap.wrap(
            "This record is written by ``make endpoint-count`` (``scripts/endpoint_slacks.tcl`` and "
            "``scripts/endpoint_record.py``), and an edit by hand is lost at the next run. "
            f"It times {args.layout} at SS, with the SPEF of its final stage, the functional constraints "
            "of the 1.2 GHz grade (833 ps) and propagated clocks, and takes the worst setup path of every "
            "endpoint.", 78),
        "",
        *textwrap.wrap(
            f"{failing} endpoints fail, and {near} more have less than 20 ps of slack. The endpoints are "
            "grouped below by the register, memory or port that starts and ends their worst path, bit "
            "indices folded, worst class first.", 78),
        "",
    ]
    lines += table("Failing endpoints by class, setup at SS, 833 ps", classes)
    lines += ["The endpoints that meet 833 ps with less than 20 ps to spare are grouped alike in the",
              "following table.", ""]
    lines += table("Endpoints with 0 to 20 ps of slack by class, setup at SS, 833 ps", near_classes)
    memory_ends = [row for row in rows if row["end_master"].startswith("fake") and float(row["slack_ps"]) >= 0]
    if memory_ends:
        width = max(len(f"``{row['end']}``") for row in memory_ends)
        width_start = max(len(f"``{row['start']}``") for row in memory_ends)
        rule = f"   {'=' * width_start}  {'=' * width}  {'=' * 8}"
        lines += ["The memory inputs among them are listed one by one in the following table.", "",
                  ".. table:: Memory inputs with 0 to 20 ps of slack, setup at SS, 833 ps", "", rule,
                  f"   {'Start':<{width_start}}  {'End':<{width}}  Slack ps", rule]
        for row in sorted(memory_ends, key=lambda row: float(row["slack_ps"])):
            lines.append(f"   {'``' + row['start'] + '``':<{width_start}}  {'``' + row['end'] + '``':<{width}}  "
                         f"{float(row['slack_ps']):+.1f}")
        lines += [rule, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"endpoint_record.py: {failing} failing endpoints in {len(classes)} classes, {args.out} written")


if __name__ == "__main__":
    main()
