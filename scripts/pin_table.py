#!/usr/bin/env python3
# ============================================================================
# pin_table.py: pin table by edge for the integration notes
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

BEGIN = ".. begin pin table"
END = ".. end pin table"
CAPTION = "Pins by edge"
EDGES = ("south", "west", "east", "north")


def labels(name):
    """Begin and end lines and caption of a layout's table; the wide
    macro's table carries no layout name."""
    if name == "wide":
        return BEGIN, END, CAPTION
    return f"{BEGIN} {name}", f"{END} {name}", f"{CAPTION}, {name} layout"


def split_doc(text, name):
    """The document before, inside and after a layout's table. Its begin and
    end lines must each stand once, alone on a line, in that order."""
    begin, end, _ = labels(name)
    lines = text.splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.rstrip("\n") == begin]
    ends = [index for index, line in enumerate(lines) if line.rstrip("\n") == end]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise ValueError(f"one '{begin}' line and one '{end}' line after it are needed")
    return ("".join(lines[:starts[0] + 1]), "".join(lines[starts[0] + 1:ends[0]]), "".join(lines[ends[0]:]))


def block(text, name):
    """The text that stands between the begin and end lines."""
    caption = labels(name)[2]
    return f"\n.. table:: {caption}\n\n{text}\n\n"


def expand(word):
    bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", word)
    if not bus:
        return [word]
    first, last = int(bus.group(2)), int(bus.group(3))
    step = 1 if last >= first else -1
    return [f"{bus.group(1)}[{index}]" for index in range(first, last + step, step)]


def def_pins(path):
    """{port: (layer, x, y)} of each pin's centre in um."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nPINS ")
    body = text[start:text.index("\nEND PINS", start)]
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET .*?;", body, re.M | re.S):
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(0))
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", match.group(0))
        if shape and place:
            x = int(place.group(1)) + (int(shape.group(2)) + int(shape.group(4))) / 2
            y = int(place.group(2)) + (int(shape.group(3)) + int(shape.group(5))) / 2
            pins[match.group(1).replace("\\", "")] = (shape.group(1), x / units, y / units)
    return pins


def table(pin_order, pins):
    rows = []
    for line in Path(pin_order).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        side = words[0]
        for word in words[3:]:
            ports = expand(word)
            missing = [port for port in ports if port not in pins]
            if missing:
                sys.exit(f"pin_table.py: no pin in the DEF for {' '.join(missing)}")
            along = [pins[port][1] if side in ("south", "north") else pins[port][2] for port in ports]
            layers = {pins[port][0] for port in ports}
            pitch = f"{(along[-1] - along[0]) / (len(ports) - 1):.3f}" if len(ports) > 1 else ""
            rows.append((side, f"``{word}``", "/".join(sorted(layers)), f"{along[0]:.3f}",
                         f"{along[-1]:.3f}" if len(ports) > 1 else "", str(len(ports)), pitch))
    rows.sort(key=lambda row: EDGES.index(row[0]))
    head = ("Edge", "Ports", "Layer", "First um", "Last um", "Count", "Pitch um")
    widths = [max(len(head[i]), *(len(row[i]) for row in rows)) for i in range(len(head))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule, "   " + "  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--doc", type=Path)
    parser.add_argument("--table", default="wide", help="layout whose table in the document is written")
    args = parser.parse_args()

    for path in (args.def_file, args.pins):
        if not Path(path).is_file():
            sys.exit(f"pin_table.py: {path} is missing")
    text = table(args.pins, def_pins(args.def_file))
    if args.doc is None:
        print(text)
        return
    try:
        head, _, tail = split_doc(args.doc.read_text(), args.table)
    except (OSError, ValueError) as error:
        sys.exit(f"pin_table.py: {args.doc}: {error}")
    args.doc.write_text(head + block(text, args.table) + tail)


if __name__ == "__main__":
    main()
