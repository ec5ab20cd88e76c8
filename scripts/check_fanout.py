#!/usr/bin/env python3
# ============================================================================
# check_fanout.py: sinks of every datapath flop in a netlist
# ============================================================================

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SETTINGS = "max_fanout fanout_control_flops tech_lef cell_lefs memory_lefs"
FLOP = re.compile(r"^(SDF|DFF)")
REPEATER = re.compile(r"^(BUF|INV|HB)")


def read_settings(config):
    script = (f"source {config}\n"
              f"foreach name {{{SETTINGS}}} {{ puts \"$name\\t[set $name]\" }}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        sys.exit(f"check_fanout.py: cannot read {config}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def tcl_list(text):
    """Split a Tcl list of {pattern reason} pairs."""
    result = subprocess.run(["tclsh"], input=f"foreach item {{{text}}} {{ puts [join $item \\t] }}\n",
                            capture_output=True, text=True, check=True)
    return [line.split("\t", 1) for line in result.stdout.splitlines() if line]


def output_pins(lef_paths):
    """Return {master: set of output pin names} from LEF files."""
    outputs = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.M | re.S)
            outputs[macro.group(1)] = {name for name, body in pins if re.search(r"DIRECTION OUTPUT", body)}
    return outputs


def read_netlist(path):
    """Return the instances {name: (master, {pin: net})} and the port directions."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if module is None:
        sys.exit(f"check_fanout.py: no module in {path}")
    ports = {}
    instances = {}
    name_token = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        declared = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declared:
            direction, bus, high, low, name = declared.groups()
            if bus:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
            continue
        cell = re.match(r"^([A-Za-z_]\w*)\s+" + name_token + r"\s*\((.*)\)$", statement, re.S)
        if cell is None or cell.group(1) in ("module", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + name_token + r"?\s*\)", cell.group(3)):
            if net:
                pins[pin] = net
        instances[cell.group(2)] = (cell.group(1), pins)
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.config):
        if not Path(path).is_file():
            sys.exit(f"check_fanout.py: {path} is missing")
    settings = read_settings(args.config)
    limit = int(settings["max_fanout"])
    control = tcl_list(settings["fanout_control_flops"])
    outputs = output_pins([settings["tech_lef"], *settings["cell_lefs"].split(), *settings["memory_lefs"].split()])
    instances, ports = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"check_fanout.py: no cells in {args.netlist}")

    # Drivers and loads of every net
    loads = defaultdict(list)
    unknown = set()
    for name, (master, pins) in instances.items():
        if master not in outputs:
            unknown.add(master)
            continue
        for pin, net in pins.items():
            if pin not in outputs[master]:
                loads[net].append(name)
    if unknown:
        sys.exit(f"check_fanout.py: no LEF for {', '.join(sorted(unknown)[:5])}")
    for port, direction in ports.items():
        if direction == "output":
            loads[port].append(None)

    def leaf_loads(net, depth=0):
        """Loads behind buffers and inverters, counted at their ends."""
        count = 0
        for load in loads.get(net, []):
            if load is not None and REPEATER.match(instances[load][0]) and depth < 32:
                master, pins = instances[load]
                count += sum(leaf_loads(pins[pin], depth + 1) for pin in outputs[master] if pin in pins)
            else:
                count += 1
        return count

    # Flops against the limit
    flops = 0
    exempt = 0
    worst = (0, "")
    logical = (0, "")
    over = []
    for name, (master, pins) in instances.items():
        if not FLOP.match(master):
            continue
        flops += 1
        plain = name.lstrip("\\")
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern, _ in control):
            exempt += 1
            continue
        for pin in outputs[master]:
            net = pins.get(pin)
            if net is None:
                continue
            sinks = len(loads.get(net, []))
            if sinks > worst[0]:
                worst = (sinks, plain)
            if sinks > limit:
                over.append((sinks, plain, pin))
            through = leaf_loads(net)
            if through > logical[0]:
                logical = (through, plain)

    for pattern, reason in control:
        print(f"control flops {pattern}: {reason}")
    print(f"flops {flops}, of them {exempt} control flops; limit {limit} sinks on a flop's output net")
    print(f"most sinks: {worst[0]} at {worst[1]}")
    print(f"largest fanout through buffers and inverters (information): {logical[0]} at {logical[1]}")
    for sinks, name, pin in sorted(over, reverse=True)[:20]:
        print(f"over: {name}/{pin} drives {sinks} sinks")
    if not flops:
        sys.exit("check_fanout.py: no flops found")
    if over:
        sys.exit(f"check_fanout.py: {len(over)} datapath flops drive more than {limit} sinks")
    print("fanout check passed")


if __name__ == "__main__":
    main()
