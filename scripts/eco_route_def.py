#!/usr/bin/env python3
# ============================================================================
# eco_route_def.py: DEF wiring of a metal-only ECO
# ============================================================================
"""Compare, trim and splice the wiring of a metal-only ECO in DEF.

    eco_route_def.py prepare --base BASE.def --patched PATCHED.def --lef L.. --dir DIR
    eco_route_def.py splice  --dir DIR --routed ROUTED.def --out RESULT.def
    eco_route_def.py check   --base BASE.def --result RESULT.def --lef L.. --dir DIR
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Metal and cut layers that a metal-only change leaves alone
FROZEN_LAYERS = {"M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "Pad"}
ROUTE_LAYERS = ("M2", "M3", "M4")
PIN_NAME = "PIN"
BRANCH_PREFIX = "eco_branch__"
ANCHOR_PREFIX = "eco_anchor__"


class DefError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================
class Lef:
    def __init__(self, paths):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        stack = []
        layer = None
        macro = None
        pin = None
        for raw in path.read_text().splitlines():
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            key = words[0]
            if not stack:
                if key == "LAYER" and len(words) > 1:
                    stack.append(("LAYER", words[1]))
                    self.layers[words[1]] = {"type": None, "width": None}
                    self.order.append(words[1])
                elif key == "VIA" and len(words) > 1:
                    stack.append(("VIA", words[1]))
                    self.vias[words[1]] = []
                elif key == "MACRO":
                    macro = {"size": (0, 0), "pins": defaultdict(list), "obs": []}
                    self.macros[words[1]] = macro
                    stack.append(("MACRO", words[1]))
                elif key in ("VIARULE", "SITE", "SPACING", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE"):
                    stack.append((key, words[1] if len(words) > 1 and key != "SPACING" else key))
                continue
            kind, name = stack[-1]
            if key == "END":
                closing = words[1] if len(words) > 1 else None
                if kind in ("PORT", "OBS") and closing is None:
                    stack.pop()
                elif closing == name:
                    stack.pop()
                    if kind == "PIN":
                        pin = None
                continue
            if kind == "LAYER":
                entry = self.layers[name]
                if key == "TYPE":
                    entry["type"] = words[1]
                elif key == "WIDTH" and entry["width"] is None and len(words) == 3:
                    entry["width"] = dbu(words[1])
            elif kind == "VIA":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    self.vias[name].append((layer, rect_of(words[1:5])))
            elif kind == "MACRO":
                if key == "SIZE":
                    macro["size"] = (dbu(words[1]), dbu(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    stack.append(("PIN", pin))
                elif key == "OBS":
                    stack.append(("OBS", name))
            elif kind == "PIN":
                if key == "PORT":
                    stack.append(("PORT", name))
            elif kind in ("PORT", "OBS"):
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    shape = (layer, rect_of(words[1:5]))
                    if kind == "PORT":
                        macro["pins"][pin].append(shape)
                    else:
                        macro["obs"].append(shape)
                elif key == "POLYGON":
                    raise DefError(f"{path}: polygons are not read ({line})")

    def metal(self, name):
        return self.layers.get(name, {}).get("type") == "ROUTING"

    def width(self, name):
        return self.layers[name]["width"]


def dbu(text):
    return int(round(float(text) * 1000))


def rect_of(words):
    x1, y1, x2, y2 = (dbu(word) for word in words)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# ============================================================================
# DEF
# ============================================================================
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
PIN_PAIR = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING_START = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")


class Net:
    __slots__ = ("name", "start", "end", "pins", "ndr", "elements", "header")

    def __init__(self, name, start, end):
        self.name = name
        self.start = start
        self.end = end
        self.pins = []
        self.ndr = None
        self.elements = None
        self.header = ""


class Design:
    def __init__(self, path, lef):
        self.path = Path(path)
        self.lef = lef
        self.lines = self.path.read_text().splitlines()
        self.sections = {}
        for index, line in enumerate(self.lines):
            if line[:1].isupper():
                word = line.split(" ", 1)[0]
                if word in SECTIONS:
                    self.sections[word] = [index, None]
                elif word == "END" and line[4:].strip() in SECTIONS:
                    self.sections[line[4:].strip()][1] = index
        for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
            if name not in self.sections or self.sections[name][1] is None:
                raise DefError(f"{self.path}: no {name} section")
        self.vias = self.read_vias()
        self.ndrs = self.read_ndrs()
        self.components = self.read_components()
        self.bterms = self.read_bterms()
        self.nets = self.read_nets("NETS")

    # ------------------------------------------------------------------------
    # Sections
    # ------------------------------------------------------------------------
    def section(self, name):
        start, end = self.sections.get(name, (None, None))
        if start is None:
            return []
        return self.lines[start + 1:end]

    def statements(self, name):
        text = []
        for line in self.section(name):
            text.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []
        if text:
            raise DefError(f"{self.path}: {name} ends inside a statement")

    def read_vias(self):
        vias = {name: list(shapes) for name, shapes in self.lef.vias.items()}
        for statement in self.statements("VIAS"):
            words = statement.replace(";", " ").split()
            name = words[1]
            shapes = []
            values = {}
            index = 2
            while index < len(words):
                if words[index] != "+":
                    index += 1
                    continue
                key = words[index + 1]
                if key == "RECT":
                    layer = words[index + 2]
                    numbers = [int(word) for word in words[index + 3:index + 11] if word not in "()"]
                    x1, y1, x2, y2 = numbers[:4]
                    shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                    index += 11
                else:
                    end = index + 2
                    while end < len(words) and words[end] != "+":
                        end += 1
                    values[key] = words[index + 2:end]
                    index = end
            if "VIARULE" in values:
                shapes = generated_via(values)
            if not shapes:
                raise DefError(f"{self.path}: via {name} has no shapes")
            vias[name] = shapes
        return vias

    def read_ndrs(self):
        ndrs = {}
        name = None
        for line in self.section("NONDEFAULTRULES"):
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                ndrs[name] = {}
            elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                ndrs[name][words[2]] = int(words[words.index("WIDTH") + 1])
        return ndrs

    def read_components(self):
        components = {}
        for statement in self.statements("COMPONENTS"):
            words = statement.split()
            if "(" not in words:
                raise DefError(f"{self.path}: component {words[1]} is not placed")
            at = words.index("(")
            components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
        return components

    def read_bterms(self):
        """Return {pin name: [(layer, rect)]} of the die's pins."""
        bterms = {}
        for statement in self.statements("PINS"):
            words = statement.split()
            shapes = []
            place = None
            index = 0
            while index < len(words):
                if words[index] == "LAYER":
                    numbers = [int(word) for word in words[index + 2:index + 10] if word not in "()"]
                    shapes.append((words[index + 1], numbers[:4]))
                    index += 10
                elif words[index] == "POLYGON":
                    raise DefError(f"{self.path}: pin {words[1]} has a polygon, which is not read")
                elif words[index] in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    index += 6
                else:
                    index += 1
            if place is None:
                continue
            x, y, orient = place
            bterms[words[1]] = [(layer, transform_rect(rect, x, y, orient, None, origin=True)) for layer, rect in shapes]
        return bterms

    def read_nets(self, section):
        nets = {}
        start = self.sections[section][0] + 1
        end = self.sections[section][1]
        index = start
        while index < end:
            line = self.lines[index]
            if not line.lstrip().startswith("- "):
                raise DefError(f"{self.path}:{index + 1}: expected a net")
            first = index
            while not self.lines[index].rstrip().endswith(";"):
                index += 1
            net = Net(line.split()[1], first, index)
            header = []
            for row in range(first, index + 1):
                text = self.lines[row].strip()
                if text.startswith(WIRING_START):
                    break
                header.append(text)
            net.header = " ".join(header)
            if any(f" {key.strip()} " in f" {net.header} " for key in WIRING_START):
                raise DefError(f"{self.path}:{first + 1}: wiring that shares a line with the net's pins is not read")
            head = net.header.split(" + ", 1)[0]
            net.pins = [(a, b) for a, b in PIN_PAIR.findall(head)]
            words = net.header.split()
            if "NONDEFAULTRULE" in words:
                net.ndr = words[words.index("NONDEFAULTRULE") + 1]
            nets[net.name] = net
            index += 1
        return nets

    # ------------------------------------------------------------------------
    # Wiring
    # ------------------------------------------------------------------------
    def wiring_lines(self, net):
        lines = self.lines[net.start:net.end + 1]
        for row, line in enumerate(lines):
            if line.strip().startswith(WIRING_START):
                return lines[row:]
        return []

    def elements(self, net):
        if net.elements is None:
            net.elements = parse_wiring(" ".join(self.wiring_lines(net)), f"{self.path}: net {net.name}")
        return net.elements

    def width(self, layer, taper, ndr):
        if not taper and ndr and layer in self.ndrs.get(ndr, {}):
            return self.ndrs[ndr][layer]
        return self.lef.width(layer)

    def shapes(self, element, ndr):
        """Return [(layer, (x1, y1, x2, y2))] of one wiring element."""
        kind = element[0]
        if kind == "W":
            _, layer, x1, y1, x2, y2, taper = element
            half = self.width(layer, taper, ndr) / 2
            return [(layer, (x1 - half, y1 - half, x2 + half, y2 + half))]
        if kind == "V":
            _, name, x, y = element
            if name not in self.vias:
                raise DefError(f"{self.path}: unknown via {name}")
            return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in self.vias[name]]
        _, layer, x, y, dx1, dy1, dx2, dy2 = element
        return [(layer, (x + dx1, y + dy1, x + dx2, y + dy2))]

    def via_layers(self, name):
        metals = [layer for layer, _ in self.vias[name] if self.lef.metal(layer)]
        metals = sorted(set(metals), key=self.lef.order.index)
        return metals[0], metals[-1]

    def pin_shapes(self, pin):
        owner, name = pin
        if owner == PIN_NAME:
            return self.bterms.get(name, [])
        master, x, y, orient = self.components[owner]
        macro = self.lef.macros.get(master)
        if macro is None:
            raise DefError(f"{self.path}: no LEF for {master}")
        return [(layer, transform_rect(rect, x, y, orient, macro["size"])) for layer, rect in macro["pins"].get(name, [])]


