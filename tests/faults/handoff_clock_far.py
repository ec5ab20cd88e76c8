#!/usr/bin/env python3
# ============================================================================
# handoff_clock_far.py: plant hclk 20 um east in the hand-off abstract
# ============================================================================

import re
import sys
from pathlib import Path

ABSTRACT = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/handoff/indore_vfe.lef")
SHIFT = 20.0

text = ABSTRACT.read_text()
pin = re.search(r"^  PIN hclk\n.*?^  END hclk\n", text, re.M | re.S)
if pin is None:
    sys.exit(f"handoff_clock_far.py: no pin hclk in {ABSTRACT}")


def moved(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT  {x0 + SHIFT:.3f} {y0:g} {x1 + SHIFT:.3f} {y1:g} ;"


shapes, count = re.subn(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", moved, pin.group(0))
if not count:
    sys.exit(f"handoff_clock_far.py: hclk has no shape in {ABSTRACT}")
ABSTRACT.write_text(text[:pin.start()] + shapes + text[pin.end():])
print(f"handoff_clock_far.py: {count} shapes of hclk moved {SHIFT} um east")
