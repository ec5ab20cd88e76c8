#!/usr/bin/env python3
# ============================================================================
# memory_turned.py: plant sum bank 1 mirrored, pins facing east
# ============================================================================

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
LAYOUT = FLOW / "detail_place/indore_vfe.def"
MACRO = sys.argv[2] if len(sys.argv) > 2 else "u_macro"
BANK = r"u_sum_memory.g_bank\[1\].u_bank." + MACRO

text = LAYOUT.read_text()
place = re.compile(r"^(\s*- " + re.escape(BANK) + r" \S+ \+ FIXED \( -?\d+ -?\d+ \) )N ;", re.M)
text, count = place.subn(r"\1FN ;", text)
if count != 1:
    sys.exit(f"memory_turned.py: {BANK} is not placed N in {LAYOUT}")
LAYOUT.write_text(text)
print(f"memory_turned.py: {BANK} turned from N to FN")
