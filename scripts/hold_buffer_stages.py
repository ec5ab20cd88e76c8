#!/usr/bin/env python3
# ============================================================================
# hold_buffer_stages.py: the stage that added each memory-input hold buffer
# ============================================================================
# Reads the memory-input buffers of memory_hold_cones.tcl and, for each
# stage in flow order, the hold buffers of its database
# (stage_instances.tcl), and counts the memory-input buffers by the first
# stage whose database holds them.

import argparse
import csv
import sys
from pathlib import Path


def fail(message):
    print(f"hold_buffer_stages: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buffers", required=True, help="memory_hold_cones buffers TSV")
    parser.add_argument("--stage", action="append", required=True, help="NAME=instances.txt, in flow order")
    args = parser.parse_args()

    if not Path(args.buffers).is_file():
        fail(f"{args.buffers} is missing")
    with open(args.buffers, newline="") as handle:
        buffers = [row["buffer"] for row in csv.DictReader(handle, delimiter="\t")]
    if not buffers:
        fail(f"{args.buffers} lists no buffer")

    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not path or not Path(path).is_file():
            fail(f"stage {item} has no instance list")
        stages.append((name, set(Path(path).read_text().split())))

    counts = {name: 0 for name, _ in stages}
    for buffer in buffers:
        for name, names in stages:
            if buffer in names:
                counts[name] += 1
                break
        else:
            fail(f"{buffer} is in no stage's database")
    for name, _ in stages:
        print(f"hold_buffer_stages: {name} {counts[name]}")
    print(f"hold_buffer_stages: total {len(buffers)}")


if __name__ == "__main__":
    main()
