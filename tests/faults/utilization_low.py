#!/usr/bin/env python3
# ============================================================================
# utilization_low.py: plant a placement without its scan twins
# ============================================================================

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
LAYOUT = FLOW / "global_place/indore_vfe.def"

# Every scan flop goes back to its plain twin, as if the swap had not run,
# which takes about five points off the starting utilization.
text = LAYOUT.read_text()
start = text.index("\nCOMPONENTS")
end = text.index("\nEND COMPONENTS")
twin = re.compile(r"^(\s*- \S+ )SDF(H|L)x(\d)_", re.M)
components, count = twin.subn(r"\1DFF\2QNx\3_", text[start:end])
LAYOUT.write_text(text[:start] + components + text[end:])
print(f"utilization_low.py: {count} scan flops of {LAYOUT} made plain flops")
