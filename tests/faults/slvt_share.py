#!/usr/bin/env python3
# ============================================================================
# slvt_share.py: plant SLVT cells on 30% of the netlist
# ============================================================================

import math
import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
NETLIST = FLOW / "final/indore_vfe.final.v"
SHARE = 0.30
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"^(\s*([A-Za-z]\w*)_ASAP7_75t_)(SL|L|R)(\s)", re.M)

text = NETLIST.read_text()
cells = [match for match in CELL.finditer(text) if not match.group(2).startswith(PHYSICAL)]
wanted = math.ceil(SHARE * len(cells)) - sum(1 for match in cells if match.group(3) == "SL")

# RVT cells become their SLVT twins in the order of the netlist
swapped = [match for match in cells if match.group(3) == "R"][:wanted]
parts = []
end = 0
for match in swapped:
    parts += [text[end:match.start(3)], "SL"]
    end = match.end(3)
parts.append(text[end:])

NETLIST.write_text("".join(parts))
print(f"slvt_share.py: {len(swapped)} RVT cells made SLVT, {SHARE:.0%} of {len(cells)} cells")
