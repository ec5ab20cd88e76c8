#!/usr/bin/env python3
# ============================================================================
# outline_row_short.py: plant a core one row short of the frozen outline
# ============================================================================

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
LAYOUT = FLOW / "detail_place/indore_vfe.def"

# The top row stands in pieces between the memories, and all of them go.
text = LAYOUT.read_text()
rows = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", re.M)
heights = [int(match.group(1)) for match in rows.finditer(text)]
if not heights:
    sys.exit(f"outline_row_short.py: no rows in {LAYOUT}")
top = max(heights)
text = rows.sub(lambda match: "" if int(match.group(1)) == top else match.group(0), text)
LAYOUT.write_text(text)
print(f"outline_row_short.py: {heights.count(top)} row pieces at y {top} taken out of {LAYOUT}")
