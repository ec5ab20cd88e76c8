#!/usr/bin/env python3
# ============================================================================
# eco_point_missing.py: plant a changed point left out of the ECO's list
# ============================================================================
# deliberate test bug: hrdata[4] is dropped from the points that the change
# names, as when only the registers' cones are patched.

import sys
from pathlib import Path

CHANGE = Path("eco/drop_irq.tcl")
LINE = "    hrdata[4]\n"

text = CHANGE.read_text()
if LINE not in text:
    sys.exit(f"eco_point_missing.py: no line '{LINE.strip()}' in {CHANGE}")
CHANGE.write_text(text.replace(LINE, "", 1))
print(f"eco_point_missing.py: hrdata[4] taken out of {CHANGE}")
