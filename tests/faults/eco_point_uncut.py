#!/usr/bin/env python3
# ============================================================================
# eco_point_uncut.py: plant a changed point left out of the ECO's list
# ============================================================================
# deliberate test bug: hrdata[9] is dropped from the points that the change
# names, so the second comparison leaves a changed point uncut and must not
# find the two syntheses equal.

import sys
from pathlib import Path

POINTS = Path("eco/release_reg.points")
LINE = "hrdata[9]\n"

text = POINTS.read_text()
if LINE not in text:
    sys.exit(f"eco_point_uncut.py: no line '{LINE.strip()}' in {POINTS}")
POINTS.write_text(text.replace(LINE, "", 1))
print(f"eco_point_uncut.py: hrdata[9] taken out of {POINTS}")