def generated_via(values):
    cut_x, cut_y = (int(v) for v in values["CUTSIZE"])
    bottom, cut, top = values["LAYERS"]
    space_x, space_y = (int(v) for v in values["CUTSPACING"])
    bx, by, tx, ty = (int(v) for v in values["ENCLOSURE"])
    rows, columns = (int(v) for v in values.get("ROWCOL", ["1", "1"]))
    ox, oy = (int(v) for v in values.get("ORIGIN", ["0", "0"]))
    obx, oby, otx, oty = (int(v) for v in values.get("OFFSET", ["0", "0", "0", "0"]))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    x1, y1 = ox - width / 2, oy - height / 2
    x2, y2 = ox + width / 2, oy + height / 2
    return [(bottom, (x1 - bx + obx, y1 - by + oby, x2 + bx + obx, y2 + by + oby)),
            (cut, (x1, y1, x2, y2)),
            (top, (x1 - tx + otx, y1 - ty + oty, x2 + tx + otx, y2 + ty + oty))]


def transform_rect(rect, x, y, orient, size, origin=False):
    """Place a master's rect at (x, y); DEF puts the placed box's corner
    there, a die pin's own origin is the point itself."""
    x1, y1, x2, y2 = rect
    if origin:
        width = height = 0
    else:
        width, height = size
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FW":
            point = (height - py, width - px)
        elif orient == "FE":
            point = (py, px)
        else:
            raise DefError(f"unknown orientation {orient}")
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def parse_wiring(text, where):
    """Return the elements of a net's regular wiring: ('W', layer, x1, y1,
    x2, y2, taper), ('V', via, x, y) and ('R', layer, x, y, dx1, dy1, dx2, dy2)."""
    words = text.replace(";", " ").split()
    elements = []
    index = 0
    layer = None
    taper = False
    point = None
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER"):
                layer, taper, point = words[index], False, None
                index += 1
            elif key == "NOSHIELD":
                raise DefError(f"{where}: shield wiring is not read")
            continue
        if word == "NEW":
            layer, taper, point = words[index + 1], False, None
            index += 2
            continue
        if word == "TAPER":
            taper = True
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            raise DefError(f"{where}: {word} is not read")
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) != 2:
                raise DefError(f"{where}: a point with an extension is not read")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                (ax, ay), (bx, by) = sorted([point, (x, y)])
                if ax != bx and ay != by:
                    raise DefError(f"{where}: diagonal wire")
                elements.append(("W", layer, ax, ay, bx, by, taper))
            point = (x, y)
            index = close + 1
        elif point is None:
            raise DefError(f"{where}: {word} before the first point")
        elif word == "RECT":
            values = [int(v) for v in words[index + 2:index + 6]]
            elements.append(("R", layer, point[0], point[1], *values))
            index += 7
        elif index + 1 < len(words) and words[index + 1] in ORIENTS:
            raise DefError(f"{where}: a turned via is not read")
        else:
            elements.append(("V", word, point[0], point[1]))
            index += 1
    return elements


