#!/usr/bin/env python3
# ============================================================================
# spare_flop_row_short.py: plant the ECO's flop row without its scan nets
# ============================================================================
# The SI and SE nets are dropped from the table's SDFH row, which then no
# longer describes how the flop joins its chain. The table check must
# refuse the row.

import re
import sys
from pathlib import Path

TABLE = Path(sys.argv[1] if len(sys.argv) > 1 else "eco/irq_test.tsv")

lines = TABLE.read_text().splitlines(keepends=True)
rows = [index for index, line in enumerate(lines)
        if line.split("\t")[:1] == ["spare"] and line.split("\t")[2:3] == ["SDFH"]]
if len(rows) != 1:
    sys.exit(f"spare_flop_row_short.py: {TABLE} has {len(rows)} SDFH spare rows, not one")
line = lines[rows[0]]
short, count = re.subn(r" ?\b(SI|SE)=\S+", "", line)
if count != 2:
    sys.exit(f"spare_flop_row_short.py: the SDFH row of {TABLE} does not give SI and SE once each")
lines[rows[0]] = short
TABLE.write_text("".join(lines))
print(f"spare_flop_row_short.py: SI and SE taken out of the row of {line.split(chr(9))[1]} in {TABLE}")
