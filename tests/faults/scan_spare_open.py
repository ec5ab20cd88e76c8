#!/usr/bin/env python3
# ============================================================================
# scan_spare_open.py: plant the ECO's scan flop with SI open
# ============================================================================
# The spare scan flop's SI is taken off its net, so its chain no longer
# joins scan_in to scan_out and the chain list must not be written.

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/irq_test/flow")
TABLE = Path(sys.argv[2] if len(sys.argv) > 2 else "eco/irq_test.tsv")
LAYOUT = FLOW / "final/indore_vfe.final.def"

flops = [fields[1] for fields in (line.split("\t") for line in TABLE.read_text().splitlines())
         if fields[:1] == ["spare"] and fields[2:3] == ["SDFH"]]
if len(flops) != 1:
    sys.exit(f"scan_spare_open.py: {TABLE} has {len(flops)} SDFH spare rows, not one")

text = LAYOUT.read_text()
start = text.index("\nNETS ") + 1
end = text.index("\nEND NETS", start)
pin = f" ( {flops[0]} SI )"
nets, count = re.subn(re.escape(pin), "", text[start:end])
if count != 1:
    sys.exit(f"scan_spare_open.py: {flops[0]}/SI is on {count} nets of {LAYOUT}")
LAYOUT.write_text(text[:start] + nets + text[end:])
print(f"scan_spare_open.py: {flops[0]}/SI taken off its net")