def wiring_text(design, elements):
    """Write elements as regular wiring statements, one a line."""
    lines = []
    for element in elements:
        if element[0] == "W":
            _, layer, x1, y1, x2, y2, taper = element
            second = f"( {x2} * )" if y1 == y2 else f"( * {y2} )"
            if (x1, y1) == (x2, y2):
                second = f"( {x2} {y2} )"
            body = f"{layer}{' TAPER' if taper else ''} ( {x1} {y1} ) {second}"
        elif element[0] == "V":
            _, name, x, y = element
            body = f"{design.via_layers(name)[0]} ( {x} {y} ) {name}"
        else:
            _, layer, x, y, dx1, dy1, dx2, dy2 = element
            body = f"{layer} ( {x} {y} ) RECT ( {dx1} {dy1} {dx2} {dy2} )"
        lines.append(("      NEW " if lines else "      + ROUTED ") + body)
    return lines


# ============================================================================
# Geometry
# ============================================================================
def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Groups:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def connected_pins(design, elements, pins, ndr):
    """Group a net's pins by the metal that joins them; return the groups of
    pins and the count of elements that reach no pin."""
    items = [design.shapes(element, ndr) for element in elements]
    items += [design.pin_shapes(pin) for pin in pins]
    groups = Groups(len(items))
    by_layer = defaultdict(list)
    for index, shapes in enumerate(items):
        for layer, rect in shapes:
            if design.lef.metal(layer):
                by_layer[layer].append((rect, index))
    for shapes in by_layer.values():
        shapes.sort()
        for first, (rect, index) in enumerate(shapes):
            for other, second in shapes[first + 1:]:
                if other[0] > rect[2]:
                    break
                if touch(rect, other):
                    groups.join(index, second)
    count = len(elements)
    pin_groups = defaultdict(list)
    for offset, pin in enumerate(pins):
        pin_groups[groups.find(count + offset)].append(pin)
    loose = sum(1 for index in range(count) if groups.find(index) not in pin_groups)
    return list(pin_groups.values()), loose


# ============================================================================
# Changes
# ============================================================================
def net_changes(base, patched):
    """Return {net: (removed pins, added pins)} for every net whose pins
    differ; a net of the patch alone has every pin added."""
    changes = {}
    for name, net in patched.nets.items():
        old = set(base.nets[name].pins) if name in base.nets else set()
        new = set(net.pins)
        if old != new:
            changes[name] = (sorted(old - new), sorted(new - old))
    for name, net in base.nets.items():
        if name not in patched.nets and net.pins:
            raise DefError(f"net {name} of the base is missing from the patch")
    return changes


def frozen(design, element):
    return any(layer in FROZEN_LAYERS for layer, _ in design.shapes(element, None))


def trim(design, net, removed):
    """Remove the wiring that served the removed pins alone: from each such
    pin back to the first junction, a kept pin or a frozen layer. Return the
    kept elements and the removed ones."""
    elements = design.elements(net)
    kept_pins = [pin for pin in net.pins if pin not in removed]
    ndr = net.ndr

    # Nodes on each layer, and the wires that run through them
    nodes = defaultdict(set)
    for element in elements:
        if element[0] == "W":
            _, layer, x1, y1, x2, y2, _ = element
            nodes[layer].update({(x1, y1), (x2, y2)})
        elif element[0] == "V":
            bottom, top = design.via_layers(element[1])
            nodes[bottom].add(element[2:4])
            nodes[top].add(element[2:4])

    edges = []
    for element in elements:
        if element[0] == "W":
            _, layer, x1, y1, x2, y2, _ = element
            if x1 == x2:
                points = [(x1, y) for y in sorted({y for x, y in nodes[layer] if x == x1 and y1 <= y <= y2})]
            else:
                points = [(x, y1) for x in sorted({x for x, y in nodes[layer] if y == y1 and x1 <= x <= x2})]
            if len(points) == 1:
                points = points * 2
            for a, b in zip(points, points[1:]):
                edges.append((element, (layer, *a), (layer, *b)))
        elif element[0] == "V":
            bottom, top = design.via_layers(element[1])
            edges.append((element, (bottom, *element[2:4]), (top, *element[2:4])))

    # Pins that each node lands on
    pin_rects = {pin: design.pin_shapes(pin) for pin in net.pins}
    landing = defaultdict(set)
    for element, a, b in edges:
        for node in (a, b):
            layer, x, y = node
            pad = None
            if element[0] == "V":
                pad = [rect for name, rect in design.shapes(element, ndr) if name == layer]
            for pin, shapes in pin_rects.items():
                for pin_layer, rect in shapes:
                    if pin_layer != layer:
                        continue
                    if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] or pad and overlap(pad[0], rect):
                        landing[node].add(pin)

    incident = defaultdict(set)
    for index, (_, a, b) in enumerate(edges):
        incident[a].add(index)
        incident[b].add(index)

    # Prune from the removed pins
    stops = []
    alive = set(range(len(edges)))
    queue = [node for node, pins in landing.items() if pins & set(removed)]
    touched = set()
    while queue:
        node = queue.pop()
        if landing[node] & set(kept_pins):
            continue
        live = [index for index in incident[node] if index in alive]
        if len(live) != 1:
            continue
        index = live[0]
        element, a, b = edges[index]
        if frozen(design, element):
            stops.append(node)
            continue
        alive.discard(index)
        touched.add(node)
        other = b if a == node else a
        touched.add(other)
        queue.append(other)

    # Rebuild the wiring from the edges that are left
    dead_nodes = {node for node in touched if not any(index in alive for index in incident[node])}
    kept = []
    removed_elements = []
    pieces = defaultdict(list)
    for index, (element, a, b) in enumerate(edges):
        pieces[element].append((index in alive, a, b))
    for element in elements:
        if element[0] == "R":
            node = (element[1], element[2], element[3])
            (removed_elements if node in dead_nodes else kept).append(element)
            continue
        parts = pieces[element]
        if all(state for state, _, _ in parts):
            kept.append(element)
            continue
        if not any(state for state, _, _ in parts):
            removed_elements.append(element)
            continue
        # A wire cut at a junction keeps its live stretch.
        for state, stretch in stretches(parts):
            (layer, ax, ay), (_, bx, by) = stretch
            (kept if state else removed_elements).append(("W", layer, ax, ay, bx, by, element[6]))
    return kept, removed_elements, kept_pins, stops


def stretches(parts):
    """Join the pieces of a wire into runs of equal state."""
    runs = []
    for state, a, b in parts:
        if runs and runs[-1][0] == state and runs[-1][1][1] == a:
            runs[-1] = (state, (runs[-1][1][0], b))
        else:
            runs.append((state, (a, b)))
    return runs


