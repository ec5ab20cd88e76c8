#!/usr/bin/env python3
# ============================================================================
# gds_dated.py: plant a merge date in the final GDS
# ============================================================================

import struct
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
LAYOUT = FLOW / "final/indore_vfe.gds"

data = bytearray(LAYOUT.read_bytes())
# The stream opens with HEADER, then BGNLIB with two dates of six words.
header_length = struct.unpack_from(">H", data, 0)[0]
length, kind = struct.unpack_from(">HB", data, header_length)
if kind != 0x01 or length != 28:
    sys.exit(f"gds_dated.py: {LAYOUT} has no library header after its stream header")
struct.pack_into(">6H", data, header_length + 4, 126, 12, 25, 12, 0, 0)
LAYOUT.write_bytes(bytes(data))
print(f"gds_dated.py: {LAYOUT} dated 2026-12-25 12:00:00")
