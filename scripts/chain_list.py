#!/usr/bin/env python3
# ============================================================================
# chain_list.py: scan chain list of an ECO's final layout
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_spares import escaped, lef_pins, read_def, read_table

PROGRAM = "chain_list.py"
HEADER = ["chain", "clock", "length", "first", "last"]
POLARITIES = ("true", "inverted")
REPEATERS = ("BUF", "INV", "HB")
SCAN_FLOP_KIND = "SDFH"


def fail(message):
    sys.exit(f"{PROGRAM}: {message}")


def read_lefs(config):
    script = f"source {config}\nputs [concat $tech_lef $cell_lefs $memory_lefs]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode or not result.stdout.split():
        fail(f"cannot read the LEF files from {config}: {result.stderr.strip()}")
    return result.stdout.split()


def read_chains(path):
    """Rows of a chain list as dicts, with or without the polarity column."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") not in (HEADER, HEADER + ["polarity"]):
        fail(f"{path}: the header is not chain, clock, length, first, last and an optional polarity")
    width = len(lines[0].split("\t"))
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != width or not fields[0].isdigit() or not fields[2].isdigit() \
                or (width == 6 and fields[5] not in POLARITIES):
            fail(f"{path}:{number}: not a row of {width} fields with a chain number, clock, length and flops")
        if int(fields[0]) in chains:
            fail(f"{path}:{number}: chain {fields[0]} listed twice")
        chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2])}
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def trace(index, netlist, pins, used):
    """Scan flops of a chain from scan_in to scan_out and whether scan_out
    inverts scan_in. The path is walked back from scan_out, since every net
    on it has exactly one driver."""
    components, nets, net_of, port_net = netlist
    start, stop = port_net.get(f"scan_out[{index}]"), port_net.get(f"scan_in[{index}]")
    if start is None or stop is None:
        fail(f"chain {index} does not reach its ports: scan_in[{index}] or scan_out[{index}] is on no net")
    net = start
    flops = []
    inverted = False
    seen = set()
    while net != stop:
        if net in seen:
            fail(f"chain {index} loops at {net}")
        seen.add(net)
        drivers = [(inst, pin) for inst, pin in nets[net] if inst != "PIN" and pin in pins[components[inst][0]][1]]
        if len(drivers) != 1:
            fail(f"chain {index} does not reach its ports: {net} has {len(drivers)} drivers")
        inst, pin = drivers[0]
        master = components[inst][0]
        if inst.startswith("spare_") and inst not in used:
            fail(f"chain {index} runs through {inst}, a spare that no table uses")
        if "SI" in pins[master][0]:
            flops.append(inst)
            inverted ^= pin == "QN"
            previous = net_of.get((inst, "SI"))
        elif master.startswith(REPEATERS):
            inverted ^= master.startswith("INV")
            previous = net_of.get((inst, "A"))
        else:
            fail(f"chain {index} does not reach its ports: {inst} ({master}) drives {net}")
        if previous is None:
            fail(f"chain {index} does not reach its ports: the input of {inst} is open")
        net = previous
    if not flops:
        fail(f"chain {index} holds no scan flop")
    return flops[::-1], inverted


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain list of a final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base-chains", required=True, help="chain list of the layout that the ECO starts from")
    parser.add_argument("--eco-table", action="append", default=[],
                        help="gate patch on spare cells; its SDFH rows may each add one flop to a chain")
    parser.add_argument("--config", required=True)
    parser.add_argument("--polarity", action="store_true", help="add the polarity of scan_out as a sixth column")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.base_chains, args.config, *args.eco_table):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    base = read_chains(args.base_chains)
    rows = [row for path in args.eco_table for row in read_table(path, PROGRAM) if row["row"] == "spare"]
    used = {escaped(row["instance"]) for row in rows}
    added = sum(row["kind"] == SCAN_FLOP_KIND for row in rows)

    components, nets = read_def(args.def_file, PROGRAM)
    masters = {master for master, *_ in components.values()}
    pins = lef_pins(read_lefs(args.config), masters)
    if masters - set(pins):
        fail(f"no LEF pins for {' '.join(sorted(masters - set(pins)))}")
    net_of = {}
    port_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[re.sub(r"\\(.)", r"\1", pin)] = net
            elif inst not in components:
                fail(f"net {net} names {inst}, which is no component")
            else:
                net_of[(inst, pin)] = net
    ports = sorted(int(name[8:-1]) for name in port_net if re.fullmatch(r"scan_in\[\d+\]", name))
    if ports != sorted(base):
        fail(f"the DEF has scan_in ports {ports}, the base list chains {sorted(base)}")

    # Trace every chain before writing any
    lines = ["\t".join(HEADER + (["polarity"] if args.polarity else []))]
    total = 0
    for index in sorted(base):
        flops, inverted = trace(index, (components, nets, net_of, port_net), pins, used)
        listed = base[index]["length"]
        if abs(len(flops) - listed) > added:
            fail(f"chain {index} holds {len(flops)} flops, {listed} in the base list, "
                 f"and the tables add {added} scan flops")
        fields = [str(index), base[index]["clock"], str(len(flops)), flops[0], flops[-1]]
        if args.polarity:
            fields.append(POLARITIES[inverted])
        lines.append("\t".join(fields))
        total += len(flops)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{PROGRAM}: {len(base)} chains, {total} scan flops "
          f"({total - sum(chain['length'] for chain in base.values()):+d} on the base list), written to {args.out}")


if __name__ == "__main__":
    main()