# ============================================================================
# Scratch design
# ============================================================================
def special_text(design, name, pins, use, elements, ndr):
    """Write a net as special wiring with the same shapes: regular wire ends
    reach half a width past their points, special ones stop there."""
    head = f"    - {name}" + "".join(f" ( {a} {b} )" for a, b in pins) + f" + USE {use}"
    rects = []
    routes = []
    for element in elements:
        if element[0] == "W":
            _, layer, x1, y1, x2, y2, taper = element
            width = design.width(layer, taper, ndr)
            half = width // 2
            if width % 2 or (x1, y1) == (x2, y2):
                rects.append(design.shapes(element, ndr)[0])
            elif y1 == y2:
                routes.append(f"{layer} {width} ( {x1 - half} {y1} ) ( {x2 + half} {y2} )")
            else:
                routes.append(f"{layer} {width} ( {x1} {y1 - half} ) ( {x2} {y2 + half} )")
        elif element[0] == "V":
            _, via, x, y = element
            routes.append(f"{design.via_layers(via)[0]} 0 ( {x} {y} ) {via}")
        else:
            rects.append(design.shapes(element, ndr)[0])
    lines = [head]
    for layer, (x1, y1, x2, y2) in rects:
        lines.append(f"      + RECT {layer} ( {int(x1)} {int(y1)} ) ( {int(x2)} {int(y2)} )")
    for index, route in enumerate(routes):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + route)
    lines[-1] += " ;"
    return lines


def net_use(net):
    words = net.header.split()
    return words[words.index("USE") + 1] if "USE" in words else "SIGNAL"


def rect_distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return dx + dy


def pin_box(design, pin):
    rects = [rect for _, rect in design.pin_shapes(pin)]
    if not rects:
        raise DefError(f"pin {pin[0]}/{pin[1]} has no shape")
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def choose_anchor(design, kept, ndr, added, stops=()):
    """Return the group of joined kept shapes on one routing layer that lies
    nearest to the new pins, and the elements that own them. The router
    takes it as a pin of the branch: it wires exactly one port of a pin, and
    refuses vias in ports, so a pin can hold one layer of kept wiring.

    Where trimming stopped at a frozen via, that via's pad is taken instead:
    the upper wiring must stay, and the branch then uses it rather than
    leaving it hanging on a lone pad, which breaks the minimum area."""
    items = [(layer, rect, element) for element in kept
             for layer, rect in design.shapes(element, ndr) if layer in ROUTE_LAYERS]
    if not items:
        return None
    groups = shape_groups([(layer, rect) for layer, rect, _ in items])
    boxes = [pin_box(design, pin) for pin in added]
    owner = {(layer, rect): element for layer, rect, element in items}
    ends = [group for group in groups
            if any(layer == stop[0] and rect[0] <= stop[1] <= rect[2] and rect[1] <= stop[2] <= rect[3]
                   for stop in stops for layer, rect in group)]
    best = min(ends or groups, key=lambda group: min(rect_distance(rect, box) for _, rect in group for box in boxes))
    members = []
    for shape in best:
        if owner[shape] not in members:
            members.append(owner[shape])
    return {"members": members, "shapes": best}


def plan_changes(base, patched):
    """Trim each changed net and name what the router must join."""
    plan = {}
    for name, (removed, added) in sorted(net_changes(base, patched).items()):
        entry = {"removed_pins": removed, "added_pins": added, "kept": [], "removed": [], "anchor": None}
        if name not in base.nets or not base.nets[name].pins:
            entry["change"] = "new"
        else:
            net = base.nets[name]
            if base.elements(net) != patched.elements(patched.nets[name]):
                raise DefError(f"net {name}: the patched DEF's wiring is not the base's")
            kept, cut, kept_pins, stops = trim(base, net, removed)
            entry["kept"], entry["removed"] = kept, cut
            if kept and len(kept_pins) > 1:
                groups, _ = connected_pins(base, kept, kept_pins, net.ndr)
                if len(groups) > 1:
                    raise DefError(f"net {name}: trimming parted the kept pins")
            if added and kept:
                entry["anchor"] = choose_anchor(base, kept, net.ndr, added, stops)
                if entry["anchor"] is None:
                    raise DefError(f"net {name}: no kept wiring on {ROUTE_LAYERS[0]}-{ROUTE_LAYERS[-1]} to join")
            if added and not kept:
                entry["change"] = "rerouted"
            elif removed and added:
                entry["change"] = "trimmed+grown"
            else:
                entry["change"] = "trimmed" if removed else "grown"

        # A net with nothing kept is routed whole.
        entry["branch"] = None
        if added:
            entry["branch"] = BRANCH_PREFIX + name if entry["anchor"] else name
        plan[name] = entry
    return plan


