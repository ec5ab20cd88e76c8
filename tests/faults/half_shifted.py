#!/usr/bin/env python3
# ============================================================================
# half_shifted.py: plant a bank's high half one M4 pitch too high
# ============================================================================

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/mem64")
LAYOUT = FLOW / "detail_place/indore_vfe.def"
HALF = r"u_sum_memory.g_bank\[2\].u_bank.u_macro_high"
PITCH = 0.048

text = LAYOUT.read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
place = re.compile(r"^(\s*- " + re.escape(HALF) + r" \S+ \+ FIXED \( -?\d+ )(-?\d+)( \) \S+ ;)", re.M)
match = place.search(text)
if not match or len(place.findall(text)) != 1:
    sys.exit(f"half_shifted.py: {HALF} is not placed once in {LAYOUT}")
y = int(match.group(2)) + round(PITCH * units)
text = place.sub(lambda m: f"{m.group(1)}{y}{m.group(3)}", text)
LAYOUT.write_text(text)
print(f"half_shifted.py: {HALF} moved up by {PITCH} um")
