#!/usr/bin/env python3
# ============================================================================
# memory_hold.py: memory-input hold buffers by endpoint and cause
# ============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("FF", "SS")

# Pin groups of the two memories, by bus name.
GROUPS = {
    "wd_in": "write data", "wdata_in": "write data", "wmask_in": "write mask",
    "addr_in": "address", "raddr_in": "read address", "waddr_in": "write address",
    "ce_in": "enable", "we_in": "write enable", "ren_in": "read enable", "wen_in": "write enable",
}

# Causes in the order they are tested: the start of the worst hold path
# through the buffer and the pin group it ends at.
CAUSES = [
    ("a", "denominator add", re.compile(r"u_accumulate\.denominator_q\[|u_exponent\.weight_denominator\["), {"wdata_in"}),
    ("b", "sum write", re.compile(r"u_accumulate\.sum_q\["), {"wd_in"}),
]
OTHER = ("c", "other")


def fail(message):
    print(f"memory_hold: {message}")
    sys.exit(1)


def read_table(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, ValueError):
        fail(f"{path}: unreadable {key} in row {row.get('endpoint') or row.get('buffer')}")


def chain(text, path):
    """Hold buffers of a path as (name, delay ps), in path order."""
    if text == "-":
        return []
    items = []
    for item in text.split(","):
        name, _, delay = item.partition(":")
        try:
            items.append((name, float(delay)))
        except ValueError:
            fail(f"{path}: unreadable hold buffer {item}")
    return items


def signoff_slacks(folder):
    """Sign-off's hold slack in ps at every endpoint that its table lists."""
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


def memory_name(instance):
    bank = re.search(r"g_bank\[(\d+)\]", instance)
    table = re.search(r"g_macro\[(\d+)\]", instance)
    if instance.startswith("u_sum_memory") and bank:
        return f"sum bank {bank.group(1)}"
    if instance.startswith("u_voxel_table") and table:
        return f"voxel table {table.group(1)}"
    return instance


def split_pin(endpoint):
    instance, _, pin = endpoint.rpartition("/")
    return instance, pin.split("[")[0]