def write_scratch(patched, plan, path):
    lines = patched.lines
    out = []
    start = patched.sections["PINS"][0] if "PINS" in patched.sections else patched.sections["SPECIALNETS"][0]
    out.extend(lines[:start])

    # Die pins, and one pin on the kept wiring of each grown net
    anchors = []
    for name, entry in plan.items():
        if entry["anchor"] and entry["branch"]:
            shapes = [(layer, tuple(rect)) for layer, rect in entry["anchor"]["shapes"]]
            x = int(min(rect[0] for _, rect in shapes))
            y = int(min(rect[1] for _, rect in shapes))
            anchor = [f"    - {ANCHOR_PREFIX}{name} + NET {entry['branch']} + DIRECTION INOUT + USE SIGNAL",
                      "      + PORT"]
            for layer, rect in shapes:
                anchor.append(f"        + LAYER {layer} ( {int(rect[0]) - x} {int(rect[1]) - y} ) ( {int(rect[2]) - x} {int(rect[3]) - y} )")
            anchor.append(f"        + FIXED ( {x} {y} ) N ;")
            anchors.append(anchor)
    pin_lines = patched.section("PINS")
    out.append(f"PINS {count_statements(pin_lines) + len(anchors)} ;")
    out.extend(pin_lines)
    for anchor in anchors:
        out.extend(anchor)
    out.append("END PINS")
    pins_end = patched.sections["PINS"][1] + 1 if "PINS" in patched.sections else start

    # The anchors' cuts, which the reader takes only inside vias, as
    # blockages, so that new cuts keep their spacing from them
    cuts = []
    for name, entry in plan.items():
        if entry["anchor"] and entry["branch"]:
            for element in entry["anchor"]["members"]:
                for layer, rect in patched.shapes(tuple(element), None):
                    if patched.lef.layers[layer]["type"] == "CUT":
                        cuts.append(f"    - LAYER {layer} RECT ( {int(rect[0])} {int(rect[1])} ) ( {int(rect[2])} {int(rect[3])} ) ;")
    blockages = patched.section("BLOCKAGES")
    out.append(f"BLOCKAGES {count_statements(blockages) + len(cuts)} ;")
    out.extend(blockages)
    out.extend(cuts)
    out.append("END BLOCKAGES")
    after = patched.sections["BLOCKAGES"][1] + 1 if "BLOCKAGES" in patched.sections else pins_end
    out.extend(lines[after:patched.sections["SPECIALNETS"][0]])

    # Every wire that stays, as special wiring
    held = []
    routed = []
    for name, net in patched.nets.items():
        entry = plan.get(name)
        if entry is None:
            held.append(special_text(patched, name, net.pins, net_use(net), patched.elements(net), net.ndr))
            continue
        kept = [tuple(element) for element in entry["kept"]]
        if entry["anchor"]:
            # The anchor pin stands in for its group of kept shapes, and the
            # rest of its elements' metal stays held. The reader refuses cut
            # shapes outside vias, so the members' cuts are left out.
            layer_of = entry["anchor"]["shapes"][0][0]
            members = {tuple(element) for element in entry["anchor"]["members"]}
            kept = [element for element in kept if element not in members]
            kept += [("R", layer, 0, 0, *rect) for element in members for layer, rect in patched.shapes(element, net.ndr)
                     if layer != layer_of and patched.lef.metal(layer)]
        added = {tuple(pin) for pin in entry["added_pins"]}
        old_pins = [pin for pin in net.pins if pin not in added]
        if entry["branch"] != name:
            held.append(special_text(patched, name, old_pins, net_use(net), kept, net.ndr))
        if entry["branch"]:
            pins = [tuple(pin) for pin in entry["added_pins"]]
            if entry["branch"] == name:
                pins = net.pins
            text = f"    - {entry['branch']}" + "".join(f" ( {a} {b} )" for a, b in pins)
            if entry["anchor"]:
                text += f" ( {PIN_NAME} {ANCHOR_PREFIX}{name} )"
            routed.append([text + f" + USE {net_use(net)} ;"])
    special = patched.section("SPECIALNETS")
    out.append(f"SPECIALNETS {count_statements(special) + len(held)} ;")
    out.extend(special)
    for block in held:
        out.extend(block)
    out.append("END SPECIALNETS")
    out.append(f"NETS {len(routed)} ;")
    for block in routed:
        out.extend(block)
    out.append("END NETS")
    out.append("END DESIGN")
    Path(path).write_text("\n".join(out) + "\n")
    return len(held), len(routed)


def shape_groups(shapes):
    groups = Groups(len(shapes))
    for first, (layer, rect) in enumerate(shapes):
        for second in range(first + 1, len(shapes)):
            if shapes[second][0] == layer and touch(rect, shapes[second][1]):
                groups.join(first, second)
    ports = defaultdict(list)
    for index, shape in enumerate(shapes):
        ports[groups.find(index)].append(shape)
    return list(ports.values())


def count_statements(lines):
    return sum(1 for line in lines if line.lstrip().startswith("- "))


# ============================================================================
# Splice
# ============================================================================
def join_branch(design, kept, branch, pins, ndr):
    """Join a branch to the kept wiring as the router joins its own wires:
    a branch wire on the track of a kept wire ends at that wire's end point,
    and stubs that the pin access left loose are dropped. Wires that only
    overlap along a track count as faults of the wiring."""
    # Kept wires and via centres on each track, with their shapes
    tracks = defaultdict(list)
    for element in kept:
        if element[0] == "W":
            _, layer, x1, y1, x2, y2, taper = element
            rect = design.shapes(element, ndr)[0][1]
            if y1 == y2:
                tracks[layer, "x", y1].append((x1, x2, rect))
            else:
                tracks[layer, "y", x1].append((y1, y2, rect))
        elif element[0] == "V":
            _, via, x, y = element
            for layer, rect in design.shapes(element, ndr):
                if layer in design.via_layers(via):
                    tracks[layer, "x", y].append((x, x, rect))
                    tracks[layer, "y", x].append((y, y, rect))
    joined = []
    for element in branch:
        if element[0] != "W":
            joined.append(element)
            continue
        _, layer, x1, y1, x2, y2, taper = element
        axis, fixed, low, high = ("x", y1, x1, x2) if y1 == y2 else ("y", x1, y1, y2)
        half = design.width(layer, taper, ndr) / 2
        pieces = [(low, high)]
        # Via centres first, so that a kept wire has the last word on its
        # stretch of the track
        for k1, k2, shape in sorted(tracks.get((layer, axis, fixed), []), key=lambda item: item[0] != item[1]):
            cut = []
            for a, b in pieces:
                rect = (a - half, fixed - half, b + half, fixed + half) if axis == "x" else (fixed - half, a - half, fixed + half, b + half)
                if not touch(rect, shape):
                    cut.append((a, b))
                    continue
                if a < k1:
                    cut.append((a, k1))
                if b > k2:
                    cut.append((k2, b))
            pieces = cut
        for a, b in pieces:
            if a == b and (low, high) != (a, b):
                continue
            joined.append(("W", layer, a, fixed, b, fixed, taper) if axis == "x" else ("W", layer, fixed, a, fixed, b, taper))

    # Each branch wire ends at the last point that joins it to a via, another
    # wire or a pin; a stub past it is a dead end, and one with a single such
    # point goes.
    pin_shapes = [shape for pin in pins for shape in design.pin_shapes(pin)]
    changed = True
    while changed:
        changed = False
        for index, element in enumerate(joined):
            if element[0] != "W":
                continue
            points = joints(design, element, kept + joined[:index] + joined[index + 1:], pin_shapes)
            _, layer, x1, y1, x2, y2, taper = element
            if len(points) < 2:
                del joined[index]
                changed = True
                break
            low, high = min(points), max(points)
            trimmed = ("W", layer, low, y1, high, y2, taper) if y1 == y2 else ("W", layer, x1, low, x2, high, taper)
            if trimmed != element:
                joined[index] = trimmed
                changed = True
                break
    metal = [shape for element in kept + joined if element[0] != "R" for shape in design.shapes(element, ndr)]
    return [element for element in joined
            if element[0] != "R" or any(name == element[1] and rect[0] <= element[2] <= rect[2] and rect[1] <= element[3] <= rect[3]
                                        for name, rect in metal)]


