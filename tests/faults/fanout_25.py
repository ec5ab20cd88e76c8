#!/usr/bin/env python3
# ============================================================================
# fanout_25.py: plant a datapath flop driving 25 sinks
# ============================================================================

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
NETLIST = FLOW / "final/indore_vfe.final.v"
SINKS = 25
FLOP = "u_matrix.g_column[2].column_shift_q[1]$_DFF_P_"
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

text = NETLIST.read_text()
statements = text.split(";")

# Output net of the flop and its loads
head = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")
net = None
for statement in statements:
    match = head.match(statement)
    if match and match.group(2) == FLOP:
        net = dict(PIN.findall(statement)).get("QN")
if net is None:
    sys.exit(f"fanout_25.py: {FLOP} has no QN net in {NETLIST}")


def loads(statements):
    return sum(1 for statement in statements for pin, name in PIN.findall(statement)
               if name.strip() == net and pin != "QN")


# Two-input gates in the order of the netlist take the net on their A pin
count = loads(statements)
gate = re.compile(r"^\s*(NAND2|NOR2|AND2|OR2)x\w+\s")
for index, statement in enumerate(statements):
    if count >= SINKS:
        break
    pins = dict(PIN.findall(statement))
    if gate.match(statement) and "A" in pins and pins["A"].strip() != net:
        statements[index] = statement.replace(f".A({pins['A']})", f".A({net})", 1)
        count += 1

if loads(statements) != SINKS:
    sys.exit(f"fanout_25.py: {FLOP} drives {loads(statements)} sinks, not {SINKS}")
NETLIST.write_text(";".join(statements))
print(f"fanout_25.py: {FLOP}/QN ({net}) now drives {SINKS} sinks")
