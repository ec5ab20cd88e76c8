#!/usr/bin/env python3
# ============================================================================
# eco_irq_unreset.py: plant an irq flop that no reset reaches
# ============================================================================
# deliberate test bug: the irq flop of the ECO's routed netlist loads its own
# QN, so irq stays unknown after both resets in a four-state run.

import re
import sys
from pathlib import Path

NETLIST = Path("build/eco/flow/final/indore_vfe.final.v")

text = NETLIST.read_text()
flop = re.search(r"\\u_register_file\.irq\$_SDFF_PP0_\s*\((.*?)\);", text, re.S)
if flop is None:
    sys.exit(f"eco_irq_unreset.py: no irq flop in {NETLIST}")
output = re.search(r"\.QN\(([^()]*)\)", flop.group(1))
if output is None:
    sys.exit("eco_irq_unreset.py: the irq flop has no QN net")
pins, count = re.subn(r"\.D\([^()]*\)", f".D({output.group(1)})", flop.group(1))
if count != 1:
    sys.exit("eco_irq_unreset.py: the irq flop has no D pin")
NETLIST.write_text(text[:flop.start(1)] + pins + text[flop.end(1):])
print(f"eco_irq_unreset.py: irq flop loads its own QN {output.group(1)}")
