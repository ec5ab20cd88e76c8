#!/usr/bin/env python3
# ============================================================================
# irq_force_reset_lost.py: plant FORCE's flop cut off from its reset
# ============================================================================
# The spare flop that holds FORCE takes its own QN as D in the 2.3 netlist,
# so no reset reaches it, and an unknown start stays in FORCE and irq.

import re
import sys
from pathlib import Path

NETLIST = Path(sys.argv[1] if len(sys.argv) > 1 else "build/irq_test/flow/final/indore_vfe.final.v")
FLOP = sys.argv[2] if len(sys.argv) > 2 else "spare_3_1_flop0"

text = NETLIST.read_text()
match = re.search(rf"^\s*SDFH\w+\s+{re.escape(FLOP)}\s*\((.*?)\);", text, re.S | re.M)
if match is None:
    sys.exit(f"irq_force_reset_lost.py: no scan flop {FLOP} in {NETLIST}")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
if not pins.get("QN") or not pins.get("D"):
    sys.exit(f"irq_force_reset_lost.py: {FLOP} has no D and QN nets in {NETLIST}")
start, end = match.span(1)
block = re.sub(r"\.D\([^()]*\)", f".D({pins['QN']})", text[start:end], count=1)
NETLIST.write_text(text[:start] + block + text[end:])
print(f"irq_force_reset_lost.py: {FLOP} takes its own QN {pins['QN'].strip()} as D")
