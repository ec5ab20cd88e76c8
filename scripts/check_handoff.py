#!/usr/bin/env python3
# ============================================================================
# check_handoff.py: hand-off views against each other and the layout
# ============================================================================

import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import pin_table

SETTINGS = "design_top layout_name core_size core_margin pin_order_file pin_layer_sides clock_corner_span tech_lef cell_lefs"
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "hclk")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
EDGE_TOLERANCE = 0.5


class Report:
    """One line per check, and the names of those that failed."""

    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail):
        print(f"check: {name:<22} {'pass' if ok else 'FAIL'}  {detail}")
        if not ok:
            self.failed.append(name)


def nm(value):
    return round(float(value) * 1000)


def read_settings(config):
    script = f"source {config}\nforeach name {{{SETTINGS}}} {{ puts \"$name\\t[set $name]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        sys.exit(f"check_handoff.py: cannot read {config}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def expand(word):
    bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", word)
    if not bus:
        return [word]
    first, last = int(bus.group(2)), int(bus.group(3))
    step = 1 if last >= first else -1
    return [f"{bus.group(1)}[{index}]" for index in range(first, last + step, step)]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(path):
    """Macro name, size, origin, pins and obstructions; boxes in nm."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if macro is None:
        raise ValueError("no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN (\S+) ([-\d.]+) ([-\d.]+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(nm(value) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = defaultdict(list)
    obs = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions[layer].append(tuple(nm(value) for value in words[1:5]))
    return {"name": macro.group(1), "size": (nm(size.group(1)), nm(size.group(2))) if size else None,
            "foreign": (foreign.group(1), nm(foreign.group(2)), nm(foreign.group(3))) if foreign else None,
            "pins": pins, "obstructions": obstructions}


def read_def(path):
    """Die, pins with their absolute shapes, components and the layers in use."""
    die = None
    units = 1000
    pins = {}
    components = {}
    layers = set()
    section = None
    item = []

    def close_pin(words):
        text = " ".join(words)
        name = words[1].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        shapes = []
        for match in re.finditer(r"\+ PORT(.*?)(?=\+ PORT|$)", text):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(1))
            if place is None or place.group(3) != "N":
                shapes.append((None, None))
                continue
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
                x0, y0, x1, y1 = (int(value) * 1000 // units for value in box)
                shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = tuple(int(words[index]) * 1000 // units for index in (2, 3, 6, 7))
                elif words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if section == "PINS" and item:
                    close_pin(item)
                section, item = None, []
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
            elif section == "PINS":
                if words[0] == "-" and item:
                    close_pin(item)
                    item = []
                item += words
            elif section in ("NETS", "SPECIALNETS"):
                for index, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and re.fullmatch(r"M\d+", words[index + 1]):
                        layers.add(words[index + 1])
    if die is None:
        raise ValueError("no DIEAREA")
    for pin in pins.values():
        layers.update(layer for layer, _ in pin["shapes"] if layer)
    return {"die": die, "pins": pins, "components": components, "layers": layers}


def read_netlist(path, top):
    """Port directions by bit and instances by name."""
    text = Path(path).read_text()
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        raise ValueError(f"no module {top}")
    body = module.group(1)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = master
    return ports, instances


def read_liberty(path):
    """Cell name, pin directions, clock pins and supply pins of a one-cell model."""
    text = Path(path).read_text()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells")
    library = re.search(r"^library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    pins = {}
    clocks = set()
    supplies = {}
    for match in re.finditer(r"^\s*(pin|pg_pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M):
        kind, name = match.groups()
        following = text[match.end():match.end() + 400]
        if kind == "pg_pin":
            pg_type = re.search(r"pg_type\s*:\s*(\w+)", following)
            supplies[name] = pg_type.group(1) if pg_type else None
            continue
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", following, re.M)
        pins[name] = direction.group(1).upper() if direction else None
        if re.search(r"^\s*clock\s*:\s*true", following, re.M):
            clocks.add(name)
    return {"cell": cells[0], "library": library.group(1) if library else None,
            "pins": pins, "clocks": clocks, "supplies": supplies}


def read_pin_order(path):
    """[(side, from, to, [ports])] in file order."""
    groups = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        groups.append((words[0], float(words[1]), float(words[2]), [port for word in words[3:] for port in expand(word)]))
    return groups


def pin_groups_caption(layout):
    return "Pin groups" if layout == "wide" else f"Pin groups, {layout} layout"


def read_pin_table(path, layout):
    """{(side, from, to): (layer, count)} from the floorplan document's pin
    groups of one layout."""
    caption = pin_groups_caption(layout)
    lines = Path(path).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == f".. table:: {caption}"]
    if len(starts) != 1:
        raise ValueError(f"{len(starts)} tables '{caption}' in {path}, not one")
    rows = {}
    for line in lines[starts[0] + 1:]:
        row = re.search(r"\s(north|south|east|west)\s+([\d.]+)-([\d.]+)\s+(M\d+)\s+(\d+)\s*$", line)
        if row:
            rows[(row.group(1), float(row.group(2)), float(row.group(3)))] = (row.group(4), int(row.group(5)))
        elif rows and not line.strip():
            break
    return rows


def lef_classes(paths):
    classes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            found = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            classes[name] = found.group(1).strip() if found else ""
    return classes


def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    box = tops[0].dbbox() if len(tops) == 1 else None
    return [cell.name for cell in tops], (nm(box.left), nm(box.bottom), nm(box.right), nm(box.top)) if box else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def compare_ports(report, name, reference, ports, directions=True):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    turned = sorted(port for port in set(reference) & set(ports) if directions and reference[port] != ports[port])
    report.check(f"ports_{name}", not (missing or extra or turned),
                 f"{len(ports)} ports against {len(reference)} in the final DEF; missing {missing[:4] or 'none'}, "
                 f"extra {extra[:4] or 'none'}, other direction {turned[:4] or 'none'}")


def pin_box(shapes, layer):
    boxes = [box for shape_layer, box in shapes if shape_layer == layer]
    if len(boxes) != 1:
        return None
    return boxes[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--integration", required=True)
    parser.add_argument("--table", help="layout whose pin tables the documents are read for (the configured layout)")
    args = parser.parse_args()

    settings = read_settings(args.config)
    layout = args.table or settings["layout_name"]
    top = settings["design_top"]
    views = {"lef": args.views / f"{top}.lef", "netlist": args.views / f"{top}.v", "gds": args.views / f"{top}.gds",
             "pins": args.views / f"{top}.pins"}
    views.update({f"lib_{corner}": args.views / f"{top}_{corner}.lib" for corner in CORNERS})
    report = Report()
    missing = [str(path) for path in [*views.values(), Path(args.def_file), Path(args.floorplan), Path(args.integration)] if not path.is_file()]
    report.check("inputs", not missing, f"missing {missing}" if missing else f"{len(views)} views, final DEF, two documents")
    if missing:
        finish(report)

    try:
        lef = read_lef(views["lef"])
        design = read_def(args.def_file)
        netlist_ports, instances = read_netlist(views["netlist"], top)
        libraries = {corner: read_liberty(views[f"lib_{corner}"]) for corner in CORNERS}
        order = read_pin_order(views["pins"])
        table = read_pin_table(args.floorplan, layout)
        flow_order = read_pin_order(settings["pin_order_file"])
        classes = lef_classes(settings["cell_lefs"].split())
        gds_tops, gds_box = read_gds(views["gds"])
    except (ValueError, AttributeError, ImportError, OSError) as error:
        report.check("read", False, f"a view could not be read: {error!r}")
        finish(report)

    # Port sets and directions
    reference = {name: pin["direction"] for name, pin in design["pins"].items() if name not in SUPPLIES}
    lef_signals = {name: pin["direction"] for name, pin in lef["pins"].items() if name not in SUPPLIES}
    compare_ports(report, "lef", reference, lef_signals)
    compare_ports(report, "netlist", reference, netlist_ports)
    for corner, library in libraries.items():
        compare_ports(report, f"lib_{corner}", reference, library["pins"])
    order_ports = [port for _, _, _, ports in order for port in ports]
    doubled = sorted({port for port in order_ports if order_ports.count(port) > 1})
    compare_ports(report, "pin_order", reference, {port: None for port in order_ports}, directions=False)
    report.check("pin_order_once", not doubled, f"ports listed twice: {doubled[:4] or 'none'}")
    report.check("pin_order_file", order == flow_order,
                 f"{len(order)} groups of the view against {len(flow_order)} of {settings['pin_order_file']}, "
                 + ("equal" if order == flow_order else "not equal"))

    # Names, clocks and supplies
    names = {library["cell"] for library in libraries.values()} | {lef["name"]}
    report.check("cell_names", names == {top} and all(libraries[c]["library"] == f"{top}_{c}" for c in CORNERS),
                 f"cells {sorted(names)}, libraries {[libraries[c]['library'] for c in CORNERS]}")
    uses = {name: pin["use"] for name, pin in lef["pins"].items() if name not in SUPPLIES}
    wrong_use = sorted(name for name, use in uses.items() if use != ("CLOCK" if name in CLOCKS else "SIGNAL"))
    lib_clocks = {corner: sorted(library["clocks"]) for corner, library in libraries.items()}
    report.check("clock_pins", not wrong_use and all(clocks == sorted(CLOCKS) for clocks in lib_clocks.values()),
                 f"LEF USE CLOCK on {sorted(n for n, u in uses.items() if u == 'CLOCK')}, other use on "
                 f"{wrong_use[:4] or 'no other port'}; Liberty clocks {lib_clocks['SS']}")
    for supply, use in SUPPLIES.items():
        pin = lef["pins"].get(supply)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        same = pin is not None and sorted(pin["shapes"]) == sorted(design["pins"].get(supply, {}).get("shapes", []))
        pg = {corner: library["supplies"].get(supply) for corner, library in libraries.items()}
        wanted = "primary_power" if use == "POWER" else "primary_ground"
        report.check(f"supply_{supply}", pin is not None and pin["use"] == use and layers == ["M9"] and same
                     and set(pg.values()) == {wanted},
                     f"LEF USE {pin['use'] if pin else 'none'} on {layers}, {len(pin['shapes']) if pin else 0} shapes "
                     f"{'equal to' if same else 'unlike'} the DEF's; Liberty {sorted(set(map(str, pg.values())))}")

    # Outline
    frozen = [nm(value) for value in settings["core_size"].split()]
    margin = nm(settings["core_margin"])
    outline = (frozen[0] + 2 * margin, frozen[1] + 2 * margin) if len(frozen) == 2 else None
    die = design["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    report.check("outline", lef["size"] == die_size == outline and die[:2] == (0, 0)
                 and lef["foreign"] == (top, 0, 0),
                 f"LEF {lef['size']}, DEF die {die_size} at {die[:2]}, frozen {outline} nm; FOREIGN {lef['foreign']}")
    report.check("gds", gds_tops == [lef["name"]] and gds_box == (0, 0, *lef["size"]),
                 f"top cells {gds_tops}, box {gds_box} nm against the LEF's {(0, 0, *lef['size'])}")

    # Obstructions
    width, height = lef["size"]
    covered = sorted(layer for layer, boxes in lef["obstructions"].items() if (0, 0, width, height) in boxes)
    uncovered = sorted(design["layers"] - set(covered), key=lambda layer: int(layer[1:]))
    report.check("obstructions", not uncovered, f"whole die blocked on {covered}; layers of the layout left open: "
                 f"{uncovered or 'none'}")

    # Pin places
    layer_of_side = dict(zip(settings["pin_layer_sides"].split()[::2], settings["pin_layer_sides"].split()[1::2]))
    doc_wrong = []
    for side, start, end, ports in order:
        row = table.get((side, start, end))
        if row is None or row != (layer_of_side.get(side), len(ports)):
            doc_wrong.append(f"{side} {start}-{end}: document {row}, flow {(layer_of_side.get(side), len(ports))}")
    stale = sorted(set(table) - {(side, start, end) for side, start, end, _ in order})
    report.check("pin_groups_document", not doc_wrong and not stale,
                 f"{len(order)} groups of the pin order file against {len(table)} rows of the floorplan's "
                 f"'{pin_groups_caption(layout)}'; differing {doc_wrong[:2] or 'none'}, rows without a group {stale or 'none'}")

    length = {"south": width, "north": width, "west": height, "east": height}
    off = []
    unlike_def = []
    out_of_order = []
    for side, start, end, ports in order:
        layer = layer_of_side.get(side)
        previous = -math.inf
        for port in ports:
            box = pin_box(lef["pins"].get(port, {}).get("shapes", []), layer)
            if box != pin_box(design["pins"].get(port, {}).get("shapes", []), layer) or box is None:
                unlike_def.append(port)
            if box is None:
                off.append(port)
                continue
            edge_gap = {"south": box[1], "north": height - box[3], "west": box[0], "east": width - box[2]}[side]
            along = (box[0] + box[2]) / 2 if side in ("south", "north") else (box[1] + box[3]) / 2
            low, high = start * length[side] - nm(EDGE_TOLERANCE), end * length[side] + nm(EDGE_TOLERANCE)
            if edge_gap != 0 or not low <= along <= high:
                off.append(port)
            if along <= previous:
                out_of_order.append(port)
            previous = along
    report.check("pin_places", not off and not unlike_def and not out_of_order,
                 f"{len(order_ports)} ports; off their edge, layer or span {off[:4] or 'none'}, out of order "
                 f"{out_of_order[:4] or 'none'}, LEF shape unlike the DEF's {unlike_def[:4] or 'none'}")
    span = float(settings["clock_corner_span"])
    for clock in CLOCKS:
        shapes = lef["pins"].get(clock, {}).get("shapes", [])
        centres = [((box[0] + box[2]) / 2000, (box[1] + box[3]) / 2000) for _, box in shapes]
        distance = min((math.hypot(x, y) for x, y in centres), default=math.inf)
        report.check(f"corner_{clock}", distance <= span, f"{distance:.2f} um from the southwest corner, at most {span}")

    # The integration notes' pin table, written by pin_table.py
    centres = {name: (shapes[0][0], (shapes[0][1][0] + shapes[0][1][2]) / 2000, (shapes[0][1][1] + shapes[0][1][3]) / 2000)
               for name, pin in design["pins"].items() if name not in SUPPLIES for shapes in [pin["shapes"]] if shapes}
    fresh = pin_table.block(pin_table.table(views["pins"], centres), layout)
    try:
        block, problem = pin_table.split_doc(Path(args.integration).read_text(), layout)[1], ""
    except ValueError as error:
        block, problem = None, f"; {error}"
    report.check("pin_table_document", block == fresh,
                 f"the integration notes' '{pin_table.labels(layout)[2]}' " + ("equals" if block == fresh else "differs from")
                 + f" the final DEF's pins (make pin-table writes it){problem}")

    # Netlist cells
    physical = {master for master, kind in classes.items() if kind.startswith(PHYSICAL_CLASSES)}
    logical = {name: master for name, master in design["components"].items() if master not in physical}
    absent = sorted(set(logical) - set(instances))
    added = sorted(set(instances) - set(logical))
    swapped = sorted(name for name in set(logical) & set(instances) if logical[name] != instances[name])
    physical_left = sorted(name for name, master in instances.items() if master in physical)
    report.check("netlist_cells", not (absent or added or swapped or physical_left),
                 f"{len(instances)} instances against {len(logical)} in the DEF less "
                 f"{len(design['components']) - len(logical)} physical-only; missing {absent[:3] or 'none'}, "
                 f"extra {added[:3] or 'none'}, other master {swapped[:3] or 'none'}, physical-only "
                 f"{physical_left[:3] or 'none'}")
    finish(report)


def finish(report):
    for name in report.failed:
        print(f"check_handoff: FAIL {name}")
    if report.failed:
        sys.exit(1)
    print("check_handoff: every view agrees")
    sys.exit(0)


if __name__ == "__main__":
    main()
