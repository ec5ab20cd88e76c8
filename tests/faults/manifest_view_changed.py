#!/usr/bin/env python3
# ============================================================================
# manifest_view_changed.py: one changed byte in a rebuilt SPEF
# ============================================================================

import sys
from pathlib import Path

VIEW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco/flow/handoff/indore_vfe.FF.spef")

data = bytearray(VIEW.read_bytes())
at = data.find(b"*T_UNIT")
if at < 0:
    sys.exit(f"manifest_view_changed.py: no *T_UNIT line in {VIEW}")
end = data.index(b"\n", at)
data[end - 1:end - 1] = b" "
VIEW.write_bytes(bytes(data))
print(f"manifest_view_changed.py: a blank added to the *T_UNIT line of {VIEW}")
