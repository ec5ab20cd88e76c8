#!/usr/bin/env python3
# ============================================================================
# eco_patch_stale.py: plant a source change that the ECO patch misses
# ============================================================================
# deliberate test bug: a line inside the patch's context is changed, as an
# edit of the frozen RTL would, so that the patch no longer applies exactly.

import sys
from pathlib import Path

SOURCE = Path("rtl/vfe_register_file.sv")
LINE = "  assign address_word  = haddr[11:2];\n"

text = SOURCE.read_text()
if LINE not in text:
    sys.exit(f"eco_patch_stale.py: no line '{LINE.strip()}' in {SOURCE}")
SOURCE.write_text(text.replace(LINE, "  assign address_word  = haddr[11:2] & 10'h3ff;\n"))
print(f"eco_patch_stale.py: {SOURCE} changed inside the patch's context")