def joints(design, wire, others, pin_shapes):
    """Return the places along a wire where a via, another wire or a pin
    joins its centre line."""
    _, layer, x1, y1, x2, y2, _ = wire
    horizontal = y1 == y2
    low, high = (x1, x2) if horizontal else (y1, y2)

    def on_line(x, y):
        return (y == y1 and x1 <= x <= x2) if horizontal else (x == x1 and y1 <= y <= y2)

    points = set()
    for other in others:
        if other[0] == "V":
            if layer in design.via_layers(other[1]) and on_line(other[2], other[3]):
                points.add(other[2] if horizontal else other[3])
        elif other[0] == "W" and other[1] == layer:
            _, _, a1, b1, a2, b2, _ = other
            for x, y in ((a1, b1), (a2, b2)):
                if on_line(x, y):
                    points.add(x if horizontal else y)
            if (b1 == b2) != horizontal:
                # A crossing or a T on either wire
                x, y = (a1, y1) if horizontal else (x1, b1)
                if on_line(x, y) and a1 <= x <= a2 and b1 <= y <= b2:
                    points.add(x if horizontal else y)
    for x, y in ((x1, y1), (x2, y2)):
        if any(name == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for name, rect in pin_shapes):
            points.add(x if horizontal else y)
    return [point for point in points if low <= point <= high]


def splice(patched, plan, routed, path):
    """Write the patched DEF with each changed net's kept wiring and the
    router's new branches."""
    replace = {}
    for name, entry in plan.items():
        net = patched.nets[name]
        elements = [tuple(element) for element in entry["kept"]]
        branch = []
        if entry["branch"]:
            if entry["branch"] not in routed.nets:
                raise DefError(f"the routed scratch design has no net {entry['branch']}")
            branch = routed.elements(routed.nets[entry["branch"]])
            if not branch:
                raise DefError(f"the router left {entry['branch']} without wiring")
            if elements:
                branch = join_branch(patched, elements, branch, net.pins, net.ndr)
        entry["branch_wiring"] = branch
        header = patched.lines[net.start:net.end + 1]
        wiring = patched.wiring_lines(net)
        header = header[:len(header) - len(wiring)] if wiring else header
        header[-1] = re.sub(r"\s*;\s*$", "", header[-1])
        body = wiring_text(patched, elements + branch)
        lines = header + body
        lines[-1] += " ;"
        replace[net.start] = (net.end, lines)
    out = []
    index = 0
    while index < len(patched.lines):
        if index in replace:
            end, lines = replace[index]
            out.extend(lines)
            index = end + 1
            continue
        out.append(patched.lines[index])
        index += 1
    Path(path).write_text("\n".join(out) + "\n")


# ============================================================================
# Checks
# ============================================================================
def special_shapes(design):
    """Yield (net, layer, rect) of the special wiring; special paths end flush
    with their points."""
    for statement in design.statements("SPECIALNETS"):
        words = statement.replace(";", " ").split()
        name = words[1]
        index = 2
        layer = width = point = None
        while index < len(words):
            word = words[index]
            if word in ("+", "NEW"):
                key = words[index + 1]
                if word == "NEW" or key in ("ROUTED", "FIXED", "COVER"):
                    start = index + (1 if word == "NEW" else 2)
                    layer, width, point = words[start], int(words[start + 1]), None
                    index = start + 2
                elif key == "RECT":
                    numbers = [int(v) for v in words[index + 3:index + 11] if v not in "()"]
                    x1, y1, x2, y2 = numbers
                    yield name, words[index + 2], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    index += 11
                elif key in ("SHAPE", "MASK", "STYLE", "USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN"):
                    index += 3
                elif key == "POLYGON" or key == "VIA":
                    raise DefError(f"{design.path}: special net {name}: + {key} is not read")
                else:
                    index += 2
                continue
            if word == "(":
                if layer is None:
                    close = words.index(")", index)
                    index = close + 1
                    continue
                x = point[0] if words[index + 1] == "*" else int(words[index + 1])
                y = point[1] if words[index + 2] == "*" else int(words[index + 2])
                if point is not None:
                    half = width / 2
                    (ax, ay), (bx, by) = sorted([point, (x, y)])
                    if ay == by:
                        yield name, layer, (ax, ay - half, bx, by + half)
                    else:
                        yield name, layer, (ax - half, ay, bx + half, by)
                point = (x, y)
                index += 4
                continue
            if layer is not None and point is not None and word in design.vias:
                for via_layer, r in design.vias[word]:
                    yield name, via_layer, (point[0] + r[0], point[1] + r[1], point[0] + r[2], point[1] + r[3])
            index += 1


def coverage(elements):
    """Return {track: merged intervals} of the wires, a track being a layer
    with its direction and centre line."""
    tracks = defaultdict(list)
    for element in elements:
        if element[0] == "W":
            _, layer, x1, y1, x2, y2, _ = element
            if y1 == y2:
                tracks[layer, "x", y1].append((x1, x2))
            else:
                tracks[layer, "y", x1].append((y1, y2))
    merged = {}
    for track, spans in tracks.items():
        spans.sort()
        runs = [list(spans[0])]
        for a, b in spans[1:]:
            if a <= runs[-1][1]:
                runs[-1][1] = max(runs[-1][1], b)
            else:
                runs.append([a, b])
        merged[track] = runs
    return merged


def uncovered(first, second):
    """Return the length in um of the wires of first that second lacks."""
    total = 0
    other = coverage(second)
    for track, runs in coverage(first).items():
        for a, b in runs:
            length = b - a
            for c, d in other.get(track, []):
                length -= max(0, min(b, d) - max(a, c))
            total += length
    return total / 1000


def element_layers(design, elements):
    layers = {layer for element in elements for layer, _ in design.shapes(element, None)}
    return ",".join(sorted(layers, key=design.lef.order.index))


class Checks:
    def __init__(self, log):
        self.log = log
        self.failed = []

    def report(self, name, ok, detail):
        line = f"eco_route: check {name}: {'pass' if ok else 'FAIL'}, {detail}"
        print(line)
        self.log.append(line)
        if not ok:
            self.failed.append(name)


