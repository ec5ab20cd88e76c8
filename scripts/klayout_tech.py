#!/usr/bin/env python3
# ============================================================================
# klayout_tech.py: run-time KLayout technology with absolute LEF paths
# ============================================================================
"""Copy the kit's KLayout technology file with the LEF list replaced.

The kit's file names its LEFs relative to the DEF's folder, and a DEF
streamed from elsewhere then loses its vias with only a warning.

    klayout_tech.py KIT.lyt OUT.lyt LEF..
"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    kit, out, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = Path(kit).read_text()
    listed = "".join(f"<lef-files>{Path(lef).resolve()}</lef-files>" for lef in lefs)
    text, count = re.subn(r"(\s*<lef-files>[^<]*</lef-files>)+", "\n   " + listed, text, count=1)
    if count != 1:
        sys.exit(f"klayout_tech.py: no lef-files entry in {kit}")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)


if __name__ == "__main__":
    main()
