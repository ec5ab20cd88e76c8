#!/usr/bin/env python3
# ============================================================================
# irq_test_patch_stale.py: plant a source change that the 2.3 patch misses
# ============================================================================
# deliberate test bug: a line that only the second patch's context holds is
# changed, as an edit of the frozen RTL would, so that release 2.2's patch
# still applies and the 2.3 patch no longer does.

import sys
from pathlib import Path

SOURCE = Path("rtl/vfe_register_file.sv")
LINE = "  // The output flop takes the next values, so irq always equals the enabled status\n"

text = SOURCE.read_text()
if LINE not in text:
    sys.exit(f"irq_test_patch_stale.py: no line '{LINE.strip()}' in {SOURCE}")
SOURCE.write_text(text.replace(LINE, "  // The output flop takes the next values\n"))
print(f"irq_test_patch_stale.py: {SOURCE} changed inside the 2.3 patch's context")
