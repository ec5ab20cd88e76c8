#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: inputs of the scan shift simulation
# ============================================================================

import argparse
import pathlib
import re
import sys

CHAINS = 8
CLOCKS = ("clk_core", "hclk")
HEADER = ["chain", "clock", "length", "first", "last"]
POLARITIES = ("true", "inverted")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
THRESHOLDS = ("L", "SL")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        try:
            self.text = path.read_text()
        except OSError as error:
            fail(f"cannot read the netlist: {error}")
        self.cells = {}
        self.spans = {}
        self.pins = {}
        self.driver = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = cell
            self.spans[name] = match.span()
            self.pins[name] = pins
            for output in ("Y", "QN"):
                if output in pins:
                    self.driver[pins[output]] = name

    def has_port(self, direction, name):
        return re.search(rf"^\s*{direction}\s+\[{CHAINS - 1}:0\]\s+{name}\s*;", self.text, re.M) is not None

    def trace(self, chain):
        """Scan flops of a chain from scan_in to scan_out, through buffers and inverters."""
        net = f"scan_out[{chain}]"
        flops = []
        while net != f"scan_in[{chain}]":
            name = self.driver.get(net)
            if name is None:
                fail(f"chain {chain}: nothing drives {net}")
            cell = self.cells[name]
            if cell.startswith("SDFH"):
                flops.append(name)
                net = self.pins[name]["SI"]
            elif cell.startswith(("BUF", "INV", "HB")):
                net = self.pins[name]["A"]
            else:
                fail(f"chain {chain}: {cell} {name} on the scan path")
            if len(flops) > len(self.cells):
                fail(f"chain {chain}: the scan path loops")
        return flops[::-1]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
def read_chains(path):
    """Chains as {chain: (clock, length, first, last, polarity)}, the
    polarity None where the list has no sixth column."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain list: {error}")
    if not lines or lines[0].split("\t") not in (HEADER, HEADER + ["polarity"]):
        fail(f"{path}: the header is not chain, clock, length, first, last and an optional polarity")
    width = len(lines[0].split("\t"))
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != width or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number}: malformed line")
        chain, clock, length = int(fields[0]), fields[1], int(fields[2])
        if clock not in CLOCKS or length < 1 or chain in chains:
            fail(f"{path}:{number}: bad clock, length or repeated chain")
        polarity = fields[5] if width == 6 else None
        if width == 6 and polarity not in POLARITIES:
            fail(f"{path}:{number}: polarity {polarity} is neither true nor inverted")
        first, last = (re.sub(r"\\(.)", r"\1", name) for name in fields[3:5])
        chains[chain] = (clock, length, first, last, polarity)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} listed, expected 0 to {CHAINS - 1}")
    return chains


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def prepare(arguments):
    out = pathlib.Path(arguments.out)
    chains = read_chains(pathlib.Path(arguments.chains))
    netlist = Netlist(pathlib.Path(arguments.netlist))
    if not (netlist.has_port("input", "scan_in") and netlist.has_port("output", "scan_out")):
        fail(f"the netlist has no {CHAINS}-bit scan_in and scan_out ports")
    for chain, (_, _, first, last, _) in chains.items():
        for name in (first, last):
            if not netlist.cells.get(name, "").startswith("SDFH"):
                fail(f"chain {chain}: {name} is no scan flop of the netlist")

    # The kit models its cells at one threshold only, and the netlist mixes
    # three, so the models are copied under each name.
    cells = out / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    kit = pathlib.Path(arguments.kit)
    for name in KIT_FILES:
        try:
            text = (kit / name).read_text()
        except OSError as error:
            fail(f"cannot read the kit's cell models: {error}")
        (cells / name).write_text(text)
        for threshold in THRESHOLDS:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            (cells / name.replace(".v", f"_{threshold}.v")).write_text(renamed)

    lines = [f"// generated by tests/scan_shift/scan_shift.py from {arguments.chains}; do not edit\n"]
    lengths = ", ".join(str(chains[k][1]) for k in range(CHAINS))
    clocks = ", ".join("1'b1" if chains[k][0] == "hclk" else "1'b0" for k in range(CHAINS))
    lines.append(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
    lines.append(f"localparam bit CHAIN_ON_HCLK [{CHAINS}] = '{{{clocks}}};\n")
    lines.append(f"localparam int LONGEST_CHAIN = {max(chain[1] for chain in chains.values())};\n")
    if chains[0][4] is not None:
        inverted = ", ".join("1'b1" if chains[k][4] == "inverted" else "1'b0" for k in range(CHAINS))
        lines.append("`define SCAN_POLARITY_LISTED\n")
        lines.append(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{inverted}}};\n")
    for chain in range(CHAINS):
        _, _, first, last, _ = chains[chain]
        lines.append(f"assign first_qn[{chain}] = dut.{escaped(first)}.QN;\n")
        lines.append(f"assign last_qn[{chain}] = dut.{escaped(last)}.QN;\n")
    (out / "scan_chains.svh").write_text("".join(lines))
    print(f"scan shift: {len(netlist.cells)} instances, {sum(c[1] for c in chains.values())} scan flops listed")


def break_chain(arguments):
    netlist = Netlist(pathlib.Path(arguments.netlist))
    text = netlist.text
    edits = []
    if arguments.cut is not None:
        flops = netlist.trace(arguments.cut)
        victim = flops[len(flops) // 2]
        edits.append((victim, "SI()"))
        print(f"cut: SI of {victim}, flop {len(flops) // 2} of chain {arguments.cut}, left open")
    else:
        first, second = arguments.swap
        left = netlist.trace(first)
        right = netlist.trace(second)
        one, other = left[len(left) // 3], right[2 * len(right) // 3]
        edits.append((one, f"SI({netlist.pins[other]['SI']})"))
        edits.append((other, f"SI({netlist.pins[one]['SI']})"))
        print(f"swap: SI of {one} (chain {first}) and of {other} (chain {second})")
    for name, connection in sorted(edits, key=lambda edit: -netlist.spans[edit[0]][0]):
        start, end = netlist.spans[name]
        block = re.sub(r"\.SI\([^()]*\)", "." + connection, text[start:end], count=1)
        text = text[:start] + block + text[end:]
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text(text)


def main(argv):
    parser = argparse.ArgumentParser(description="Inputs of the scan shift simulation")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="check the inputs, write the cell models and chain include")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
    command.add_argument("--out", required=True)
    command.set_defaults(run=prepare)

    command = commands.add_parser("break", help="write a copy of the netlist with a broken chain")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    damage = command.add_mutually_exclusive_group(required=True)
    damage.add_argument("--cut", type=int, metavar="CHAIN", help="leave the middle link of a chain open")
    damage.add_argument("--swap", type=int, nargs=2, metavar="CHAIN", help="swap a link of two chains")
    command.set_defaults(run=break_chain)

    arguments = parser.parse_args(argv)
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
