#!/usr/bin/env python3
# ============================================================================
# lef_pin_moved.py: plant pt_tready one track along the west edge
# ============================================================================

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
ABSTRACT = FLOW / "handoff/indore_vfe.lef"
SHIFT = 0.144

text = ABSTRACT.read_text()
pin = re.search(r"^  PIN pt_tready\n.*?^  END pt_tready\n", text, re.M | re.S)
if pin is None:
    sys.exit(f"lef_pin_moved.py: no pin pt_tready in {ABSTRACT}")


def moved(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT  {x0:g} {y0 + SHIFT:.3f} {x1:g} {y1 + SHIFT:.3f} ;"


shapes, count = re.subn(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", moved, pin.group(0))
if not count:
    sys.exit(f"lef_pin_moved.py: pt_tready has no shape in {ABSTRACT}")
ABSTRACT.write_text(text[:pin.start()] + shapes + text[pin.end():])
print(f"lef_pin_moved.py: {count} shapes of pt_tready moved {SHIFT} um north")
