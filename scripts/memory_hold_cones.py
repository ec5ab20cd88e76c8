#!/usr/bin/env python3
# ============================================================================
# memory_hold_cones.py: tables of memory-input hold buffers and bank launch
# ============================================================================

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

COUNTS = {2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight"}


def fail(message):
    print(f"memory_hold_cones: {message}")
    sys.exit(1)


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != columns:
            fail(f"{path}: the header is not {', '.join(columns)}")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if None in row or any(value is None or value == "" for value in row.values()):
            fail(f"{path}:{number}: malformed line")
    return rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {text} is not a number")


# ----------------------------------------------------------------------------
# Memories and pins
# ----------------------------------------------------------------------------
def memory_name(instance):
    """Kind and label of a memory instance, from its hierarchical name."""
    bank = re.search(r"g_bank\[(\d+)\]", instance)
    if bank:
        half = re.search(r"u_macro_(low|high)$", instance)
        if half:
            return "bank half", f"bank {bank.group(1)} {half.group(1)}"
        return "bank", f"bank {bank.group(1)}"
    table = re.search(r"u_voxel_table\.g_macro\[(\d+)\]", instance)
    if table:
        return "voxel table", f"voxel table {table.group(1)}"
    fail(f"no bank or voxel table in the name {instance}")


def split_pin(pin):
    instance, _, name = pin.rpartition("/")
    if not instance or not name:
        fail(f"{pin} is not INSTANCE/PIN")
    return instance, re.sub(r"\[\d+\]$", "", name)


def reach_label(pins):
    """Row label of one buffer: the pin groups and the memories it reaches."""
    groups = sorted({group for _, group in pins})
    memories = sorted({instance for instance, _ in pins}, key=lambda name: memory_name(name)[1])
    kinds = {memory_name(name)[0] for name in memories}
    names = ", ".join(f"``{group}``" for group in groups)
    if len(memories) == 1:
        return f"{names} of {memory_name(memories[0])[1]} only"
    if len(kinds) > 1:
        return f"{names} of " + " and ".join(memory_name(name)[1] for name in memories)
    kind = kinds.pop()
    plural = "bank halves" if kind == "bank half" else f"{kind}s"
    return f"{names} of {COUNTS.get(len(memories), len(memories))} {plural}"


def sort_key(label):
    group, _, memories = label.partition(" of ")
    count = 1 if memories.endswith(" only") else next((n for n, word in COUNTS.items() if memories.startswith(word)), 99)
    return (group, count, memories)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += ["   " + rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buffers", required=True, type=Path)
    parser.add_argument("--launch", required=True, type=Path)
    parser.add_argument("--name", required=True, help="column heading, the layout or trial")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    buffers = read_table(args.buffers, ["buffer", "memory_pins", "other_endpoints"])
    launch = read_table(args.launch, ["memory", "register", "register_ps", "memory_clock_ps", "register_mean_ps"])
    if not launch:
        fail(f"{args.launch} has no rows")

    # Pins reached
    reached = [[split_pin(pin) for pin in row["memory_pins"].split(",")] for row in buffers]
    rows = Counter(reach_label(pins) for pins in reached)
    reach_rows = [[label, rows[label]] for label in sorted(rows, key=sort_key)]
    reach_rows.append(["total", sum(rows.values())])

    # Launch after the bank clock
    offsets = defaultdict(list)
    clocks = {}
    means = set()
    for row in launch:
        memory = row["memory"]
        register = number(row["register_ps"], args.launch)
        clock = number(row["memory_clock_ps"], args.launch)
        offsets[memory].append(register - clock)
        clocks[memory] = clock
        means.add(number(row["register_mean_ps"], args.launch))
    if len(means) != 1:
        fail(f"{args.launch}: more than one register mean")
    mean = means.pop()
    launch_rows = []
    notes = []
    for memory in sorted(offsets, key=lambda name: memory_name(name)[1]):
        values = offsets[memory]
        average = sum(values) / len(values)
        launch_rows.append([memory_name(memory)[1].capitalize(), len(values),
                            f"{min(values):.1f}, {average:.1f} ps"])
        register_offset = average + clocks[memory] - mean
        notes.append(f"{memory_name(memory)[1]}: clock pin {clocks[memory] - mean:+.1f} ps, "
                     f"write registers {register_offset:+.1f} ps on average")

    lines = [f"Memory-input hold buffers and bank write launch of {args.name} at {args.corner}", ""]
    lines += rst_table("Memory-input hold buffers by the pins they reach", ["Pins reached", args.name], reach_rows)
    lines += rst_table(f"Launch of the bank write registers after the bank clock at {args.corner}",
                       ["Bank", "Registers", f"{args.name}, least and mean"], launch_rows)
    lines.append(f"Against the clk_core register mean of {mean:.1f} ps:")
    lines.append("")
    lines += [f"- {note}" for note in notes]
    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
