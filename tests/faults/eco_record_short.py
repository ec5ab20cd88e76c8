#!/usr/bin/env python3
# ============================================================================
# eco_record_short.py: plant an added cell missing from the ECO record
# ============================================================================
# deliberate test bug: the record loses the line of one patch cell, so a cell
# of the layout is no longer accounted for.

import sys
from pathlib import Path

RECORD = Path("build/eco/flow/eco_patch/indore_vfe.eco.tsv")

lines = RECORD.read_text().splitlines(keepends=True)
for index, line in enumerate(lines):
    if line.startswith("add\tdrop_irq_"):
        RECORD.write_text("".join(lines[:index] + lines[index + 1:]))
        print(f"eco_record_short.py: {line.split(chr(9))[1]} taken out of {RECORD}")
        break
else:
    sys.exit(f"eco_record_short.py: no patch cell in {RECORD}")
