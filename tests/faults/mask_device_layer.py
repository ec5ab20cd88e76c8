#!/usr/bin/env python3
# ============================================================================
# mask_device_layer.py: plant an active shape in the ECO's top cell
# ============================================================================

import os
import re
import struct
import sys
from pathlib import Path

LAYOUT = Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco/flow/final/indore_vfe.gds")
TOP = b"indore_vfe"
LAYER_NAME = "Active drawing"
BOX_UM = (57.0, 26.0, 57.2, 26.2)

# GDS record types
UNITS, STRNAME, ENDSTR = 0x0305, 0x0606, 0x0700
BOUNDARY, LAYER, DATATYPE, XY, ENDEL = 0x0800, 0x0D02, 0x0E02, 0x1003, 0x1100


def record(kind, payload=b""):
    return struct.pack(">HH", len(payload) + 4, kind) + payload


def real8(data):
    """A GDS eight-byte real: sign, excess-64 exponent of 16, mantissa."""
    value = int.from_bytes(data, "big")
    sign = -1 if value >> 63 else 1
    exponent = (value >> 56 & 0x7F) - 64
    return sign * (value & (1 << 56) - 1) / (1 << 56) * 16.0 ** exponent


# Active's number from the kit's layer properties
if not os.environ.get("FLOW_HOME"):
    sys.exit("mask_device_layer.py: FLOW_HOME is not set")
properties = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/KLayout/asap7.lyp"
found = re.search(r"<name>\s*(\d+)\s*/\s*(\d+)\s+" + LAYER_NAME + r"\s*</name>", properties.read_text())
if found is None:
    sys.exit(f"mask_device_layer.py: no '{LAYER_NAME}' in {properties}")
layer, datatype = int(found.group(1)), int(found.group(2))

# Database unit and the end of the top cell
if not LAYOUT.is_file():
    sys.exit(f"mask_device_layer.py: no {LAYOUT}")
data = bytearray(LAYOUT.read_bytes())
offset, unit_um, inside, end = 0, None, False, None
while offset < len(data):
    length, kind = struct.unpack_from(">HH", data, offset)
    if length < 4:
        sys.exit(f"mask_device_layer.py: {LAYOUT} has a broken record at byte {offset}")
    if kind == UNITS:
        unit_um = real8(data[offset + 12:offset + 20]) * 1e6
    elif kind == STRNAME:
        inside = bytes(data[offset + 4:offset + length]).rstrip(b"\0") == TOP
    elif kind == ENDSTR and inside:
        end = offset
        break
    offset += length
if unit_um is None or end is None:
    sys.exit(f"mask_device_layer.py: no units or no top cell {TOP.decode()} in {LAYOUT}")

left, bottom, right, top = (round(value / unit_um) for value in BOX_UM)
corners = [(left, bottom), (right, bottom), (right, top), (left, top), (left, bottom)]
boundary = (record(BOUNDARY) + record(LAYER, struct.pack(">h", layer)) + record(DATATYPE, struct.pack(">h", datatype))
            + record(XY, b"".join(struct.pack(">ii", x, y) for x, y in corners)) + record(ENDEL))
data[end:end] = boundary
LAYOUT.write_bytes(bytes(data))
print(f"mask_device_layer.py: {LAYER_NAME} ({layer}/{datatype}) box {BOX_UM[0]:g},{BOX_UM[1]:g} to "
      f"{BOX_UM[2]:g},{BOX_UM[3]:g} um added to {TOP.decode()} in {LAYOUT}")