def check(base, result, plan, tsv, limit=20):
    checks = Checks([])

    # Cells, die pins, blockages and rules are the base's.
    for section in ("COMPONENTS", "PINS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES"):
        same = base.section(section) == result.section(section)
        checks.report(f"{section.lower()} unchanged", same, f"{len(result.section(section))} lines")
    same = base.section("SPECIALNETS") == result.section("SPECIALNETS")
    checks.report("supply wiring unchanged", same, f"{len(result.section('SPECIALNETS'))} lines of special nets")

    # Connections are the patch's.
    wrong = []
    for name, net in result.nets.items():
        expected = set(base.nets[name].pins) if name in base.nets else set()
        if name in plan:
            expected = (expected - {tuple(p) for p in plan[name]["removed_pins"]}) | {tuple(p) for p in plan[name]["added_pins"]}
        if set(net.pins) != expected:
            wrong.append(name)
    missing = [name for name in base.nets if name not in result.nets]
    checks.report("connections", not wrong and not missing,
                  f"{len(result.nets)} nets, {len(wrong)} differ from the patch, {len(missing)} missing"
                  + (f": {' '.join((wrong + missing)[:limit])}" if wrong or missing else ""))

    # Wiring of every net against the base
    differing = {}
    frozen_shapes = 0
    for name, net in result.nets.items():
        new = result.elements(net)
        old = base.elements(base.nets[name]) if name in base.nets else []
        frozen_shapes += sum(1 for element in old if frozen(base, element))
        if base.nets.get(name) and base.wiring_lines(base.nets[name]) == result.wiring_lines(net):
            continue
        old_count = defaultdict(int)
        for element in old:
            old_count[element] += 1
        added = []
        for element in new:
            if old_count.get(element, 0):
                old_count[element] -= 1
            else:
                added.append(element)
        removed = [element for element, count in old_count.items() for _ in range(count)]
        if added or removed:
            differing[name] = (added, removed)
    others = sorted(set(differing) - set(plan))
    checks.report("only changed nets rewired", not others,
                  f"{len(differing)} nets differ from the base, {len(others)} outside the patch"
                  + (f": {' '.join(others[:limit])}" if others else ""))
    unrouted = [name for name, entry in plan.items() if entry["added_pins"] and not (differing.get(name) or [[]])[0]]
    checks.report("new branches present", not unrouted,
                  f"{sum(1 for e in plan.values() if e['added_pins'])} nets gained pins, {len(unrouted)} without new wiring"
                  + (f": {' '.join(unrouted[:limit])}" if unrouted else ""))

    broken = []
    for name, entry in plan.items():
        if name not in base.nets:
            continue
        left = defaultdict(int)
        for element in result.elements(result.nets[name]):
            left[element] += 1
        for element in entry["kept"]:
            if left[element] <= 0:
                broken.append(name)
                break
            left[element] -= 1
    checks.report("kept wiring intact", not broken,
                  f"{sum(len(e['kept']) for e in plan.values())} kept elements of {len(plan)} changed nets, {len(broken)} nets lost some"
                  + (f": {' '.join(broken[:limit])}" if broken else ""))

    upper = [name for name, (added, removed) in differing.items()
             if any(frozen(result, e) for e in added) or any(frozen(base, e) for e in removed)]
    checks.report("M5-M9 and V4-V8 unchanged", not upper,
                  f"{frozen_shapes} wiring elements of the base there, {len(upper)} nets changed there"
                  + (f": {' '.join(upper[:limit])}" if upper else ""))
    low_wires = [name for name, (added, _) in differing.items()
                 if any(e[0] == "W" and e[1] not in ROUTE_LAYERS for e in added)]
    checks.report("new wires on M2-M4", not low_wires,
                  f"{sum(1 for a, _ in differing.values() for e in a if e[0] == 'W')} new wire segments"
                  + (f", other layers in {' '.join(low_wires[:limit])}" if low_wires else ""))

    # Each changed net joins all its pins, and nothing is left loose.
    opens = []
    loose_total = 0
    for name in plan:
        net = result.nets[name]
        groups, loose = connected_pins(result, result.elements(net), net.pins, net.ndr)
        loose_total += loose
        if len(groups) > 1 or loose:
            opens.append(f"{name}({len(groups)} parts, {loose} loose)")
    checks.report("changed nets connected", not opens,
                  f"{len(plan)} nets, {len(opens)} open or with loose wiring, {loose_total} loose elements"
                  + (f": {' '.join(opens[:limit])}" if opens else ""))

    faults = []
    for name in plan:
        faults += [f"{name} {fault}" for fault in joint_faults(result, result.nets[name])]
    checks.report("wire joints", not faults,
                  f"{len(faults)} dead ends or overlaps on changed nets" + (f": {'; '.join(faults[:limit])}" if faults else ""))

    shorts = find_shorts(result, plan)
    checks.report("no shorts", not shorts,
                  f"{len(shorts)} shapes of changed nets touch another net's metal"
                  + (f": {'; '.join(shorts[:limit])}" if shorts else ""))

    # Report of the changed nets, lengths as wire that one side lacks
    rows = ["net\tchange\tlayers\tlength_um\tremoved_um"]
    total_added = total_removed = 0
    for name, entry in sorted(plan.items()):
        added, removed = differing.get(name, ([], []))
        old = base.elements(base.nets[name]) if name in base.nets else []
        new = result.elements(result.nets[name])
        gained, lost = uncovered(new, old), uncovered(old, new)
        total_added += gained
        total_removed += lost
        layers = element_layers(result, added + removed)
        rows.append(f"{name}\t{entry['change']}\t{layers or '-'}\t{gained:.3f}\t{lost:.3f}")
    Path(tsv).write_text("\n".join(rows) + "\n")
    print(f"eco_route: {len(differing)} nets rewired, {total_added:.1f} um added, {total_removed:.1f} um removed")
    return checks


def joint_faults(design, net):
    """Return the wires of a net that end away from a via, another wire or a
    pin (dead ends), or that lie along another wire of the net on its track
    (overlaps). The router joins its own wires only at such points."""
    elements = design.elements(net)
    pin_shapes = [shape for pin in net.pins for shape in design.pin_shapes(pin)]
    faults = []
    wires = [element for element in elements if element[0] == "W"]
    for index, wire in enumerate(wires):
        others = [element for element in elements if element is not wire and element[0] != "R"]
        points = joints(design, wire, others, pin_shapes)
        _, layer, x1, y1, x2, y2, _ = wire
        ends = (x1, x2) if y1 == y2 else (y1, y2)
        if ends[0] != ends[1] and not all(end in points for end in ends):
            faults.append(f"dead end {layer} ({x1 / 1000:.3f}, {y1 / 1000:.3f})")
        for other in wires[index + 1:]:
            if other[1] != layer or (other[3] == other[5]) != (y1 == y2):
                continue
            if y1 == y2 and other[3] == y1 and min(x2, other[4]) > max(x1, other[2]) or \
               x1 == x2 and other[2] == x1 and min(y2, other[5]) > max(y1, other[3]):
                faults.append(f"overlap {layer} ({x1 / 1000:.3f}, {y1 / 1000:.3f})")
    return faults


