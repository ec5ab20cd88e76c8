#!/usr/bin/env python3
# ============================================================================
# spare_clock_untied.py: plant an unused spare flop on the ECO's clock net
# ============================================================================
# A spare flop that no row names has its CLK moved from its tie to the
# clock net of the ECO's own scan flop, as a pick of the wrong flop would
# leave it. The spare check must name that flop's clock.

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/irq_test/flow")
TABLE = Path(sys.argv[2] if len(sys.argv) > 2 else "eco/irq_test.tsv")
LAYOUT = FLOW / "final/indore_vfe.final.def"

rows = [line.split("\t") for line in TABLE.read_text().splitlines() if "\t" in line and not line.startswith("#")]
clocks = [dict(pair.split("=", 1) for pair in row[4].split()).get("CLK") for row in rows
          if row[0] == "spare" and row[2] == "SDFH"]
if len(clocks) != 1 or clocks[0] is None:
    sys.exit(f"spare_clock_untied.py: {TABLE} has no single SDFH spare row with a CLK net")
clock = re.sub(r"([\[\]])", r"\\\1", clocks[0])
named = {row[1].split("/")[0] for row in rows}

text = LAYOUT.read_text()
start = text.index("\nNETS ") + 1
end = text.index("\nEND NETS", start)
nets = text[start:end]
spares = sorted(set(re.findall(r"\( (spare_\d+_\d+_flop\d+) CLK \)", nets)) - named)
if not spares:
    sys.exit(f"spare_clock_untied.py: no spare flop of {LAYOUT} is free of {TABLE}")
pin = f" ( {spares[0]} CLK )"
tie = re.findall(rf"^\s*- (\S+) [^;]*?{re.escape(pin)}", nets, re.M)
if len(tie) != 1 or nets.count(pin) != 1:
    sys.exit(f"spare_clock_untied.py: {spares[0]}/CLK is not on exactly one net in {LAYOUT}")

# Off its tie, onto the clock net
nets = nets.replace(pin, "", 1)
nets, count = re.subn(rf"^(\s*- {re.escape(clock)})(?= )", lambda match: match.group(1) + pin, nets, flags=re.M)
if count != 1:
    sys.exit(f"spare_clock_untied.py: no net {clock} in {LAYOUT}")
LAYOUT.write_text(text[:start] + nets + text[end:])
print(f"spare_clock_untied.py: {spares[0]}/CLK moved from {tie[0]} to {clock}")
