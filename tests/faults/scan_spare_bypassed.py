#!/usr/bin/env python3
# ============================================================================
# scan_spare_bypassed.py: plant the ECO's scan flop bypassed on its chain
# ============================================================================
# The flop after the spare scan flop takes its scan input from the old link
# again, where the spare's own SI still sits, so the chain runs past the
# spare or ends on it. The chain list still counts the spare, and the chain
# check must fail on that chain.

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/irq_test/flow")
TABLE = Path(sys.argv[2] if len(sys.argv) > 2 else "eco/irq_test.tsv")
LAYOUT = FLOW / "final/indore_vfe.final.def"

flops = [fields[1] for fields in (line.split("\t") for line in TABLE.read_text().splitlines())
         if fields[:1] == ["spare"] and fields[2:3] == ["SDFH"]]
if len(flops) != 1:
    sys.exit(f"scan_spare_bypassed.py: {TABLE} has {len(flops)} SDFH spare rows, not one")
flop = flops[0]

text = LAYOUT.read_text()
start = text.index("\nNETS ") + 1
end = text.index("\nEND NETS", start)
nets = text[start:end]


def statement(pin):
    """Name and text of the one net that holds a pin."""
    found = [match for match in re.finditer(r"^\s*- (\S+) [^;]*;", nets, re.M) if pin in match.group(0)]
    if len(found) != 1:
        sys.exit(f"scan_spare_bypassed.py: {pin.strip()} is on {len(found)} nets of {LAYOUT}")
    return found[0].group(1), found[0].group(0)


old_link, _ = statement(f" ( {flop} SI )")
output, body = statement(f" ( {flop} QN )")
following = [name for name in re.findall(r"\( (\S+) SI \)", body) if name != flop]
if len(following) != 1:
    sys.exit(f"scan_spare_bypassed.py: {flop}/QN feeds {len(following)} scan inputs in {LAYOUT}")
pin = f" ( {following[0]} SI )"

# Off the spare's output, onto the old link
nets = nets.replace(pin, "", 1)
nets, count = re.subn(rf"^(\s*- {re.escape(old_link)})(?= )", lambda match: match.group(1) + pin, nets, flags=re.M)
if count != 1:
    sys.exit(f"scan_spare_bypassed.py: no net {old_link} in {LAYOUT}")
LAYOUT.write_text(text[:start] + nets + text[end:])
print(f"scan_spare_bypassed.py: {following[0]}/SI moved from {output} back to {old_link}, past {flop}")