def find_shorts(design, plan, margin=1000, cell=2000):
    """Return the shapes of changed nets that touch metal of another net, an
    unconnected pin or an obstruction on the same layer."""
    mine = []
    for name in plan:
        net = design.nets[name]
        for element in design.elements(net):
            for layer, rect in design.shapes(element, net.ndr):
                if design.lef.metal(layer):
                    mine.append((layer, rect, name))
    if not mine:
        return []
    x1 = min(r[0] for _, r, _ in mine) - margin
    y1 = min(r[1] for _, r, _ in mine) - margin
    x2 = max(r[2] for _, r, _ in mine) + margin
    y2 = max(r[3] for _, r, _ in mine) + margin
    region = (x1, y1, x2, y2)
    grid = defaultdict(list)

    def add(layer, rect, owner):
        if not design.lef.metal(layer) or not touch(rect, region):
            return
        for gx in range(int(rect[0] // cell), int(rect[2] // cell) + 1):
            for gy in range(int(rect[1] // cell), int(rect[3] // cell) + 1):
                grid[layer, gx, gy].append((rect, owner))

    owner_of = {}
    for name, net in design.nets.items():
        for pin in net.pins:
            owner_of[pin] = name
        if name in plan:
            continue
        for element in design.elements(net):
            for layer, rect in design.shapes(element, net.ndr):
                add(layer, rect, name)
    for name, layer, rect in special_shapes(design):
        add(layer, rect, name)
    for statement in design.statements("SPECIALNETS"):
        words = statement.split()
        for a, b in PIN_PAIR.findall(statement.split(" + ", 1)[0]):
            if a == "*":
                continue
            owner_of[(a, b)] = words[1]
    for inst, (master, x, y, orient) in design.components.items():
        macro = design.lef.macros[master]
        box = transform_rect((0, 0, *macro["size"]), x, y, orient, macro["size"])
        if not touch(box, region):
            continue
        for pin, shapes in macro["pins"].items():
            owner = owner_of.get((inst, pin), f"unconnected {inst}/{pin}")
            if owner_of.get((inst, pin)) is None and pin in ("VDD", "VSS"):
                owner = pin
            for layer, rect in shapes:
                add(layer, transform_rect(rect, x, y, orient, macro["size"]), owner)
        for layer, rect in macro["obs"]:
            add(layer, transform_rect(rect, x, y, orient, macro["size"]), f"obstruction of {inst}")
    for name, shapes in design.bterms.items():
        for layer, rect in shapes:
            add(layer, rect, owner_of.get((PIN_NAME, name), name))

    # Changed nets against each other too
    for layer, rect, name in mine:
        add(layer, rect, name)
    found = []
    seen = set()
    for layer, rect, name in mine:
        for gx in range(int(rect[0] // cell), int(rect[2] // cell) + 1):
            for gy in range(int(rect[1] // cell), int(rect[3] // cell) + 1):
                for other, owner in grid[layer, gx, gy]:
                    if owner == name or not touch(rect, other):
                        continue
                    if owner.startswith("obstruction") and not overlap(rect, other):
                        continue
                    key = (name, owner, layer)
                    if key not in seen:
                        seen.add(key)
                        found.append(f"{name} and {owner} on {layer} at ({rect[0] / 1000:.3f}, {rect[1] / 1000:.3f})")
    return found


# ============================================================================
# Commands
# ============================================================================
def load_plan(folder):
    plan = json.loads((Path(folder) / "plan.json").read_text())
    for entry in plan.values():
        for key in ("kept", "removed", "removed_pins", "added_pins"):
            entry[key] = [tuple(item) for item in entry[key]]
        if entry["anchor"]:
            entry["anchor"]["members"] = [tuple(item) for item in entry["anchor"]["members"]]
    return plan


def prepare(args, lef):
    base = Design(args.base, lef)
    patched = Design(args.patched, lef)
    plan = plan_changes(base, patched)
    folder = Path(args.dir)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "plan.json").write_text(json.dumps(plan, indent=1))
    held, routed = write_scratch(patched, plan, folder / "scratch.def")
    counts = defaultdict(int)
    for entry in plan.values():
        counts[entry["change"]] += 1
    summary = ", ".join(f"{count} {change}" for change, count in sorted(counts.items()))
    cut = sum(len(entry["removed"]) for entry in plan.values())
    print(f"eco_route: {len(plan)} changed nets ({summary}); {cut} elements trimmed")
    print(f"eco_route: scratch design holds {held} nets as special wiring and routes {routed}")
    for name, entry in plan.items():
        if entry["anchor"] and entry["branch"]:
            layer = entry["anchor"]["shapes"][0][0]
            print(f"eco_route: {name} joins its kept wiring on {layer} ({len(entry['anchor']['members'])} elements)")


def scratch_markers(report, plan):
    """Sort the scratch route's markers: a branch against the kept wiring of
    its own net is one net in the result, where the design rule check
    judges it again."""
    own = []
    other = []
    for block in Path(report).read_text().split("violation type:")[1:]:
        lines = block.strip().splitlines()
        nets = {word[4:] for word in block.split() if word.startswith("net:")}
        nets = {name[len(BRANCH_PREFIX):] if name.startswith(BRANCH_PREFIX) else name for name in nets}
        if len(nets) == 1 and nets <= set(plan):
            own.append(lines[0])
        else:
            other.append(" ".join(line.strip() for line in lines))
    print(f"eco_route: scratch route left {len(own) + len(other)} markers, {len(own)} of a branch on its own kept wiring")
    for line in other:
        print(f"eco_route: scratch marker {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("prepare", "splice", "check"):
        command = sub.add_parser(name)
        command.add_argument("--lef", nargs="+", required=True)
        command.add_argument("--dir", required=True, help="folder of the plan and the scratch design")
        if name in ("prepare", "check"):
            command.add_argument("--base", required=True)
        if name in ("prepare", "splice"):
            command.add_argument("--patched", required=True)
        if name == "splice":
            command.add_argument("--routed", required=True)
            command.add_argument("--drc", required=True, help="marker report of the scratch route")
            command.add_argument("--out", required=True)
        if name == "check":
            command.add_argument("--result", required=True)
            command.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        lef = Lef(args.lef)
        if args.command == "prepare":
            prepare(args, lef)
        elif args.command == "splice":
            patched = Design(args.patched, lef)
            plan = load_plan(args.dir)
            splice(patched, plan, Design(args.routed, lef), args.out)
            added = sum(len(entry["branch_wiring"]) for entry in plan.values())
            print(f"eco_route: spliced {added} new wiring elements into {len(plan)} changed nets")
            scratch_markers(args.drc, plan)
        else:
            checks = check(Design(args.base, lef), Design(args.result, lef), load_plan(args.dir), args.report)
            if checks.failed:
                sys.exit(f"eco_route: {len(checks.failed)} checks failed: {', '.join(checks.failed)}")
    except (DefError, OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"eco_route_def.py: {error}")


if __name__ == "__main__":
    main()
