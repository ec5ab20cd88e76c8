#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ============================================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan plan.

Checks the outline, utilization, keep-outs, pin edges and the clock-pin
corner, memory places and orientations, routing layers, and the scan chains
(count, clock domains, lengths and their ends), traced through the DEF.

    check_floorplan.py --def PLACED.def --chains CHAINS.tsv --config config.tcl [--chains-only]
                       [--eco-table TABLE ...]

With --chains-only only the chain checks are reported, for the final DEF
and the chains as ordered once the clock tree is built. The spare cells
that a gate patch takes (spare rows of each --eco-table) count as ordinary
cells on the chains.
"""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SETTINGS = ("design_top core_size core_utilization utilization_ceiling channel_density core_aspect core_margin macro_halo "
            "table_master bank_master table_x macro_arrangement m9_pitch site_width pin_order_file clock_corner_span "
            "signal_layers scan_chains scan_length_spread tech_lef cell_lefs memory_lefs bank_halves half_gap half_mirror macro_y_grid")
ARRANGEMENTS = ("row", "north", "stack")


class Report:
    """Collects one line per check and the count of failures."""

    def __init__(self, only=""):
        self.failures = 0
        self.only = only
        self.count = 0

    def check(self, name, ok, detail):
        if not name.startswith(self.only):
            return
        self.count += 1
        print(f"check: {name:<24} {'pass' if ok else 'FAIL'}  {detail}")
        if not ok:
            self.failures += 1


def read_settings(config):
    """Evaluate the flow's Tcl settings and return the named values."""
    script = f"source {config}\nforeach name {{{SETTINGS}}} {{ puts \"$name\\t[set $name]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        sys.exit(f"check_floorplan.py: cannot read {config}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def site_heights(paths):
    """Return {site: height} in um from LEF files."""
    heights = {}
    for path in paths:
        for site, height in re.findall(r"^SITE (\S+)\s.*?SIZE [\d.]+ BY ([\d.]+)", Path(path).read_text(), re.M | re.S):
            heights[site] = float(height)
    return heights


def lef_sizes(paths):
    """Return {master: (width, height)} in um from LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Def:
    """The parts of a DEF that the checks need."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        rows = [(int(x), int(y), int(count) * int(step), site)
                for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
        self.rows = [(x / self.units, y / self.units, width / self.units, site) for x, y, width, site in rows]
        # The box of the rows' origins, one row short at the top; the
        # utilization check adds the row height itself.
        self.row_box = [min(r[0] for r in rows) / self.units, min(r[1] for r in rows) / self.units,
                        max(r[0] + r[2] for r in rows) / self.units, max(r[1] for r in rows) / self.units]
        self.components = {}
        body = self.section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4)) if place else None
            self.components[match.group(1)] = (match.group(2), location)
        self.pins = {}
        body = self.section(text, "PINS")
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", body, re.M | re.S):
            layer = re.search(r"\+ LAYER (\S+)", match.group(3))
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
            self.pins[match.group(1)] = (match.group(2), layer.group(1) if layer else None,
                                         (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None)
        self.tracks = {layer: (int(start) / self.units, int(step) / self.units)
                       for start, step, layer in re.findall(r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M)}
        self.blockages = re.findall(r"- PLACEMENT( \+ SOFT)? RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", self.section(text, "BLOCKAGES"))
        self.nets = {}
        self.net_layers = set()
        body = self.section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
            self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(2)))

    @staticmethod
    def section(text, name):
        start = text.find(f"\n{name} ")
        if start < 0:
            return ""
        return text[start:text.index(f"\nEND {name}", start)]


def unescape(name):
    return name.replace("\\", "")


