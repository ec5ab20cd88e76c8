#!/usr/bin/env python3
# ============================================================================
# mem64_half_write.py: plant a sum bank whose high half never writes
# ============================================================================

import re
import sys
from pathlib import Path

SOURCES = Path(sys.argv[1] if len(sys.argv) > 1 else "build/mem64/src")
WRAPPER = SOURCES / "rtl/vfe_sum_bank.sv"
HALF = re.compile(r"fakeram_256x64 u_macro_high \(.*?\);", re.S)
ENABLE = re.compile(r"(\.we_in\s+\()write\)")

text = WRAPPER.read_text()
halves = HALF.findall(text)
if len(halves) != 1:
    sys.exit(f"mem64_half_write.py: {len(halves)} instances u_macro_high in {WRAPPER}, expected 1")
half, count = ENABLE.subn(r"\g<1>1'b0)", halves[0])
if count != 1:
    sys.exit(f"mem64_half_write.py: {count} write enables '(write)' in u_macro_high of {WRAPPER}, expected 1")
WRAPPER.write_text(text.replace(halves[0], half))
print(f"mem64_half_write.py: u_macro_high of {WRAPPER} has its write enable held low")
