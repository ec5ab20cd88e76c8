#!/usr/bin/env python3
# ============================================================================
# gds_clear_dates.py: a GDS stream without the dates of its merge
# ============================================================================
"""Zero the modification and access dates of a GDSII stream in place.

The library header (BGNLIB) and every structure header (BGNSTR) carry two
dates, which the merge sets to the time it ran. With them zeroed, two merges
of one layout give one file, and its SHA-256 names the layout. Every other
record is left as it is.

    gds_clear_dates.py FILE.gds
"""

import struct
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES_LENGTH = 24


def clear_dates(data):
    """Return the stream with zeroed dates and the count of headers cleared."""
    out = bytearray(data)
    position = 0
    cleared = 0
    ended = False
    while position + 4 <= len(out):
        length, kind = struct.unpack_from(">HB", out, position)
        if length < 4 or position + length > len(out):
            raise ValueError(f"broken record at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES_LENGTH:
                raise ValueError(f"header at byte {position} has {length - 4} bytes of dates, not {DATES_LENGTH}")
            out[position + 4:position + length] = bytes(DATES_LENGTH)
            cleared += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if any(out[position:]):
        raise ValueError(f"data after ENDLIB at byte {position}")
    return bytes(out), cleared


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1].strip())
    path = Path(sys.argv[1])
    try:
        data, cleared = clear_dates(path.read_bytes())
    except (OSError, ValueError) as error:
        sys.exit(f"gds_clear_dates: {path}: {error}")
    if cleared < 2:
        sys.exit(f"gds_clear_dates: {path}: {cleared} headers, expected the library's and at least one structure's")
    path.write_bytes(data)
    print(f"gds_clear_dates: {path}: dates of {cleared} headers cleared")


if __name__ == "__main__":
    main()
