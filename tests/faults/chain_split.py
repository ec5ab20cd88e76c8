#!/usr/bin/env python3
# ============================================================================
# chain_split.py: plant scan chain 3 cut at its first flop
# ============================================================================

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
LAYOUT = FLOW / "final/indore_vfe.final.def"
CHAINS = FLOW / "scan_order/indore_vfe.chains.tsv"

rows = [line.split("\t") for line in CHAINS.read_text().splitlines()[1:] if line]
first = {row[0]: row[3] for row in rows}.get("3")
if first is None:
    sys.exit(f"chain_split.py: {CHAINS} lists no chain 3")
text = LAYOUT.read_text()
pin = re.compile(r" \( " + re.escape(first) + r" SI \)")
text, count = pin.subn("", text)
if count != 1:
    sys.exit(f"chain_split.py: the scan input of {first} is not on one net of {LAYOUT}")
LAYOUT.write_text(text)
print(f"chain_split.py: {first}/SI taken off its net")
