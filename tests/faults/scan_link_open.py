#!/usr/bin/env python3
# ============================================================================
# scan_link_open.py: plant scan chain 3 open in the routed netlist
# ============================================================================

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
NETLIST = FLOW / "final/indore_vfe.final.v"
CHAINS = FLOW / "scan_order/indore_vfe.chains.tsv"

rows = [line.split("\t") for line in CHAINS.read_text().splitlines()[1:] if line]
first = {row[0]: row[3] for row in rows}.get("3")
if first is None:
    sys.exit(f"scan_link_open.py: {CHAINS} lists no chain 3")

# The chain list escapes the name as the DEF does, the netlist as Verilog.
name = re.sub(r"\\(.)", r"\1", first)
text = NETLIST.read_text()
instance = re.compile(r"(\s\\?" + re.escape(name) + r"\s*\([^;]*?\.SI\()([^()]*)(\))")
text, count = instance.subn(r"\1\3", text)
if count != 1:
    sys.exit(f"scan_link_open.py: {name} has no SI connection in {NETLIST}")
NETLIST.write_text(text)
print(f"scan_link_open.py: {name}/SI left open")
