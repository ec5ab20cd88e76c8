#!/usr/bin/env python3
# ============================================================================
# outline_wide.py: plant a core 18.576 um wider than the frozen outline
# ============================================================================

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
LAYOUT = FLOW / "global_place/indore_vfe.def"
SITES = 344

text = LAYOUT.read_text()
rows = re.compile(r"^(ROW \S+ \S+ (\d+) \d+ \S+ DO )(\d+)( BY 1 STEP )(\d+)", re.M)
east = max(int(match.group(2)) + int(match.group(3)) * int(match.group(5)) for match in rows.finditer(text))


# Rows that end at the east edge of the core, and the die, grow east
def widen(match):
    x, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5))
    if x + count * step != east:
        return match.group(0)
    return f"{match.group(1)}{count + SITES}{match.group(4)}{step}"


text, _ = rows.subn(widen, text)
step = int(rows.search(text).group(5))
die = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.M)
text = die.sub(lambda match: f"DIEAREA ( {match.group(1)} {match.group(2)} ) "
               f"( {int(match.group(3)) + SITES * step} {match.group(4)} )", text, count=1)
LAYOUT.write_text(text)
print(f"outline_wide.py: rows and die of {LAYOUT} widened by {SITES} sites")
