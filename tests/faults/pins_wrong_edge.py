#!/usr/bin/env python3
# ============================================================================
# pins_wrong_edge.py: plant the feature stream pins on the west edge
# ============================================================================

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
LAYOUT = FLOW / "detail_place/indore_vfe.def"

text = LAYOUT.read_text()
start = text.index("\nPINS")
end = text.index("\nEND PINS")
west = re.search(r"- pt_tvalid .*?\+ (?:FIXED|PLACED) \( (-?\d+) ", text[start:end], re.S).group(1)

# Each ft_* pin keeps its height and moves to the x of the west pins
pin = re.compile(r"(- ft_\S+ \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) )\S+ ;", re.S)
pins, count = pin.subn(lambda match: f"{match.group(1)}{west}{match.group(3)}N ;", text[start:end])
if not count:
    sys.exit(f"pins_wrong_edge.py: no ft_* pins in {LAYOUT}")
LAYOUT.write_text(text[:start] + pins + text[end:])
print(f"pins_wrong_edge.py: {count} ft_* pins moved to the west edge at x {west}")
