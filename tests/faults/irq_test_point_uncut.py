#!/usr/bin/env python3
# ============================================================================
# irq_test_point_uncut.py: plant a changed point left out of the 2.3 list
# ============================================================================
# deliberate test bug: hrdata[0] is dropped from the points that the 2.3
# change names, so the second comparison leaves a changed point uncut and
# must not find the 2.2 and 2.3 syntheses equal.

import sys
from pathlib import Path

POINTS = Path("eco/irq_test.points")
LINE = "hrdata[0]\n"

text = POINTS.read_text()
if LINE not in text:
    sys.exit(f"irq_test_point_uncut.py: no line '{LINE.strip()}' in {POINTS}")
POINTS.write_text(text.replace(LINE, "", 1))
print(f"irq_test_point_uncut.py: hrdata[0] taken out of {POINTS}")
