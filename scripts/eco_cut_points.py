#!/usr/bin/env python3
# ============================================================================
# eco_cut_points.py: changed points of a netlist tied to 0
# ============================================================================
"""Copy a netlist with the data input of each named register, the enable of
each named clock gate and each named output port tied to 0.

Two netlists cut so at the same points compare equal exactly when they
differ nowhere else. With no point named, the copy is the netlist. A register is named as in the RTL (u_block.name[3]) and
matches the instance of that name with the synthesis suffix ($_...). A
clock gate is named by its cell instance and ":input", as the comparison
reports it, and its ENA pin is tied.

    eco_cut_points.py --netlist IN.v --points NAME.. --out OUT.v
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--points", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    end = text.rindex("endmodule")
    body, tail = text[:end], text[end:]
    ties = []
    wires = []
    for point in args.points:
        if point.endswith(":input"):
            gate = re.compile(r"(\\" + re.escape(point[:-len(":input")]) + r"\s*\((?:(?!\);).)*?\.ENA\()([^()]*)(\))", re.S)
            body, count = gate.subn(r"\g<1>1'b0\3", body)
            if count != 1:
                sys.exit(f"eco_cut_points.py: {point} matches {count} clock gates")
            continue
        flop = re.compile(r"(\\" + re.escape(point) + r"\$_\w+\s*\((?:(?!\);).)*?\.D\()([^()]*)(\))", re.S)
        body, count = flop.subn(r"\g<1>1'b0\3", body)
        if count == 1:
            continue
        if count > 1:
            sys.exit(f"eco_cut_points.py: {point} matches {count} registers")
        driven = re.compile(r"(\.\w+\()" + re.escape(point) + r"(\))")
        if not re.search(r"^\s*output\b[^;]*\b" + re.escape(point.split("[")[0]) + r"\b", body, re.M):
            sys.exit(f"eco_cut_points.py: {point} is neither a register nor an output of {args.netlist}")
        loose = "eco_cut_" + re.sub(r"\W", "_", point)
        body, count = re.subn(r"(\.(?:Y|QN|Q)\()" + re.escape(point) + r"(\))", r"\g<1>" + loose + r"\2", body)
        if count != 1:
            sys.exit(f"eco_cut_points.py: output {point} has {count} drivers")
        wires.append(f"  wire {loose};\n")
        ties.append(f"  assign {point} = 1'b0;\n")
        print(f"eco_cut_points.py: output {point} tied to 0")
    # New wires are declared ahead of the first cell, where they are used.
    first_wire = re.search(r"^\s*wire\b", body, re.M)
    if wires and not first_wire:
        sys.exit(f"eco_cut_points.py: no wire declaration in {args.netlist}")
    if wires:
        body = body[:first_wire.start()] + "\n" + "".join(wires) + body[first_wire.start():]
    open(args.out, "w").write(body + "".join(ties) + tail)


if __name__ == "__main__":
    main()
