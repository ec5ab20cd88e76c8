#!/usr/bin/env python3
# ============================================================================
# constraints_drift.py: plant a setup uncertainty change in one copy
# ============================================================================

import sys
from pathlib import Path

SDC = Path(sys.argv[1] if len(sys.argv) > 1 else "constraints/indore_vfe_mem64_func.sdc")
LINE = "set_clock_uncertainty -setup 28 [get_clocks clk_core]"

text = SDC.read_text()
if text.count(LINE) != 1:
    sys.exit(f"constraints_drift.py: '{LINE}' is not in {SDC} once")
SDC.write_text(text.replace(LINE, LINE.replace("28", "20")))
print(f"constraints_drift.py: clk_core setup uncertainty of {SDC} lowered to 20 ps")
