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
ROWS = ("spare", "move", "dead")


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


def section(text, name, path, program="check_spares.py"):
    match = re.search(rf"^{name} (\d+) ;$(.*?)^END {name}$", text, re.M | re.S)
    if match is None:
        sys.exit(f"{program}: no {name} section in {path}")
    statements = [item.strip() for item in match.group(2).split(";") if item.strip()]
    if len(statements) != int(match.group(1)):
        sys.exit(f"{program}: {name} of {path} lists {match.group(1)} items, {len(statements)} read")
    return statements


def read_def(path, program="check_spares.py"):
    """Components as {name: (master, status, x, y, orient)} and nets as
    {name: [(instance or PIN, pin)]}, lengths in um."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        sys.exit(f"{program}: no units in {path}")
    units = int(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS", path, program):
        match = re.match(r"- (\S+) ([^\s+]\S*)(.*)$", statement, re.S)
        if match is None:
            sys.exit(f"{program}: cannot parse component '{statement[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place is None and re.search(r"\+ (PLACED|FIXED|FIRM|COVER)", match.group(3)):
            sys.exit(f"{program}: cannot parse the place of '{statement[:80]}'")
        components[match.group(1)] = (match.group(2), *(
            (place.group(1), int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
            if place else ("UNPLACED", None, None, None)))

    nets = {}
    for statement in section(text, "NETS", path, program):
        match = re.match(r"- (\S+)(.*)$", statement, re.S)
        if match is None:
            sys.exit(f"{program}: cannot parse net '{statement[:80]}'")
        head = match.group(2).split(" + ")[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        if re.sub(r"\( \S+ \S+ \)", "", head).strip():
            sys.exit(f"{program}: cannot parse the pins of net {match.group(1)}")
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


def group_boxes(groups, components, sizes):
    """Bounding box of each group's cells, in um."""
    boxes = {}
    for group, cells in groups.items():
        corners = []
        for name in cells.values():
            master, _, x, y, orient = components[name]
            width, height = sizes[master][::-1] if orient in ROTATED else sizes[master]
            corners.append((x, y, x + width, y + height))
        boxes[group] = (min(c[0] for c in corners), min(c[1] for c in corners),
                        max(c[2] for c in corners), max(c[3] for c in corners))
    return boxes


def reach_figures(components, sizes, memories, boxes, reach):
    """Distance from the centre of every other cell to the nearest group, as
    (cells measured, cells beyond reach, cells unplaced, (worst distance,
    cell, centre, group)). Groups are binned by the reach, so a cell within
    reach of a group finds it in the nine bins around its own."""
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
    return measured, beyond, unplaced, worst


# ----------------------------------------------------------------------------
# Gate patch on spare cells
# ----------------------------------------------------------------------------
def escaped(name):
    """A name as the DEF writes it, brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def group_of(inst):
    match = SPARE.match(inst)
    return f"spare_{match.group(1)}_{match.group(2)}" if match else None


class Netlist:
    """Components and nets of a DEF, with the net of every pin."""

    def __init__(self, components, nets):
        self.components = components
        self.nets = nets
        self.net_of = {item: net for net, items in nets.items() for item in items}

    def net(self, inst, pin):
        """The pin's net, or None where the pin is open or alone on its net."""
        net = self.net_of.get((inst, pin))
        return net if net is not None and len(self.nets[net]) > 1 else None

    def others(self, inst, pin):
        return [item for item in self.nets.get(self.net_of.get((inst, pin)), []) if item != (inst, pin)]

    def patched(self, targets):
        """The netlist with every pin of targets moved to its net, or off
        its net where the target is None."""
        nets = dict(self.nets)
        for key, target in targets.items():
            old = self.net_of.get(key)
            if old is not None:
                nets[old] = [item for item in nets[old] if item != key]
            if target is not None:
                nets[target] = [item for item in nets.get(target, []) if item != key] + [key]
        return Netlist(self.components, nets)


def row_targets(rows):
    """{(instance, pin): net} of the pins that spare and move rows place,
    None for a pin taken off its net."""
    targets = {}
    for row in rows:
        inst = escaped(row["instance"])
        if row["row"] == "spare":
            targets.update({(inst, pin): escaped(net) for pin, net in row["pins"].items()})
        elif row["row"] == "move":
            targets[(inst, row["pin"])] = None if row["after"] == "-" else escaped(row["after"])
    return targets


