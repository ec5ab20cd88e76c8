#!/usr/bin/env python3
# ============================================================================
# count_cells.py: cell count and Vt mix of a netlist or DEF
# ============================================================================
"""Count the cells of a gate netlist (.v) or a placed DEF by kind.

Taps, end caps and fillers are left out of the count. The SLVT share is
held to a limit, and the counts can be appended to a record file.

    count_cells.py NETLIST_OR_DEF [--slvt-limit SHARE] [--record FILE]
"""

import argparse
import collections
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def masters(path):
    """Yield the master name of every instance in a Verilog netlist or DEF."""
    text = Path(path).read_text()
    if path.endswith(".def"):
        body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", body, re.M):
            yield match.group(1)
    else:
        for match in re.finditer(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[\w$\[\]\.]+)\s*\(", text, re.M):
            if match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                yield match.group(1)


def count(path):
    """Return a Counter of cell kinds."""
    kinds = collections.Counter()
    for master in masters(path):
        if master.startswith(PHYSICAL):
            continue
        kinds["cells"] += 1
        suffix = VT_SUFFIX.search(master)
        if suffix:
            kinds["vt_" + suffix.group(1)] += 1
        else:
            kinds["macros"] += 1
        if re.match(r"(SDF|DFF)", master):
            kinds["flops"] += 1
        if master.startswith("ICG"):
            kinds["clock_gates"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--slvt-limit", type=float)
    parser.add_argument("--record")
    args = parser.parse_args()

    kinds = count(args.design)
    if not kinds["cells"]:
        sys.exit(f"count_cells.py: no cells found in {args.design}")
    slvt = kinds["vt_SL"] / kinds["cells"]
    line = (f"{args.design}: cells {kinds['cells']} flops {kinds['flops']} "
            f"clock_gates {kinds['clock_gates']} macros {kinds['macros']} "
            f"LVT {kinds['vt_L']} RVT {kinds['vt_R']} SLVT {kinds['vt_SL']} ({slvt:.1%})")
    print(line)
    if args.record:
        with open(args.record, "a") as record:
            record.write(line + "\n")
    if args.slvt_limit is not None and slvt > args.slvt_limit:
        sys.exit(f"count_cells.py: SLVT share {slvt:.1%} is over {args.slvt_limit:.0%}")


if __name__ == "__main__":
    main()
