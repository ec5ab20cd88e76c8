#!/usr/bin/env python3
# ============================================================================
# ir_map.py: drop map and bank figures of a sign-off IR run
# ============================================================================
"""Read the node voltages that sign-off's IR check wrote and give the worst
drop of each supply over the whole block and over the sum banks, and a map
of the VDD drop with the memories outlined.

    ir_map.py --ir RUN/ir --def LAYOUT.def --config flow/config.tcl --png MAP.png --title TEXT
"""

import argparse
import csv
import re
import subprocess
import sys
import zlib
import struct
from pathlib import Path

NOMINAL = 0.7
BIN = 1.0


def read_settings(config):
    script = f"source {config}\nputs \"$bank_master\\t$table_master\"\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        sys.exit(f"ir_map.py: cannot read {config}: {result.stderr.strip()}")
    return result.stdout.split()


def macro_boxes(def_path, masters, lefs):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    boxes = []
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in masters:
            width, height = lefs[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name.replace("\\", ""), master, int(x) / units, int(y) / units,
                          int(x) / units + width, int(y) / units + height))
    return die, boxes


def lef_sizes(config, masters):
    script = f"source {config}\nputs [join $memory_lefs \\n]\n"
    paths = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split()
    sizes = {}
    for path in paths:
        for master, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[master] = (float(width), float(height))
    missing = [m for m in masters if m not in sizes]
    if missing:
        sys.exit(f"ir_map.py: no LEF size for {missing}")
    return sizes


def read_nodes(path):
    if not path.is_file():
        sys.exit(f"ir_map.py: {path} is missing")
    nodes = []
    with path.open() as handle:
        for row in csv.DictReader(handle):
            nodes.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]), row["Instance"]))
    if not nodes:
        sys.exit(f"ir_map.py: {path} holds no node")
    return nodes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(share):
    """Blue to red through green and yellow."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 160, 80)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--png")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    bank_master, table_master = read_settings(args.config)
    sizes = lef_sizes(args.config, (bank_master, table_master))
    die, boxes = macro_boxes(args.def_file, (bank_master, table_master), sizes)
    banks = [box for box in boxes if box[1] == bank_master]
    if not banks:
        sys.exit(f"ir_map.py: no {bank_master} in {args.def_file}")

    drops = {}
    for net in ("VDD", "VSS"):
        nodes = read_nodes(args.ir / f"{net}.voltage.csv")
        drop = [(NOMINAL - v if net == "VDD" else v, x, y, inst) for x, y, v, inst in nodes]
        drops[net] = drop
        worst = max(drop)
        over = [d for d in drop if any(b[2] - 2 <= d[1] <= b[4] + 2 and b[3] - 2 <= d[2] <= b[5] + 2 for b in banks)]
        worst_bank = max(over) if over else None
        print(f"ir_map: {net} worst {1000 * worst[0]:.1f} mV ({100 * worst[0] / NOMINAL:.2f}%) at "
              f"{worst[1]:.1f} {worst[2]:.1f} ({worst[3]}); over the banks "
              + (f"{1000 * worst_bank[0]:.1f} mV ({100 * worst_bank[0] / NOMINAL:.2f}%) at {worst_bank[1]:.1f} "
                 f"{worst_bank[2]:.1f}" if worst_bank else "no node"))
        for bank in sorted(banks, key=lambda b: (b[2], b[3])):
            inside = [d for d in drop if bank[2] - 2 <= d[1] <= bank[4] + 2 and bank[3] - 2 <= d[2] <= bank[5] + 2]
            if inside:
                print(f"ir_map: {net} {bank[0]} worst {1000 * max(inside)[0]:.1f} mV, {len(inside)} nodes")

    if args.png:
        scale = 4
        width = int((die[2] - die[0]) / BIN)
        height = int((die[3] - die[1]) / BIN)
        worst = [[0.0] * width for _ in range(height)]
        for value, x, y, _ in drops["VDD"]:
            column, row = int((x - die[0]) / BIN), int((y - die[1]) / BIN)
            if 0 <= column < width and 0 <= row < height:
                worst[row][column] = max(worst[row][column], value)
        top = max(max(row) for row in worst) or 1.0
        pixels = []
        for row in range(height - 1, -1, -1):
            line = [colour(worst[row][column] / top) if worst[row][column] > 0 else (235, 235, 235) for column in range(width)]
            for _ in range(scale):
                pixels.append([rgb for rgb in line for _ in range(scale)])
        for _, master, x0, y0, x1, y1 in boxes:
            left, right = int((x0 - die[0]) / BIN * scale), int((x1 - die[0]) / BIN * scale)
            low, high = int((die[3] - y1) / BIN * scale), int((die[3] - y0) / BIN * scale)
            for column in range(left, min(right + 1, width * scale)):
                for row in (low, min(high, height * scale - 1)):
                    pixels[row][column] = (0, 0, 0)
            for row in range(low, min(high + 1, height * scale)):
                for column in (left, min(right, width * scale - 1)):
                    pixels[row][column] = (0, 0, 0)
        write_png(args.png, width * scale, height * scale, pixels)
        print(f"ir_map: {args.png}: VDD drop by {BIN:g} um bin, blue 0 to red {1000 * top:.1f} mV, memories outlined; {args.title}")


if __name__ == "__main__":
    main()