def read_table(path, program="check_spares.py"):
    """Rows of a gate patch as dicts of row, instance, kind, function and line,
    with pins as {pin: net} (spare and dead rows) or pin, before and after
    (move rows)."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ROWS:
            sys.exit(f"{program}: line {number} of {path} is not a spare, move or dead row of five fields")
        row, instance, kind, function, pins = fields
        item = {"row": row, "instance": instance, "kind": kind, "function": function, "line": number}
        if row == "move":
            place = re.fullmatch(r"(\S+)/(\S+)", instance)
            arrow = re.fullmatch(r"(\S+) -> (\S+)", pins)
            if place is None or arrow is None or kind != "-":
                sys.exit(f"{program}: line {number} of {path} is not a move of INSTANCE/PIN as NET -> NET")
            item.update(instance=place.group(1), pin=place.group(2), before=arrow.group(1), after=arrow.group(2))
        else:
            pairs = [pair.split("=") for pair in pins.split()]
            if not pairs or any(len(pair) != 2 or not all(pair) for pair in pairs) \
                    or len({pin for pin, _ in pairs}) != len(pairs):
                sys.exit(f"{program}: line {number} of {path} does not give each pin once as PIN=NET")
            item["pins"] = dict(pairs)
        rows.append(item)
    if not any(item["row"] == "spare" for item in rows):
        sys.exit(f"{program}: {path} holds no spare row")
    return rows


def check_patch(report, tables, layout, base, pins, ties, kinds):
    """The checks of the gate patch against the base layout. Each table
    applies on top of the ones before it. Returns the spares that the
    tables name and those that the base already uses."""

    def is_tie(inst):
        match = SPARE.match(inst)
        return bool(match) and match.group(3) in ties

    def on_tie(netlist, inst, pin):
        return any(is_tie(other) and group_of(other) == group_of(inst)
                   for other, _ in netlist.others(inst, pin))

    def drivers(netlist, net):
        return [item for item in netlist.nets.get(net, [])
                if item[0] != "PIN" and item[1] in pins[netlist.components[item[0]][0]][1]]

    rows = [row for table in tables for row in table]
    spare_rows = [row for row in rows if row["row"] == "spare"]
    used = {escaped(row["instance"]) for row in spare_rows}

    # Spares that an earlier patch took, found in the base itself
    in_use = set()
    for name, (master, *_) in base.components.items():
        if group_of(name) is None or is_tie(name) or name not in layout.components:
            continue
        inputs, outputs = pins[master]
        if any(not on_tie(base, name, pin) for pin in inputs) or any(base.net(name, pin) for pin in outputs):
            in_use.add(name)

    # Table against the base, or against the base and the tables before it
    problems = []
    listed = set()
    stage = base
    touched = set()
    for table in tables:
        moved = set()
        new_nets = defaultdict(list)
        for row in table:
            inst = escaped(row["instance"])
            if inst not in stage.components or inst not in layout.components:
                problems.append(f"{row['instance']} not in both layouts")
                continue
            master = stage.components[inst][0]
            inputs, outputs = pins[master]
            if row["row"] == "move":
                key = (inst, row["pin"])
                if row["pin"] not in inputs + outputs:
                    problems.append(f"{master} has no pin {row['pin']}")
                elif stage.net_of.get(key) != escaped(row["before"]):
                    problems.append(f"{row['instance']}/{row['pin']} on {stage.net_of.get(key, 'no net')} in the base")
                if key in moved:
                    problems.append(f"{row['instance']}/{row['pin']} in two rows")
                moved.add(key)
                targets = {} if row["after"] == "-" else {row["pin"]: row["after"]}
            else:
                if not master.startswith(row["kind"] + "x"):
                    problems.append(f"{row['instance']} is {master}, not {row['kind']}")
                problems += [f"{master} has no pin {pin}" for pin in row["pins"] if pin not in inputs + outputs]
                targets = {}
                if row["row"] == "spare":
                    # The row's kind names the function of the master that
                    # spare_kinds gives the spare's own cell kind.
                    match = SPARE.match(inst)
                    cell = kinds.get(match.group(3), ("",)) if match else ("",)
                    if cell[0] != master or not master.startswith(row["kind"] + "x"):
                        problems.append(f"{row['instance']} is not a spare {row['kind']}")
                    if inst in listed:
                        problems.append(f"{row['instance']} in two rows")
                    listed.add(inst)
                    problems += [f"{row['instance']}/{pin} not tied in the base" for pin in inputs
                                 if not on_tie(stage, inst, pin)]
                    problems += [f"{row['instance']}/{pin} drives {stage.net(inst, pin)} in the base" for pin in outputs
                                 if stage.net(inst, pin)]
                    # A flop's row gives every pin, clock and scan pins included.
                    if "CLK" in inputs:
                        missing = [pin for pin in inputs + outputs if pin not in row["pins"]]
                        if missing:
                            problems.append(f"{row['instance']} without {' '.join(missing)}")
                    targets = row["pins"]
                else:
                    problems += [f"{row['instance']}/{pin} on {stage.net_of.get((inst, pin), 'no net')} in the base"
                                 for pin, net in row["pins"].items() if stage.net_of.get((inst, pin)) != escaped(net)]
            for pin, net in targets.items():
                fresh = escaped(net) not in stage.nets
                if fresh and not net.startswith("eco_"):
                    problems.append(f"{net} is new")
                if fresh:
                    new_nets[net].append(pin in outputs)
        for net, outputs in sorted(new_nets.items()):
            if outputs.count(True) != 1 or outputs.count(False) < 1:
                problems.append(f"new net {net} with {outputs.count(True)} drivers and {outputs.count(False)} loads")

        # A net of the base that the table touches keeps one driver. A new
        # net named like one of the base shows here as a second driver.
        targets = row_targets(table)
        nets = ({stage.net_of.get(key) for key in targets} | set(targets.values())) - {None}
        following = stage.patched(targets)
        for net in sorted(nets & set(stage.nets)):
            count = len(drivers(following, net))
            port = any(inst == "PIN" for inst, _ in following.nets[net])
            if count > 1 or (not count and not port and following.nets[net]):
                problems.append(f"{net} with {count} drivers")
        touched |= nets
        stage = following
    final = stage
    counts = ", ".join(f"{sum(row['row'] == kind for row in rows)} {kind}" for kind in ROWS)
    report.check("eco_table", not problems, f"{len(rows)} rows ({counts}), {len(problems)} not as the base "
                 f"allows{named(problems)}")

    # Places and masters
    watched = {name for name in (*layout.components, *base.components) if name.startswith("spare_")}
    watched |= {escaped(row["instance"]) for row in rows}
    moved = [name for name in sorted(watched) if layout.components.get(name) != base.components.get(name)]
    report.check("eco_unmoved", bool(watched) and not moved,
                 f"{len(moved)} of {len(watched)} spare and patched cells added, removed, moved or resized"
                 f"{named(moved)}")

    # Spares that the table does not name in a spare or dead row, save the
    # pins of its move rows. A tie keeps its net when its loads fall, so its
    # net is compared by name even where it has no load left.
    def view(netlist, inst, pin):
        return netlist.net_of.get((inst, pin)) if is_tie(inst) else netlist.net(inst, pin)

    targets = row_targets(rows)
    dead = {escaped(row["instance"]) for row in rows if row["row"] == "dead"}
    changed = []
    for name in sorted(layout.components):
        if group_of(name) is None or name in used | dead:
            continue
        inputs, outputs = pins[layout.components[name][0]]
        moves = [f"{pin} from {view(base, name, pin) or 'open'} to {view(layout, name, pin) or 'open'}"
                 for pin in inputs + outputs
                 if (name, pin) not in targets and view(layout, name, pin) != view(base, name, pin)]
        if moves:
            changed.append(f"{name} {' and '.join(moves)}")
    report.check("eco_unlisted", not changed,
                 f"{len(changed)} spare cells that the table does not name changed since the base{named(changed)}")

    # Spares that it names, as the last table leaves them
    wrong = []
    for row in spare_rows:
        inst = escaped(row["instance"])
        if inst not in layout.components:
            continue
        inputs, outputs = pins[layout.components[inst][0]]
        for pin in inputs + outputs:
            if pin in row["pins"] or pin in inputs:
                want, have = final.net_of.get((inst, pin)), layout.net_of.get((inst, pin))
            else:
                want, have = final.net(inst, pin), layout.net(inst, pin)
            if want != have:
                wrong.append(f"{row['instance']}/{pin} on {have or 'no net'}, not {want or 'open'}")
    report.check("eco_spares", not wrong,
                 f"{len(spare_rows)} spare rows, {len(wrong)} pins not as their row says{named(wrong)}")

    # A spare flop's clock stays on its tie unless a row places it. Before
    # any table takes a flop, tied_inputs covers the clocks.
    flops = sorted(name for name in layout.components
                   if group_of(name) and "CLK" in pins[layout.components[name][0]][0])
    if any(inst in used for inst in flops):
        placed = [inst for inst in flops if (inst, "CLK") in targets]
        loose = [f"{inst}/CLK on {layout.net_of.get((inst, 'CLK'), 'no net')}" for inst in flops
                 if inst not in placed and not on_tie(layout, inst, "CLK")]
        report.check("spare_clocks", not loose,
                     f"{len(flops)} spare flops, {len(placed)} clocked as a table row gives, {len(loose)} others "
                     f"off their group's tie{named(loose)}")

    # Base pins moved, and dead gates. A pin moved twice is held to its last row.
    last = {(escaped(row["instance"]), row["pin"]): row for row in rows if row["row"] == "move"}
    misplaced = []
    for row in last.values():
        inst = escaped(row["instance"])
        have = layout.net(inst, row["pin"]) if row["after"] == "-" else layout.net_of.get((inst, row["pin"]))
        if have != (None if row["after"] == "-" else escaped(row["after"])):
            misplaced.append(f"{row['instance']}/{row['pin']} on {have or 'no net'}, not {row['after']}")
    report.check("eco_moves", not misplaced, f"{sum(row['row'] == 'move' for row in rows)} move rows, "
                 f"{len(misplaced)} not held{named(misplaced)}")

    alive = []
    for row in rows:
        inst = escaped(row["instance"])
        if row["row"] != "dead" or inst not in layout.components:
            continue
        outputs = pins[layout.components[inst][0]][1]
        alive += [f"{row['instance']}/{pin} drives {layout.net_of[(inst, pin)]}" for pin in outputs
                  if layout.others(inst, pin)]
        alive += [f"{row['instance']}/{pin} on {layout.net_of.get((inst, pin), 'no net')}"
                  for pin, net in row["pins"].items()
                  if layout.net_of.get((inst, pin)) != (final.net_of.get((inst, pin)) if (inst, pin) in targets
                                                        else escaped(net))]
    report.check("eco_dead", not alive, f"{sum(row['row'] == 'dead' for row in rows)} dead rows, "
                 f"{len(alive)} loads or pins not as their row says{named(alive)}")

    # Every net that the tables touch holds the base's pins, less those that
    # they take off, and the pins that they put on.
    differ = []
    for net in sorted(touched):
        want = set(final.nets.get(net, []))
        have = set(layout.nets.get(net, []))
        if want != have:
            extra = " ".join(f"{inst}/{pin}" for inst, pin in sorted(have - want)) or "none"
            missing = " ".join(f"{inst}/{pin}" for inst, pin in sorted(want - have)) or "none"
            differ.append(f"{net} extra {extra} missing {missing}")
    report.check("eco_nets", bool(touched) and not differ,
                 f"{len(touched)} nets touched by the table, {len(differ)} not as base and table give{named(differ)}")
    return used, in_use - used


def literal(text):
    return f"``{text}``"


def prose(text):
    """Table text with reStructuredText's markup characters escaped."""
    return re.sub(r"([\\*`|_])", r"\\\1", text)


