#!/usr/bin/env python3
# ============================================================================
# spare_unlisted.py: plant a spare input that the gate patch does not name
# ============================================================================
# The spare beside the patch's inverter takes the inverter's input net as
# well, as a pick of the wrong cell would. The table names only
# spare_3_0_inv0, so the spare check must name spare_3_0_inv1.

import re
import sys
from pathlib import Path

LAYOUT = Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco/flow/final/indore_vfe.final.def")
SPARE = sys.argv[2] if len(sys.argv) > 2 else "spare_3_0_inv1"
PIN = "A"
TARGET = sys.argv[3] if len(sys.argv) > 3 else "eco_release_unmapped"

text = LAYOUT.read_text()
start = text.index("\nNETS ") + 1
end = text.index("\nEND NETS", start)
nets = text[start:end]

# Off its tie net
pin = f" ( {SPARE} {PIN} )"
tie = re.findall(rf"^\s*- (\S+) [^;]*?{re.escape(pin)}", nets, re.M)
if len(tie) != 1 or nets.count(pin) != 1:
    sys.exit(f"spare_unlisted.py: {SPARE}/{PIN} is not on exactly one net in {LAYOUT}")
nets = nets.replace(pin, "", 1)

# Onto the patch's net
nets, count = re.subn(rf"^(\s*- {TARGET})(?= )", rf"\1{pin}", nets, flags=re.M)
if count != 1:
    sys.exit(f"spare_unlisted.py: no net {TARGET} in {LAYOUT}")

LAYOUT.write_text(text[:start] + nets + text[end:])
print(f"spare_unlisted.py: {SPARE}/{PIN} moved from {tie[0]} to {TARGET}")
