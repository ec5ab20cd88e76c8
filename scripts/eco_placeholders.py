#!/usr/bin/env python3
# ============================================================================
# eco_placeholders.py: new registers added to a base netlist
# ============================================================================
"""Copy a base netlist with the registers that only a patched one has.

Each added register keeps its name and cell, is clocked by the patched
netlist's clock net name and loads 0, which is the reset value of every
register of the register file. Its output is left open, so the base design
reads it nowhere and the pairing of the two netlists is complete.

    eco_placeholders.py --base BASE.v --patched PATCHED.v --out OUT.v
"""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(DFF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CLOCK = re.compile(r"\.CLK\(([^()]*)\)")


def flops(text):
    return {match.group(2): match for match in FLOP.finditer(text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    base_flops = flops(base)
    added = []
    for name, match in flops(open(args.patched).read()).items():
        if name in base_flops:
            continue
        clock = CLOCK.search(match.group(3))
        if not clock:
            sys.exit(f"eco_placeholders.py: {name} has no clock pin")
        added.append(f"  {match.group(1)} {name} (\n    .QN(),\n    .CLK({clock.group(1)}),\n    .D(1'b0)\n  );\n")
        print(f"eco_placeholders.py: {name} added at 0")
    end = base.rindex("endmodule")
    open(args.out, "w").write(base[:end] + "".join(added) + base[end:])


if __name__ == "__main__":
    main()