def rst_table(caption, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def row(cells):
        return ("   " + "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {caption}", "", rule, row(header), rule, *map(row, lines), rule, ""]


def write_report(path, rows, def_file, groups, used, in_use, ties, reach_line):
    """The patch's spare cells and the groups they come from, for a record.
    Spares that the base already uses are neither the patch's nor left."""
    spare_rows = [row for row in rows if row["row"] == "spare"]
    text = [f".. Written by scripts/check_spares.py from {def_file}.", ""]
    text += ["The gate patch takes the spare cells in the following table, each with the function it",
             "takes and the nets of its pins.", ""]
    text += rst_table("Spare cells of the ECO", ["Spare", "Group", "Kind", "Function", "Nets"],
                      [[literal(row["instance"]), literal(group_of(row["instance"])), row["kind"],
                        prose(row["function"]), literal(" ".join(f"{pin}={net}" for pin, net in row["pins"].items()))]
                       for row in spare_rows])

    flops = [row for row in spare_rows if "CLK" in row["pins"]]
    if flops:
        text += ["The spare flops that the patch takes have the clock, data and scan nets in the",
                 "following table.", ""]
        text += rst_table("Spare flops of the ECO", ["Spare", "Clock", "Data", "Scan in", "Scan enable", "Output"],
                          [[literal(row["instance"])] + [literal(row["pins"].get(pin, "-"))
                                                         for pin in ("CLK", "D", "SI", "SE", "QN")]
                           for row in flops])

    touched = {group: cells for group, cells in groups.items() if used & set(cells.values())}
    lines = []
    for group, cells in sorted(touched.items()):
        taken = sorted(cell for cell, name in cells.items() if name in used)
        left = sorted(cell for cell, name in cells.items()
                      if name not in used | in_use and re.sub(r"\d+$", "", cell) not in ties)
        lines.append([literal(group), str(len(taken)), " ".join(taken), " ".join(left) or "none"])
    text += ["The groups that the patch uses keep the cells in the following table as spares, tie",
             "cells aside.", ""]
    text += rst_table("Spare groups used by the ECO", ["Group", "Used", "Cells used", "Cells left"], lines)
    untouched = sum(1 for cells in groups.values() if not (used | in_use) & set(cells.values()))
    text += [f"{untouched} of the {len(groups)} groups are untouched. {reach_line}", ""]
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--eco-table", action="append",
                        help="gate patch on spare cells, checked against --base-def; a second table applies on "
                             "top of the first")
    parser.add_argument("--base-def", help="final DEF of the layout that the patch starts from")
    parser.add_argument("--eco-report", help="reStructuredText tables of the patch's spare cells and groups")
    args = parser.parse_args()

    if bool(args.eco_table) != bool(args.base_def) or (args.eco_report and not args.eco_table):
        sys.exit("check_spares.py: --eco-table and --base-def go together, and --eco-report needs both")
    for path in (args.def_file, args.config, *(args.eco_table or []), *filter(None, (args.base_def,))):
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
    tables = rows = base = None
    if args.eco_table:
        tables = [read_table(path) for path in args.eco_table]
        rows = [row for table in tables for row in table]
        base = Netlist(*read_def(args.base_def))
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split(), *settings["memory_lefs"].split()]
    sizes = lef_sizes(lefs)
    for name, (master, *_) in components.items():
        if master not in sizes:
            sys.exit(f"check_spares.py: no LEF size for {master}")
    masters = {master for master, _ in kinds.values()}
    masters |= {master for name, (master, *_) in components.items() if name.startswith("spare_")}
    # The drivers of the nets that a table touches need every master's pins.
    if base:
        masters |= {master for master, *_ in (*components.values(), *base.components.values())}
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

    # Gate patch. Its spares leave the checks of tied inputs and open
    # outputs below, which hold for the rest.
    used = in_use = set()
    if rows:
        named_spares, in_use = check_patch(report, tables, Netlist(components, nets), base, pins, ties, kinds)
        used = named_spares | in_use
    unused = "unused " if rows else ""

    # Net of every pin
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def is_tie(inst):
        match = SPARE.match(inst)
        return bool(match) and match.group(3) in ties

    def pins_of(inst):
        return pins.get(components.get(inst, ("",))[0], ([], []))

    # Tied inputs. After a patch a tie may only have lost loads.
    untied = []
    for group, cells in sorted(groups.items()):
        for cell, inst in sorted(cells.items()):
            if is_tie(inst) or inst in used:
                continue
            for pin in pins_of(inst)[0]:
                connections = nets.get(net_of.get((inst, pin)), [])
                if not any(is_tie(other) and other_pin in pins_of(other)[1] and group_of(other) == group
                           for other, other_pin in connections):
                    untied.append(f"{inst}/{pin}")
    crowded = []
    wandering = []
    gained = []
    for inst in components:
        if not is_tie(inst):
            continue
        for pin in pins_of(inst)[1]:
            loads = [item for item in nets.get(net_of.get((inst, pin)), []) if item != (inst, pin)]
            if len(loads) > tie_pins:
                crowded.append(f"{inst} {len(loads)}")
            wandering += [f"{inst} to {other}/{other_pin}" for other, other_pin in loads
                          if group_of(other) != group_of(inst) or other_pin not in pins_of(other)[0]]
            if base:
                gained += [f"{inst} to {other}/{other_pin}" for other, other_pin in loads
                           if (other, other_pin) not in base.others(inst, pin)]
    inputs = "inputs of unused spares" if rows else "inputs"
    detail = (f"{len(untied)} {inputs} not on a tie of their group{named(untied)}, {len(crowded)} "
              f"ties over {tie_pins} pins{named(crowded)}, {len(wandering)} tie loads not inputs of its group"
              f"{named(wandering)}")
    if base:
        detail += f", {len(gained)} tie loads not among the base's{named(gained)}"
    report.check("tied_inputs", bool(groups) and not untied and not crowded and not wandering and not gained, detail)

    # Open outputs
    connected = []
    leaks = []
    for inst in components:
        if group_of(inst) is None or inst in used:
            continue
        for pin in pins_of(inst)[1]:
            others = [item for item in nets.get(net_of.get((inst, pin)), []) if item != (inst, pin)]
            if others and not is_tie(inst):
                connected.append(f"{inst}/{pin}")
            leaks += [f"{inst}/{pin} to {other}/{other_pin}" for other, other_pin in others
                      if other == "PIN" or not other.startswith("spare_")]
    report.check("open_outputs", bool(groups) and not connected and not leaks,
                 f"{len(connected)} outputs of {unused}non-tie spares connected{named(connected)}, "
                 f"{len(leaks)} spare loads that are not spares{named(leaks)}")

    # Reach, from the centre of every other cell to the nearest complete
    # group. After a patch only the untouched groups count, and the figure
    # is reported but not required.
    if rows:
        complete = {group: cells for group, cells in complete.items() if not used & set(cells.values())}
    boxes = group_boxes(complete, components, sizes)
    measured, beyond, unplaced, (distance, name, centre, group) = reach_figures(
        components, sizes, memories, boxes, reach)
    whose = "an untouched" if rows else "a complete"
    detail = f"{measured} cells, {beyond} beyond {reach} um of {whose} group, {unplaced} unplaced"
    if boxes and centre:
        detail += f", worst {name} at ({centre[0]:.2f}, {centre[1]:.2f}) um, {distance:.2f} um from {group}"
    if rows:
        print(f"reach: {detail}")
    else:
        report.check("reach", bool(boxes) and measured > 0 and not beyond and not unplaced, detail)

    # Area
    area = sum(sizes[master][0] * sizes[master][1]
               for name, (master, *_) in components.items() if name.startswith("spare_"))
    report.check("area", bool(groups), f"{area:.1f} um2 in {len(groups)} groups")

    if args.eco_report:
        if beyond:
            reach_line = (f"{beyond} cells lie beyond {reach:g} um of an untouched group, the farthest "
                          f"{distance:.2f} um from ``{group}``.")
        else:
            reach_line = (f"Every cell lies within {reach:g} um of an untouched group, the farthest "
                          f"{distance:.2f} um from ``{group}``.")
        write_report(args.eco_report, rows, args.def_file, groups, named_spares, in_use, ties, reach_line)
        print(f"eco report: {args.eco_report}")

    if not report.count:
        print("check: no check ran")
        sys.exit(1)
    if report.failures:
        print(f"check: {report.failures} failures")
        sys.exit(1)


if __name__ == "__main__":
    main()
