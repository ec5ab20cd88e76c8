#!/usr/bin/env python3
# ============================================================================
# scan_spare_unstitched.py: plant a listed spare scan flop off the chains
# ============================================================================
# The table gains a second SDFH row, a copy of the ECO's flop row for a
# spare flop that the layout leaves on its tie. The chain check then counts
# that flop among the scan flops, no chain reaches it, and the count must
# fail while every chain keeps its listed length.

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/irq_test/flow")
TABLE = Path(sys.argv[2] if len(sys.argv) > 2 else "eco/irq_test.tsv")
LAYOUT = FLOW / "final/indore_vfe.final.def"

lines = TABLE.read_text().splitlines(keepends=True)
rows = [line for line in lines if line.split("\t")[:1] == ["spare"] and line.split("\t")[2:3] == ["SDFH"]]
if len(rows) != 1:
    sys.exit(f"scan_spare_unstitched.py: {TABLE} has {len(rows)} SDFH spare rows, not one")
named = {line.split("\t")[1].split("/")[0] for line in lines if "\t" in line}

text = LAYOUT.read_text()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
spares = sorted(set(re.findall(r"^\s*- (spare_\d+_\d+_flop\d+) ", components, re.M)) - named)
if not spares:
    sys.exit(f"scan_spare_unstitched.py: no spare flop of {LAYOUT} is free of {TABLE}")

fields = rows[0].split("\t")
fields[1] = spares[0]
index = lines.index(rows[0])
TABLE.write_text("".join(lines[:index + 1] + ["\t".join(fields)] + lines[index + 1:]))
print(f"scan_spare_unstitched.py: a row of {spares[0]}, a copy of {rows[0].split(chr(9))[1]}'s, added to {TABLE}")
