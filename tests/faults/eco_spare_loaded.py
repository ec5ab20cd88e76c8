#!/usr/bin/env python3
# ============================================================================
# eco_spare_loaded.py: plant a used spare that the gate patch leaves out
# ============================================================================
# The row of the spare that drives hrdata[9]'s port buffer is taken out of
# the table, so the equivalence copy sees an unused spare with a load and
# must stop rather than drop it.

import sys
from pathlib import Path

TABLE = Path(sys.argv[1] if len(sys.argv) > 1 else "eco/release_reg.tsv")
SPARE = sys.argv[2] if len(sys.argv) > 2 else "spare_4_0_nand0"

lines = TABLE.read_text().splitlines(keepends=True)
rows = [line for line in lines if line.split("\t")[:2] == ["spare", SPARE]]
if len(rows) != 1:
    sys.exit(f"eco_spare_loaded.py: {TABLE} has {len(rows)} spare rows of {SPARE}")
TABLE.write_text("".join(line for line in lines if line not in rows))
print(f"eco_spare_loaded.py: the spare row of {SPARE} taken out of {TABLE}")
