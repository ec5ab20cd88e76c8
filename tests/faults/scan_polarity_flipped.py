#!/usr/bin/env python3
# ============================================================================
# scan_polarity_flipped.py: plant a wrong scan_out polarity in a chain list
# ============================================================================
# The polarity column of the ECO's chain list is flipped for the chain
# that the spare flop joined, as a list copied from release 2.2 would give
# it, so the scan shift simulation must report the chain.

import sys
from pathlib import Path

CHAINS = Path(sys.argv[1] if len(sys.argv) > 1 else "build/irq_test/flow/final/indore_vfe.chains.tsv")
CHAIN = sys.argv[2] if len(sys.argv) > 2 else "6"
FLIP = {"true": "inverted", "inverted": "true"}

lines = CHAINS.read_text().splitlines(keepends=True)
if not lines or lines[0].rstrip("\n").split("\t")[-1] != "polarity":
    sys.exit(f"scan_polarity_flipped.py: {CHAINS} has no polarity column")
for index, line in enumerate(lines[1:], start=1):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == CHAIN and fields[-1] in FLIP:
        before = fields[-1]
        fields[-1] = FLIP[before]
        lines[index] = "\t".join(fields) + "\n"
        break
else:
    sys.exit(f"scan_polarity_flipped.py: no chain {CHAIN} with a polarity in {CHAINS}")
CHAINS.write_text("".join(lines))
print(f"scan_polarity_flipped.py: chain {CHAIN} listed {FLIP[before]} instead of {before}")