def cause_of(start, buses):
    for key, label, pattern, groups in CAUSES:
        if pattern.search(start) and buses <= groups:
            return key, label
    return OTHER


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [f".. table:: {title}", "", "   " + rule, "   " + line(header), "   " + rule] + \
        ["   " + line(row) for row in rows] + ["   " + rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path, help="folder of memory_hold_CORNER_*.tsv")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder (timing/func/CORNER)")
    parser.add_argument("--target", required=True, type=float, help="hold repair target, ps")
    parser.add_argument("--layout", required=True, help="the layout timed, in words")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Units: a buffer, or buffers in series, before one memory input
    # ------------------------------------------------------------------------
    buffers = {}
    units = {}
    fallback = defaultdict(int)
    for corner in CORNERS:
        pins_path = args.reports / f"memory_hold_{corner}_pins.tsv"
        buffers_path = args.reports / f"memory_hold_{corner}_buffers.tsv"
        pins = {row["endpoint"]: row for row in read_table(pins_path)}
        theirs = signoff_slacks(args.signoff / "timing" / "func" / corner)
        units[corner] = {}
        for row in read_table(buffers_path):
            name = row["buffer"]
            if not name.startswith("hold"):
                fail(f"{buffers_path}: {name} is not a hold buffer")
            if row["endpoint"] not in pins:
                fail(f"{buffers_path}: {row['endpoint']} is not a memory input of {pins_path}")
            links = chain(row["hold_buffers"], buffers_path)
            if name not in [item[0] for item in links]:
                fail(f"{buffers_path}: {name} is not on its own path")
            through = number(row, "slack_ps", buffers_path)
            worst = number(pins[row["endpoint"]], "slack_ps", pins_path)
            key = (row["endpoint"], tuple(item[0] for item in links))
            if key not in units[corner]:
                # Sign-off lists the worst path of each input only, so its slack
                # stands for the unit when the path through the buffers is it.
                if abs(through - worst) <= 0.05 and row["endpoint"] in theirs:
                    slack, source = theirs[row["endpoint"]], "sign-off"
                else:
                    slack, source = through, "flow"
                    fallback[corner] += 1
                delay = sum(item[1] for item in links)
                units[corner][key] = {"endpoint": row["endpoint"], "links": links, "delay": delay, "with": slack,
                                      "without": slack - delay, "source": source, "members": [],
                                      "logic": int(number(row, "logic", buffers_path))}
            units[corner][key]["members"].append(name)
            memories = [split_pin(pin) for pin in row["memory_inputs"].split(",") if pin]
            if not memories:
                fail(f"{buffers_path}: {name} reaches no memory input")
            entry = buffers.setdefault(name, {"corners": {}})
            entry["corners"][corner] = units[corner][key]
            if corner == "FF":
                entry["memories"] = sorted({memory_name(instance) for instance, _ in memories})
                entry["buses"] = {bus for _, bus in memories}
                entry["start"] = row["start"]
                entry["cause"] = cause_of(row["start"], entry["buses"])
    missing = [name for name, entry in buffers.items() if set(entry["corners"]) != set(CORNERS) or "cause" not in entry]
    if missing:
        fail(f"hold buffers not found at both corners: {', '.join(sorted(missing)[:5])}")
    total = len(buffers)

    # Every memory input whose worst path carries hold buffers, all of them
    # taken out at once.
    inputs = {}
    for corner in CORNERS:
        pins_path = args.reports / f"memory_hold_{corner}_pins.tsv"
        theirs = signoff_slacks(args.signoff / "timing" / "func" / corner)
        slacks = []
        for row in read_table(pins_path):
            links = chain(row["hold_buffers"], pins_path)
            if not links:
                continue
            slack = theirs.get(row["endpoint"], number(row, "slack_ps", pins_path))
            slacks.append(slack - sum(delay for _, delay in links))
        if not slacks:
            fail(f"{pins_path}: no memory input has a hold buffer on its worst path")
        inputs[corner] = slacks

    # A unit's own buffers are those whose worst path it is; the others on
    # its path are counted in another unit and stay when its own go.
    for corner in CORNERS:
        for unit in units[corner].values():
            own = sum(delay for name, delay in unit["links"] if name in unit["members"])
            unit["without_own"] = unit["with"] - own

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    lines = [f"Hold buffers whose fanout reaches a memory input on {args.layout}: {total}.",
             f"Sign-off: {args.signoff}. Repair target: {args.target:.0f} ps.", ""]

    by_endpoint = defaultdict(list)
    for name, entry in buffers.items():
        memories = entry["memories"]
        where = memories[0] if len(memories) == 1 else "shared by " + ", ".join(memories)
        group = ", ".join(sorted({GROUPS.get(bus, bus) + f" ({bus})" for bus in entry["buses"]}))
        by_endpoint[(where, group)].append(name)
    rows = [[where, group, len(names)] for (where, group), names in sorted(by_endpoint.items())]
    lines += ["Buffers by endpoint:", ""]
    lines += table("Memory-input hold buffers by endpoint", ["Memory", "Pin group", "Buffers"], rows + [["total", "", total]])

    header = ["Cause", "Buffers", "Units", "Logic cells"]
    for corner in CORNERS:
        header += [f"{corner} with ps", f"{corner} without ps", f"{corner} under 0", f"{corner} under {args.target:.0f}"]
    rows = []
    for key, label in [(key, label) for key, label, _, _ in CAUSES] + [OTHER]:
        names = [name for name, entry in buffers.items() if entry["cause"][0] == key]
        if not names:
            rows.append([f"({key}) {label}", 0, 0, "-"] + ["-"] * 4 * len(CORNERS))
            continue
        row = [f"({key}) {label}", len(names)]
        first = True
        for corner in CORNERS:
            members = {id(buffers[name]["corners"][corner]): buffers[name]["corners"][corner] for name in names}.values()
            if first:
                logic = sorted({unit["logic"] for unit in members})
                row += [len(members), f"{logic[0]}" if len(logic) == 1 else f"{logic[0]}-{logic[-1]}"]
                first = False
            row += [f"{min(unit['with'] for unit in members):+.1f}", f"{min(unit['without'] for unit in members):+.1f}",
                    sum(unit["without"] < 0 for unit in members), sum(unit["without"] < args.target for unit in members)]
        rows.append(row)
    lines += ["Buffers by cause. A unit is the chain of hold buffers on the worst hold",
              "path through a buffer to a memory input, and each buffer is counted in",
              "the unit of its own worst path. Slack with is the worst of the units,",
              "slack without is the worst less the whole chain, and the units under",
              "each bound are counted without their chains:", ""]
    lines += table("Memory-input hold buffers by cause", header, rows)

    header = ["Endpoint", "Cause", "Hold buffers", "FF own ps"]
    for corner in CORNERS:
        header += [f"{corner} chain ps", f"{corner} with ps", f"{corner} without ps"]
    rows = []
    for key, unit in sorted(units["FF"].items(), key=lambda item: item[1]["without"]):
        cause = buffers[unit["members"][0]]["cause"]
        names = " ".join(name if name in unit["members"] else f"({name})" for name, _ in unit["links"])
        row = [f"``{unit['endpoint']}``", f"({cause[0]})", names, f"{unit['without_own']:+.1f}"]
        for corner in CORNERS:
            other = buffers[unit["members"][0]]["corners"][corner]
            mark = "" if other["source"] == "sign-off" else " (flow)"
            row += [f"{other['delay']:.1f}", f"{other['with']:+.1f}{mark}", f"{other['without']:+.1f}"]
        rows.append(row)
    lines += ["Every unit by its slack without the chain at FF. Buffers in parentheses",
              "are counted in another unit, and FF own is the slack at FF without the",
              "unit's own buffers, the others kept. Slack with is sign-off's at the",
              "input, or the flow's (marked) where sign-off's worst path of that input",
              "does not pass through the buffers:", ""]
    lines += table("Memory-input hold buffers, unit by unit", header, rows)
    for corner in CORNERS:
        lines.append(f"{corner}: {len(units[corner])} units, {fallback[corner]} timed on the flow's extraction.")
    lines.append("")
    for corner in CORNERS:
        slacks = inputs[corner]
        lines.append(f"{corner}: {len(slacks)} memory inputs have hold buffers on their worst path. Without every hold "
                     f"buffer their worst slack is {min(slacks):+.1f} ps, {sum(value < 0 for value in slacks)} under 0 ps "
                     f"and {sum(value < args.target for value in slacks)} under {args.target:.0f} ps.")
    args.out.write_text("\n".join(lines) + "\n")
    worst = min(unit["without"] for unit in units["FF"].values())
    print(f"memory_hold: wrote {args.out} ({total} buffers in {len(units['FF'])} units, "
          f"worst slack without them at FF {worst:+.1f} ps)")


if __name__ == "__main__":
    main()