def check_tables(report, settings, tables, banks, core_left, core_top, names):
    """The voxel tables' column where the layout's macro arrangement puts it.
    Boxes are (x0, y0, x1, y1, orient), the tables from north to south and
    the banks from west to east."""
    arrangement = settings["macro_arrangement"]
    halo = float(settings["macro_halo"])
    site = float(settings["site_width"])
    column = (min(box[0] for box in tables), min(box[1] for box in tables),
              max(box[2] for box in tables), max(box[3] for box in tables))
    column_ok = all(box[4] == "N" for box in tables) and len({round(box[0], 3) for box in tables}) == 1
    at_north = column[3] >= core_top - 1.0

    # A table in front of a pin channel, halos included, would close its mouth.
    spans = [(banks[west][2] + halo, banks[west + 1][0] - halo) for west in (0, 2)]
    closed = [f"{low:.2f}-{high:.2f}" for low, high in spans if column[0] - halo < high and column[2] + halo > low]
    mouths = f", clear of the channel mouths{'' if not closed else f' except {closed}'}"

    if arrangement == "row":
        planned = core_left + float(settings["table_x"])
        shift = column[0] - planned
        reach = 2 * float(settings["m9_pitch"])
        ok = column_ok and at_north and abs(shift) <= reach + site
        detail = (f"one column at the north edge at table_x {float(settings['table_x']):g} um ({shift:+.2f} um of "
                  f"at most {reach:g}), R0 (pins west)")
    elif arrangement == "north":
        gap = banks[0][0] - column[2]
        ok = column_ok and at_north and gap >= 2 * halo - site
        detail = f"one column at the north edge, {gap:.2f} um west of bank 0, R0 (pins west)"
    else:
        # Bank 0 is mirrored, so its pins face east and its back is its west half.
        bank = banks[0]
        middle = (bank[0] + bank[2]) / 2
        centre = (column[0] + column[2]) / 2
        back = centre <= middle if bank[4] in ("FN", "S") else centre >= middle
        below = bank[1] - column[3]
        ok = column_ok and bank[0] - 0.001 <= column[0] and column[2] <= bank[2] + 0.001 and back and below >= 0
        detail = (f"one column below the back half of bank 0, R0 (pins west), x {column[0]:.2f} to {column[2]:.2f} um "
                  f"against bank 0's {bank[0]:.2f} to {bank[2]:.2f} um, {below:.2f} um below it")
    report.check("voxel_tables", ok and not closed, f"{detail}{mouths}: {names}")


def lef_pin_centres(paths, master):
    """Return the y centres in um of a macro's signal pin shapes on M4."""
    for path in paths:
        text = Path(path).read_text()
        macro = re.search(rf"^MACRO {master}\b(.*?)^END {master}", text, re.M | re.S)
        if not macro:
            continue
        centres = []
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(1), re.M | re.S):
            if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                if layer == "M4":
                    centres += [(float(y0) + float(y1)) / 2 for y0, y1 in re.findall(r"RECT \S+ (\S+) \S+ (\S+) ;", body)]
        return centres
    return []


