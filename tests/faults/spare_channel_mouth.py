#!/usr/bin/env python3
# ============================================================================
# spare_channel_mouth.py: plant bank channel 2-3 without its mouth group
# ============================================================================

import re
import sys
from collections import defaultdict
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
NAMED = sys.argv[2] if len(sys.argv) > 2 else None
LAYOUT = FLOW / "final/indore_vfe.final.def"
BANK = r"u_sum_memory\.g_bank\\\[{}\\\]\S*"

text = LAYOUT.read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def section(text, name):
    start = text.index(f"\n{name} ") + 1
    return start, text.index(f"\nEND {name}", start)


def removed(body, name, statement):
    """Drop the statements that match from a section and lower its count."""
    kept, dropped = statement.subn("", body)
    return re.sub(rf"^{name} (\d+) ;", lambda match: f"{name} {int(match.group(1)) - dropped} ;", kept, count=1), dropped


start, end = section(text, "COMPONENTS")
components = text[start:end]

# The two banks as placed. Being keep-outs, neither holds a group, so a
# group between their origins stands in the channel.
banks = []
for index in (2, 3):
    place = re.search(r"^\s*- " + BANK.format(index) + r" \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", components, re.M)
    if place is None:
        sys.exit(f"spare_channel_mouth.py: sum bank {index} is not placed in {LAYOUT}")
    banks.append((int(place.group(1)), int(place.group(2))))
(west_x, west_y), (east_x, east_y) = banks
mouth = min(west_y, east_y)

# Complete groups in the channel, by their cells' places
cells = defaultdict(list)
for name, group, x, y in re.findall(r"^\s*- ((spare_\d+_\d+)_[a-z]+\d+) \S+ \+ FIXED \( (-?\d+) (-?\d+) \)",
                                    components, re.M):
    cells[group].append((name, int(x), int(y)))
channel = []
for group, members in cells.items():
    xs = [x for _, x, _ in members]
    ys = [y for _, _, y in members]
    if len(members) == 14 and west_x < (min(xs) + max(xs)) / 2 < east_x and max(ys) >= mouth:
        channel.append((min(ys), group))
if not channel:
    sys.exit(f"spare_channel_mouth.py: no complete spare group in bank channel 2-3 of {LAYOUT}")
low, group = min(channel)

# A layout whose channel groups are not the only ones within reach names
# the group to drop.
if NAMED:
    if NAMED not in cells or len(cells[NAMED]) != 14:
        sys.exit(f"spare_channel_mouth.py: {NAMED} is not a complete group in {LAYOUT}")
    group = NAMED
    low = min(y for _, _, y in cells[NAMED])

# The group's cells, then the nets of its ties
pattern = re.compile(r"^ *- " + re.escape(group) + r"_[a-z]+\d+ [^;]*;\n", re.M)
components, cell_count = removed(components, "COMPONENTS", pattern)
text = text[:start] + components + text[end:]
start, end = section(text, "NETS")
pattern = re.compile(r"^ *- \S+ [^;]*\( " + re.escape(group) + r"_tie\d+ L \)[^;]*;\n", re.M)
nets, net_count = removed(text[start:end], "NETS", pattern)
if cell_count != 14 or not net_count:
    sys.exit(f"spare_channel_mouth.py: {cell_count} cells and {net_count} tie nets of {group} found in {LAYOUT}")
LAYOUT.write_text(text[:start] + nets + text[end:])
print(f"spare_channel_mouth.py: {group} removed with its {net_count} tie nets, "
      f"{(low - mouth) / units:.2f} um above the channel's mouth at y {mouth / units:.2f} um")
