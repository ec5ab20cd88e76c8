#!/usr/bin/env python3
# ============================================================================
# check_spares.py: spare cell groups of the final layout
# ============================================================================

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import Report, lef_sizes

SETTINGS = "spare_kinds spare_tie_pins spare_reach memory_masters tech_lef cell_lefs memory_lefs"
SPARE = re.compile(r"spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
ROTATED = ("E", "W", "FE", "FW")


def read_settings(config):
    script = f"source {config}\nforeach name {{{SETTINGS}}} {{ puts \"$name\\t[join [set $name]]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        sys.exit(f"check_spares.py: cannot read {config}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def lef_pins(paths, masters):
    """Return {master: (inputs, outputs)} of signal pins; a pin without a
    direction (the tie cells' L) counts as an output."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            if match.group(1) not in masters:
                continue
            inputs, outputs = [], []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", match.group(2), re.M | re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                (inputs if "DIRECTION INPUT" in pin.group(2) else outputs).append(pin.group(1))
            pins[match.group(1)] = (inputs, outputs)
    return pins


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;$(.*?)^END {name}$", text, re.M | re.S)
    if match is None:
        sys.exit(f"check_spares.py: no {name} section in {path}")
    statements = [item.strip() for item in match.group(2).split(";") if item.strip()]
    if len(statements) != int(match.group(1)):
        sys.exit(f"check_spares.py: {name} of {path} lists {match.group(1)} items, {len(statements)} read")
    return statements


def read_def(path):
    """Components as {name: (master, status, x, y, orient)} and nets as
    {name: [(instance or PIN, pin)]}, lengths in um."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        sys.exit(f"check_spares.py: no units in {path}")
    units = int(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) ([^\s+]\S*)(.*)$", statement, re.S)
        if match is None:
            sys.exit(f"check_spares.py: cannot parse component '{statement[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place is None and re.search(r"\+ (PLACED|FIXED|FIRM|COVER)", match.group(3)):
            sys.exit(f"check_spares.py: cannot parse the place of '{statement[:80]}'")
        components[match.group(1)] = (match.group(2), *(
            (place.group(1), int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
            if place else ("UNPLACED", None, None, None)))

    nets = {}
    for statement in section(text, "NETS", path):
        match = re.match(r"- (\S+)(.*)$", statement, re.S)
        if match is None:
            sys.exit(f"check_spares.py: cannot parse net '{statement[:80]}'")
        head = match.group(2).split(" + ")[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        if re.sub(r"\( \S+ \S+ \)", "", head).strip():
            sys.exit(f"check_spares.py: cannot parse the pins of net {match.group(1)}")
        nets[match.group(1)] = connections
    return components, nets


def named(items, limit=4):
    """A few of the items, for a check's detail."""
    if not items:
        return ""
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return f" ({', '.join(items[:limit])}{more})"


def box_distance(x, y, box):
    x0, y0, x1, y1 = box
    return max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.config):
        if not Path(path).is_file():
            sys.exit(f"check_spares.py: {path} is missing")
    settings = read_settings(args.config)
    words = settings["spare_kinds"].split()
    if not words or len(words) % 3 or not all(count.isdigit() for count in words[2::3]):
        sys.exit("check_spares.py: spare_kinds is not a list of kind, master and count")
    kinds = {kind: (master, int(count)) for kind, master, count in zip(words[::3], words[1::3], words[2::3])}
    tie_pins = int(settings["spare_tie_pins"])
    reach = float(settings["spare_reach"])
    memories = set(settings["memory_masters"].split())

    components, nets = read_def(args.def_file)
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split(), *settings["memory_lefs"].split()]
    sizes = lef_sizes(lefs)
    for name, (master, *_) in components.items():
        if master not in sizes:
            sys.exit(f"check_spares.py: no LEF size for {master}")
    masters = {master for master, _ in kinds.values()}
    masters |= {master for name, (master, *_) in components.items() if name.startswith("spare_")}
    pins = lef_pins(lefs, masters)
    if masters - set(pins):
        sys.exit(f"check_spares.py: no LEF pins for {' '.join(sorted(masters - set(pins)))}")
    ties = {kind for kind, (master, _) in kinds.items() if not pins[master][0]}
    if not ties:
        sys.exit("check_spares.py: spare_kinds holds no tie cell")
    report = Report()

    # Groups and their makeup
    wanted = {f"{kind}{n}": master for kind, (master, count) in kinds.items() for n in range(count)}
    groups = defaultdict(dict)
    strays = []
    for name, (master, status, x, y, orient) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match is None or match.group(3) not in kinds:
            strays.append(name)
            continue
        groups[f"spare_{match.group(1)}_{match.group(2)}"][f"{match.group(3)}{match.group(4)}"] = name
    complete = {}
    incomplete = []
    for group, cells in sorted(groups.items()):
        ok = set(cells) == set(wanted) and all(
            components[name][0] == wanted[cell] and components[name][1] == "FIXED" for cell, name in cells.items())
        if ok:
            complete[group] = cells
        else:
            incomplete.append(group)
    report.check("groups", bool(groups), f"{len(groups)} groups, {len(complete)} complete")
    report.check("makeup", bool(groups) and not incomplete and not strays,
                 f"{len(incomplete)} of {len(groups)} groups not exactly the {len(wanted)} FIXED cells of spare_kinds"
                 f"{named(incomplete)}, {len(strays)} spare_* cells in no group{named(strays)}")

    # Net of every pin
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def group_of(inst):
        match = SPARE.match(inst)
        return f"spare_{match.group(1)}_{match.group(2)}" if match else None

    def is_tie(inst):
        match = SPARE.match(inst)
        return bool(match) and match.group(3) in ties

    def pins_of(inst):
        return pins.get(components.get(inst, ("",))[0], ([], []))

    # Tied inputs
    untied = []
    for group, cells in sorted(groups.items()):
        for cell, inst in sorted(cells.items()):
            if is_tie(inst):
                continue
            for pin in pins_of(inst)[0]:
                connections = nets.get(net_of.get((inst, pin)), [])
                if not any(is_tie(other) and other_pin in pins_of(other)[1] and group_of(other) == group
                           for other, other_pin in connections):
                    untied.append(f"{inst}/{pin}")
    crowded = []
    wandering = []
    for inst in components:
        if not is_tie(inst):
            continue
        for pin in pins_of(inst)[1]:
            loads = [item for item in nets.get(net_of.get((inst, pin)), []) if item != (inst, pin)]
            if len(loads) > tie_pins:
                crowded.append(f"{inst} {len(loads)}")
            wandering += [f"{inst} to {other}/{other_pin}" for other, other_pin in loads
                          if group_of(other) != group_of(inst) or other_pin not in pins_of(other)[0]]
    report.check("tied_inputs", bool(groups) and not untied and not crowded and not wandering,
                 f"{len(untied)} inputs not on a tie of their group{named(untied)}, {len(crowded)} ties over "
                 f"{tie_pins} pins{named(crowded)}, {len(wandering)} tie loads not inputs of its group{named(wandering)}")

    # Open outputs
    connected = []
    leaks = []
    for inst in components:
        if group_of(inst) is None:
            continue
        for pin in pins_of(inst)[1]:
            others = [item for item in nets.get(net_of.get((inst, pin)), []) if item != (inst, pin)]
            if others and not is_tie(inst):
                connected.append(f"{inst}/{pin}")
            leaks += [f"{inst}/{pin} to {other}/{other_pin}" for other, other_pin in others
                      if other == "PIN" or not other.startswith("spare_")]
    report.check("open_outputs", bool(groups) and not connected and not leaks,
                 f"{len(connected)} outputs of non-tie spares connected{named(connected)}, "
                 f"{len(leaks)} spare loads that are not spares{named(leaks)}")

    # Reach, from the centre of every other cell to the nearest complete
    # group. Groups are binned by the reach, so a cell within reach of a
    # group finds it in the nine bins around its own.
    boxes = {}
    for group, cells in complete.items():
        corners = []
        for name in cells.values():
            master, _, x, y, orient = components[name]
            width, height = sizes[master][::-1] if orient in ROTATED else sizes[master]
            corners.append((x, y, x + width, y + height))
        boxes[group] = (min(c[0] for c in corners), min(c[1] for c in corners),
                        max(c[2] for c in corners), max(c[3] for c in corners))
    bins = defaultdict(list)
    for group, (x0, y0, x1, y1) in boxes.items():
        for i in range(int(x0 // reach), int(x1 // reach) + 1):
            for j in range(int(y0 // reach), int(y1 // reach) + 1):
                bins[(i, j)].append(group)

    worst = (-1.0, None, None, None)
    beyond = unplaced = measured = 0
    for name, (master, status, x, y, orient) in components.items():
        if name.startswith("spare_") or master in memories:
            continue
        if status == "UNPLACED":
            unplaced += 1
            continue
        measured += 1
        width, height = sizes[master][::-1] if orient in ROTATED else sizes[master]
        centre = (x + width / 2, y + height / 2)
        i, j = int(centre[0] // reach), int(centre[1] // reach)
        near = {group for di in (-1, 0, 1) for dj in (-1, 0, 1) for group in bins.get((i + di, j + dj), [])}
        distance, group = min(((box_distance(*centre, boxes[g]), g) for g in near), default=(float("inf"), None))
        if distance > reach:
            beyond += 1
            distance, group = min(((box_distance(*centre, box), g) for g, box in boxes.items()),
                                  default=(float("inf"), None))
        if distance > worst[0]:
            worst = (distance, name, centre, group)
    distance, name, centre, group = worst
    detail = f"{measured} cells, {beyond} beyond {reach} um of a complete group, {unplaced} unplaced"
    if boxes and centre:
        detail += f", worst {name} at ({centre[0]:.2f}, {centre[1]:.2f}) um, {distance:.2f} um from {group}"
    report.check("reach", bool(boxes) and measured > 0 and not beyond and not unplaced, detail)

    # Area
    area = sum(sizes[master][0] * sizes[master][1]
               for name, (master, *_) in components.items() if name.startswith("spare_"))
    report.check("area", bool(groups), f"{area:.1f} um2 in {len(groups)} groups")

    if not report.count:
        print("check: no check ran")
        sys.exit(1)
    if report.failures:
        print(f"check: {report.failures} failures")
        sys.exit(1)


if __name__ == "__main__":
    main()