def cell_density(design, sizes, macros, window):
    """Share of a window that the centres of standard cells inside it cover."""
    low, bottom, high, top = window
    area = sum(sizes[master][0] * sizes[master][1] for name, (master, location) in design.components.items()
               if name not in macros and location is not None
               and low <= location[0] + sizes[master][0] / 2 <= high
               and bottom <= location[1] + sizes[master][1] / 2 <= top)
    return area / max((high - low) * (top - bottom), 1e-9)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains-only", action="store_true",
                        help="report the scan chain checks alone, for a DEF after the chains were ordered anew")
    parser.add_argument("--eco-table", action="append", default=[],
                        help="gate patch on spare cells, whose spares count as ordinary cells on the chains")
    args = parser.parse_args()

    if args.eco_table and not args.chains_only:
        sys.exit("check_floorplan.py: --eco-table goes with --chains-only")
    for path in (args.def_file, args.chains, args.config, *args.eco_table):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan.py: {path} is missing")
    taken = set()
    if args.eco_table:
        from check_spares import escaped, read_table
        taken = {escaped(row["instance"]) for path in args.eco_table
                 for row in read_table(path, "check_floorplan.py") if row["row"] == "spare"}
    settings = read_settings(args.config)
    if settings.get("macro_arrangement") not in ARRANGEMENTS:
        sys.exit(f"check_floorplan.py: no checks for the macro arrangement {settings.get('macro_arrangement')}")
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split(), *settings["memory_lefs"].split()]
    sizes = lef_sizes(lefs)
    design = Def(args.def_file)
    report = Report("chain" if args.chains_only else "")
    halo = float(settings["macro_halo"])

    # Outline and utilization. The core ends at the top of the last row,
    # one row height above its origin.
    heights = site_heights(lefs)
    if not design.rows or any(site not in heights for *_, site in design.rows):
        sys.exit(f"check_floorplan.py: no rows, or a row on a site without a LEF size, in {args.def_file}")
    left = min(x for x, _, _, _ in design.rows)
    bottom = min(y for _, y, _, _ in design.rows)
    right = max(x + length for x, _, length, _ in design.rows)
    top = max(y + heights[site] for _, y, _, site in design.rows)
    width, height = right - left, top - bottom
    aspect = width / height
    frozen_width, frozen_height = (float(value) for value in settings["core_size"].split())
    planned_aspect = float(settings["core_aspect"])
    report.check("outline", abs(width - frozen_width) < 0.001 and abs(height - frozen_height) < 0.001
                 and abs(aspect - planned_aspect) < 0.02 and (width > height if planned_aspect > 1 else height > width),
                 f"core {width:.3f} x {height:.3f} um against core_size {frozen_width:.3f} x {frozen_height:.3f}, "
                 f"aspect {aspect:.3f}")
    cell_area = macro_area = 0.0
    macros = {}
    for name, (master, location) in design.components.items():
        if master not in sizes:
            sys.exit(f"check_floorplan.py: no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        if master in (settings["table_master"], settings["bank_master"]):
            macro_area += area
            macros[name] = (master, location)
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += area
    utilization = (cell_area + macro_area) / (width * height)
    ceiling = float(settings["utilization_ceiling"])
    report.check("utilization", float(settings["core_utilization"]) - 0.03 <= utilization <= ceiling,
                 f"{utilization:.1%} of the core (cells {cell_area:.0f} um2, memories {macro_area:.0f} um2), at most {ceiling:.0%}")

    # Memories
    tables = sorted((name for name, item in macros.items() if item[0] == settings["table_master"]), key=lambda n: -macros[n][1][1])
    boxes = {}
    for name, (master, location) in macros.items():
        if location is None:
            report.check("memory_placed", False, f"{name} is not placed")
            continue
        x, y, orient = location
        w, h = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
        boxes[name] = (x, y, x + w, y + h, orient)

    # A bank is one macro, or the macros that bank_halves names under one
    # instance, stacked from south to north half_gap apart.
    halves = settings["bank_halves"].split()
    gap = float(settings["half_gap"])
    mirror = settings["half_mirror"] not in ("0", "")
    parts = defaultdict(dict)
    for name, item in macros.items():
        if item[0] == settings["bank_master"]:
            parent, _, half = unescape(name).rpartition(".")
            parts[parent if halves else unescape(name)][half if halves else ""] = name
    wanted = halves or [""]
    bank_boxes = {}
    stacking = []
    for bank, members in parts.items():
        names = [members.get(half) for half in wanted]
        if set(members) != set(wanted) or any(name not in boxes for name in names):
            stacking.append(f"{bank}: macros {sorted(members)}")
            continue
        stack = [boxes[name] for name in names]
        first = stack[0][4]
        upper_orient = {"N": "FS", "FN": "S"}.get(first) if mirror else first
        for lower, upper in zip(stack, stack[1:]):
            if abs(upper[0] - lower[0]) > 0.001 or upper[4] != upper_orient or abs(upper[1] - lower[3] - gap) > 0.0005:
                stacking.append(f"{bank}: {lower[0]:.3f} {lower[3]:.3f} {lower[4]} then {upper[0]:.3f} {upper[1]:.3f} {upper[4]}")
        bank_boxes[bank] = (stack[0][0], stack[0][1], stack[-1][2], stack[-1][3], stack[0][4])
    if halves:
        report.check("bank_halves", not stacking and len(parts) == 4,
                     f"{len(parts)} banks of {' '.join(halves)} from south to north, each {gap:.3f} um above the one "
                     f"below at the same x, {'mirrored north to south' if mirror else 'in the same orientation'} "
                     f"{stacking[:2]}")

        # Every signal pin of a half must lie on an M4 track.
        pins = lef_pin_centres(lefs, settings["bank_master"])
        start, step = design.tracks["M4"]
        height = sizes[settings["bank_master"]][1]
        off = []
        for name in (name for members in parts.values() for name in members.values()):
            y, orient = boxes[name][1], boxes[name][4]
            for centre in pins:
                absolute = y + (height - centre if orient in ("S", "FS") else centre)
                if abs((absolute - start) / step - round((absolute - start) / step)) > 0.01:
                    off.append(f"{unescape(name)} {absolute:.3f}")
        report.check("bank_pin_tracks", pins and not off,
                     f"{len(pins)} signal pins of each of {sum(len(m) for m in parts.values())} macros, "
                     f"{len(off)} off the M4 tracks {off[:2]}")
    banks = sorted(bank_boxes, key=lambda bank: bank_boxes[bank][0])
    report.check("memory_count", len(tables) == 2 and len(banks) == 4,
                 f"{len(tables)} voxel tables, {len(banks)} sum banks of {len(wanted)} macros")
    if len(boxes) == len(macros) and len(tables) == 2 and len(banks) == 4:
        check_tables(report, settings, [boxes[name] for name in tables], [bank_boxes[name] for name in banks], left, top,
                     ", ".join(f"{unescape(n)} {boxes[n][4]} x {boxes[n][0]:.2f} y {boxes[n][1]:.2f}" for n in tables))
    outside = [unescape(name) for name, box in boxes.items()
               if box[0] < left - 0.001 or box[1] < bottom - 0.001 or box[2] > right + 0.001 or box[3] > top + 0.001]
    report.check("memories_in_core", not outside and len(boxes) == len(macros),
                 f"{len(boxes) - len(outside)} of {len(macros)} memories inside the core {outside[:3]}")
    bank_orients = [bank_boxes[name][4] for name in banks]
    # Banks on the macro grid may stand up to one step short of the edge.
    north = all(bank_boxes[name][3] >= top - float(settings["macro_y_grid"]) for name in banks)
    channels = [bank_boxes[banks[i + 1]][0] - bank_boxes[banks[i]][2] for i in range(len(banks) - 1)]
    report.check("sum_banks", bank_orients == ["FN", "N", "FN", "N"] and north and len(channels) == 3
                 and channels[1] >= 2 * halo - 0.01 and min(channels[0], channels[2]) > 2 * halo,
                 f"west to east {' '.join(bank_orients)} (MY R0 MY R0), pin channels {channels[0]:.2f} and "
                 f"{channels[2]:.2f} um, backs {channels[1]:.2f} um apart" if len(channels) == 3 else "banks missing")
    # Keep-outs: no cell centre within a halo of a memory (global placement
    # leaves cells overlapping a little), and soft blockages at both mouths.
    intruders = []
    for name, (master, location) in design.components.items():
        if name in macros or location is None:
            continue
        x = location[0] + sizes[master][0] / 2
        y = location[1] + sizes[master][1] / 2
        for box in boxes.values():
            if box[0] - halo < x < box[2] + halo and box[1] - halo < y < box[3] + halo:
                intruders.append(unescape(name))
                break
    report.check("keep_outs", not intruders, f"{len(intruders)} cells within {halo} um of a memory {intruders[:5]}")
    soft = [b for b in design.blockages if b[0]]
    report.check("channel_mouths", len(soft) == 2, f"{len(soft)} soft blockages at the bank channels")

    # Local density in the two bank channels, between the halos
    limit = float(settings["channel_density"])
    for west, east in ((0, 1), (2, 3)):
        if len(banks) != 4:
            break
        low, high = bank_boxes[banks[west]][2] + halo, bank_boxes[banks[east]][0] - halo
        bottom_y, top_y = bank_boxes[banks[west]][1], bank_boxes[banks[west]][3]
        density = cell_density(design, sizes, macros, (low, bottom_y, high, top_y))
        report.check(f"channel_density_{west}{east}", density <= limit,
                     f"{density:.1%} of the channel between banks {west} and {east}, at most {limit:.0%}")

    # Rows between the halves of each bank, between their halos
    if halves and len(wanted) > 1 and gap > 2 * halo:
        for index, bank in enumerate(banks):
            box = bank_boxes[bank]
            members = [boxes[parts[bank][half]] for half in wanted]
            densities = [cell_density(design, sizes, macros, (box[0], lower[3] + halo, box[2], upper[1] - halo))
                         for lower, upper in zip(members, members[1:])]
            report.check(f"gap_density_{index}", max(densities) <= limit,
                         f"{max(densities):.1%} of the rows between the halves of bank {index}, at most {limit:.0%}")

    # Pins
    sides = {}
    for line in Path(settings["pin_order_file"]).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        for word in words[3:]:
            bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", word)
            if bus:
                low, high = sorted((int(bus.group(2)), int(bus.group(3))))
                for index in range(low, high + 1):
                    sides[f"{bus.group(1)}[{index}]"] = words[0]
            else:
                sides[word] = words[0]
    die_left, die_bottom, die_right, die_top = design.die
    wrong = []
    signal_pins = {unescape(name): item for name, item in design.pins.items() if name not in ("VDD", "VSS")}
    for name, (net, layer, place) in signal_pins.items():
        if place is None or name not in sides:
            wrong.append(name)
            continue
        x, y = place
        edge = {"west": abs(x - die_left), "east": abs(x - die_right),
                "south": abs(y - die_bottom), "north": abs(y - die_top)}[sides[name]]
        if edge > 0.5:
            wrong.append(name)
    report.check("pin_edges", not wrong and len(signal_pins) == len(sides),
                 f"{len(signal_pins)} ports, {len(wrong)} off their edge {wrong[:5]}")
    span = float(settings["clock_corner_span"])
    for clock in ("clk_core", "hclk"):
        place = signal_pins.get(clock, (None, None, None))[2]
        distance = math.hypot(place[0] - die_left, place[1] - die_bottom) if place else float("inf")
        report.check(f"corner_{clock}", distance <= span, f"{distance:.2f} um from the southwest corner, at most {span}")

    # Routing layers
    top_signal = int(settings["signal_layers"].split("-")[1].lstrip("M"))
    high = sorted({layer for _, layer, _ in signal_pins.values() if layer and int(layer.lstrip("M")) > top_signal}
                  | {layer for layer in design.net_layers if int(layer.lstrip("M")) > top_signal})
    supply_layers = {layer for name in ("VDD", "VSS") for layer in [design.pins.get(name, (None, None, None))[1]] if layer}
    report.check("routing_layers", not high and supply_layers <= {"M9"},
                 f"signals up to M{top_signal} (above it: {high or 'none'}), supply pins on {sorted(supply_layers)}")

    # Scan chains, traced through the nets of the DEF
    pins_on = defaultdict(dict)
    port_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[unescape(pin)] = net
            else:
                pins_on[inst][pin] = net
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in ("Y", "QN", "GCLK", "Q", "H", "L") or pin.startswith(("rd_out", "rdata_out")):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def reaches(net, target):
        """Whether a net reaches another through buffers and inverters."""
        frontier = [net]
        for _ in range(16):
            if target in frontier:
                return True
            frontier = [pins_on[inst].get("Y") for current in frontier
                        for inst, _ in loads.get(current, []) if inst in repeaters]
        return False

    def clock_of(inst):
        net = pins_on[inst].get("CLK")
        for _ in range(64):
            for port in ("clk_core", "hclk"):
                if port_net.get(port) == net:
                    return port
            if net not in drivers:
                return None
            source = drivers[net][0]
            net = pins_on[source].get("CLK") or pins_on[source].get("A")
        return None

    def synchronizer_stage(inst):
        """Whether a flop's data comes, through a few gates, from the other
        clock or from the asynchronous reset."""
        domain = clock_of(inst)
        frontier = [pins_on[inst].get("D")]
        for _ in range(4):
            following = []
            for net in frontier:
                if net is None:
                    continue
                if net == port_net.get("rst_core_n"):
                    return True
                if net not in drivers:
                    continue
                source = drivers[net][0]
                if "SI" in pins_on[source]:
                    if clock_of(source) not in (None, domain):
                        return True
                    continue
                if source in macros:
                    continue
                following += [item for pin, item in pins_on[source].items() if drivers.get(item, (None,))[0] != source]
            frontier = following
        return False

    planned = dict(zip(settings["scan_chains"].split()[::2], map(int, settings["scan_chains"].split()[1::2])))
    repeaters = {name for name, (master, _) in design.components.items() if master.startswith(("BUF", "INV", "HB"))}

    def follow(net, wanted):
        """Find the load pin that a net reaches through buffers and inverters."""
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if wanted(inst, pin):
                        return inst, current
                    if inst in repeaters:
                        following.append(pins_on[inst].get("Y"))
            frontier = [item for item in following if item]
        return None, None

    # A chain list may carry the polarity of scan_out as a sixth column.
    rows = [line.split("\t") for line in Path(args.chains).read_text().splitlines()[1:] if line]
    if any(len(row) not in (5, 6) for row in rows):
        sys.exit(f"check_floorplan.py: {args.chains} holds a row of neither five nor six fields")
    found = defaultdict(list)
    for index, domain, length, *_ in rows:
        index = int(index)
        net = port_net.get(f"scan_in[{index}]")
        out_net = port_net.get(f"scan_out[{index}]")
        chain = []
        seen = set()
        ends_at_port = False
        while net is not None:
            inst, _ = follow(net, lambda inst, pin: pin == "SI" and inst not in seen
                             and (inst in taken or not inst.startswith("spare_")))
            if inst is None:
                ends_at_port = reaches(net, out_net)
                break
            seen.add(inst)
            chain.append(inst)
            net = pins_on[inst].get("QN")
        clocks = {clock_of(inst) for inst in chain}
        last = chain[-1] if chain else None
        first_stage = last is not None and synchronizer_stage(last)
        report.check(f"chain_{index}", ends_at_port and clocks == {domain} and len(chain) == int(length) and not first_stage,
                     f"{len(chain)} flops on {sorted(c or '?' for c in clocks)}, listed {length} on {domain}, "
                     f"{'ends at' if ends_at_port else 'does not reach'} scan_out[{index}]"
                     f"{', ends on a flop loaded across the clocks' if first_stage else ''}")
        found[domain].append(len(chain))
    # Spare flops stay off the chains, with their scan pins tied low, until
    # a gate patch takes one.
    spare_flops = sum(1 for inst, pins in pins_on.items()
                      if "SI" in pins and inst.startswith("spare_") and inst not in taken)
    scan_flops = sum(1 for pins in pins_on.values() if "SI" in pins) - spare_flops
    stitched = sum(sum(lengths) for lengths in found.values())
    report.check("chain_count", {d: len(v) for d, v in found.items()} == planned and stitched == scan_flops,
                 f"{ {d: len(v) for d, v in found.items()} } against {planned}, {stitched} scan flops stitched "
                 f"of {scan_flops}, {spare_flops} spare flops apart")
    spread = float(settings["scan_length_spread"])
    for domain, lengths in found.items():
        ratio = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
        report.check(f"chain_lengths_{domain}", ratio <= spread, f"{min(lengths)} to {max(lengths)} flops, spread {ratio:.1%}")

    if not report.count:
        print("check: no check ran")
        sys.exit(1)
    if report.failures:
        print(f"check: {report.failures} failures")
        sys.exit(1)


if __name__ == "__main__":
    main()
