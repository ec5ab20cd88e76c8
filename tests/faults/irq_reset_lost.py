#!/usr/bin/env python3
# ============================================================================
# irq_reset_lost.py: plant the irq register cut off from its reset
# ============================================================================
# The register that drives the irq port through buffers and inverters takes
# its own QN as D, so no reset reaches it and an unknown start stays.

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
NETLIST = FLOW / "final/indore_vfe.final.v"
PORT = "irq"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

text = NETLIST.read_text()
cells, pins, spans, driver = {}, {}, {}, {}
for match in INSTANCE.finditer(text):
    cell, name = match.group(1), match.group(2)
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    cells[name] = cell
    pins[name] = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    spans[name] = match.span(3)
    for output in ("Y", "QN"):
        if output in pins[name]:
            driver[pins[name][output]] = name

net = PORT
while True:
    name = driver.get(net)
    if name is None:
        sys.exit(f"irq_reset_lost.py: nothing drives {net} in {NETLIST}")
    if cells[name].startswith(("BUF", "INV", "HB")):
        net = pins[name]["A"]
        continue
    if "QN" not in pins[name] or "D" not in pins[name]:
        sys.exit(f"irq_reset_lost.py: {cells[name]} {name} drives {PORT} through logic, not a register")
    break

start, end = spans[name]
block, count = re.subn(r"\.D\([^()]*\)", f".D({pins[name]['QN']})", text[start:end], count=1)
NETLIST.write_text(text[:start] + block + text[end:])
print(f"irq_reset_lost.py: {name.lstrip(chr(92)).strip()} takes its own QN {pins[name]['QN']} as D")
