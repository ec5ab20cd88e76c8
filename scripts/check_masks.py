#!/usr/bin/env python3
# ============================================================================
# check_masks.py: masks that differ between two GDS files
# ============================================================================
"""Layers on which two GDS files of the block differ.

    check_masks.py BASE.gds NEW.gds [--list masks.tsv]

Cells below the top are compared by content. In the top cell a placement
found in both files cancels, and each layer's XOR takes the top cell's own
shapes with the flattened shapes of the other placements, so a moved or
swapped cell shows on its device layers.
"""

import argparse
import hashlib
import os
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

METAL_ONLY = ("M1", "M2", "M3", "M4", "V1", "V2", "V3")
PURPOSES = ("drawing", "pin", "label", "net", "blockage")

# The DEF reader names these layers and gives them numbers when it streams.
PROBE_DEF = """VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS {units} ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
REGIONS 1 ;
    - probe_region ( 1000 1000 ) ( 2000 2000 ) ;
END REGIONS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 3000 3000 ) ( 4000 4000 ) ;
END BLOCKAGES
END DESIGN
"""


class Failed(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit layer names
# ----------------------------------------------------------------------------
def split_name(words):
    """(mask, purpose) of a layer's description, such as 'M1 pin'."""
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return " ".join(words), "drawing"


def kit_folder(given):
    if given is not None:
        return given
    if not os.environ.get("FLOW_HOME"):
        raise Failed("FLOW_HOME is not set and no --kit was given")
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "KLayout"


def kit_layers(kit):
    """{(layer, datatype): (mask, purpose)} from the kit's layer properties,
    the layer map of its technology file, and the layers that its DEF reader
    numbers as it streams."""
    properties, technology = kit / "asap7.lyp", kit / "asap7.lyt"
    for path in (properties, technology):
        if not path.is_file():
            raise Failed(f"no kit layer file {path}")
    names = {}

    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        words = (entry.findtext("name") or "").split()
        if source is None or not words:
            continue
        numbered = re.fullmatch(r"(\d+)\s*/\s*(\d+)\s+(.*)", " ".join(words))
        if numbered:
            words = numbered.group(3).split()
        names[int(source.group(1)), int(source.group(2))] = split_name(words)

    tech = db.Technology()
    tech.load(str(technology))
    options = tech.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        entry = re.fullmatch(r"\s*'?([\w.]+)\s*:\s*(\d+)/(\d+)'?\s*", line)
        if entry is None:
            raise Failed(f"unread layer map entry '{line}' in {technology}")
        mask, _, purpose = entry.group(1).partition(".")
        names.setdefault((int(entry.group(2)), int(entry.group(3))), (mask, purpose.lower() or "drawing"))

    # Its LEF paths count from the flow's folder, two levels above the kit.
    flow = kit.resolve().parents[2]
    config.lef_files = [str(flow / path) for path in config.lef_files]
    options.lefdef_config = config
    with tempfile.TemporaryDirectory() as folder:
        probe = Path(folder) / "probe.def"
        probe.write_text(PROBE_DEF.format(units=round(1 / tech.dbu)))
        layout = db.Layout()
        layout.read(str(probe), options)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and info.layer >= 0:
            names.setdefault((info.layer, info.datatype), (info.name, "drawing"))
    return names


# ----------------------------------------------------------------------------
# Layout comparison
# ----------------------------------------------------------------------------
def read_gds(path, top_name):
    if not path.is_file():
        raise Failed(f"no file {path}")
    layout = db.Layout()
    layout.read(str(path))
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top_name]:
        raise Failed(f"{path} has top cells {', '.join(tops) or 'none'}, not {top_name} alone")
    return layout


def placement(instance, digests):
    array = ""
    if instance.is_regular_array():
        array = f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return digests[instance.cell_index], f"{instance.cplx_trans}{array}"


def shape_text(shape):
    """A shape as text that does not depend on how the file stores it."""
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_box() or shape.is_path() or shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    return str(shape)


def cell_digests(layout, top):
    """{cell index: digest of its shapes and placements} below the top cell."""
    digests = {}
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        lines = []
        for layer, info in layers:
            lines += [f"{info.layer}/{info.datatype} {shape_text(shape)}" for shape in cell.shapes(layer).each()]
        lines += [" ".join(placement(instance, digests)) for instance in cell.each_inst()]
        digests[index] = hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()
    return digests


class Side:
    """One file: its layout, top cell and the placements that the other
    file lacks, gathered in a cell of their own."""

    def __init__(self, path, top_name):
        self.path = path
        self.layout = read_gds(path, top_name)
        self.top = self.layout.cell(top_name)
        self.digests = cell_digests(self.layout, self.top)
        self.keys = Counter(placement(instance, self.digests) for instance in self.top.each_inst())
        self.extra = self.layout.create_cell(f"{top_name}_extra")
        self.names = Counter()

    def cells(self):
        """{name: digest} of every cell below the top."""
        return {self.layout.cell(index).name: digest for index, digest in self.digests.items()}

    def collect(self, missing):
        left = Counter(missing)
        for instance in self.top.each_inst():
            key = placement(instance, self.digests)
            if left[key] > 0:
                left[key] -= 1
                self.extra.insert(instance.cell_inst)
                self.names[instance.cell.name] += 1

    def index(self, info):
        return self.layout.find_layer(info.layer, info.datatype)

    def own_shapes(self, info):
        layer = self.index(info)
        if layer is None:
            return Counter()
        return Counter(shape_text(shape) for shape in self.top.shapes(layer).each())

    def extra_shapes(self, info):
        layer = self.index(info)
        if layer is None:
            return 0
        return sum(1 for _ in self.extra.begin_shapes_rec(layer).each())

    def region(self, info):
        """The top cell's own shapes with the extra placements, flattened."""
        layer = self.index(info)
        if layer is None:
            return db.Region()
        return db.Region(self.top.shapes(layer)) + db.Region(self.extra.begin_shapes_rec(layer))


def compare(base_path, new_path, top_name):
    """Return (rows, problems, sides). A row is (info, shapes, xor region)."""
    base, new = Side(base_path, top_name), Side(new_path, top_name)
    if base.layout.dbu != new.layout.dbu:
        raise Failed(f"database units differ: {base.layout.dbu} and {new.layout.dbu} um")
    problems = []

    base_cells, new_cells = base.cells(), new.cells()
    for name in sorted(set(base_cells) & set(new_cells)):
        if base_cells[name] != new_cells[name]:
            problems.append(f"cell {name} differs between the two files")

    base.collect(base.keys - new.keys)
    new.collect(new.keys - base.keys)

    infos = {}
    for side in (base, new):
        for index in side.layout.layer_indexes():
            info = side.layout.get_info(index)
            infos[info.layer, info.datatype] = db.LayerInfo(info.layer, info.datatype)
    rows = []
    for key in sorted(infos):
        info = infos[key]
        base_own, new_own = base.own_shapes(info), new.own_shapes(info)
        shapes = sum(((base_own - new_own) + (new_own - base_own)).values())
        shapes += base.extra_shapes(info) + new.extra_shapes(info)
        xor = db.Region()
        if shapes:
            xor = base.region(info) ^ new.region(info)
        rows.append((info, shapes, xor))
    return rows, problems, (base, new)


def placement_summary(side):
    listed = ", ".join(f"{name} {count}" for name, count in side.names.most_common(6))
    more = f" and {len(side.names) - 6} more cells" if len(side.names) > 6 else ""
    return f"{sum(side.names.values())} placements only in {side.path}" + (f" ({listed}{more})" if listed else "")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Masks changed between two GDS files of the block.")
    parser.add_argument("base", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--top", default="indore_vfe")
    parser.add_argument("--kit", type=Path, help="the kit's KLayout folder (default under $FLOW_HOME)")
    parser.add_argument("--list", type=Path, help="TSV of the changed masks")
    args = parser.parse_args()

    try:
        names = kit_layers(kit_folder(args.kit))
        rows, problems, sides = compare(args.base, args.new, args.top)
    except (Failed, RuntimeError, ElementTree.ParseError) as error:
        print(f"check_masks.py: {error}")
        print("check: masks FAIL")
        return 1

    dbu = sides[0].layout.dbu
    changed = []
    print(f"{'layer':<22} {'gds':<8} {'changed':<8} {'xor_um2':>12} {'shapes':>8}")
    for info, shapes, xor in rows:
        mask, purpose = names.get((info.layer, info.datatype), ("?", "unknown"))
        area = xor.area() * dbu * dbu
        moved = shapes > 0 or area > 0
        number = f"{info.layer}/{info.datatype}"
        print(f"{mask + ' ' + purpose:<22} {number:<8} {'yes' if moved else 'no':<8} {area:>12.4f} {shapes:>8}")
        if mask == "?":
            problems.append(f"layer {number} is not in the kit's layer map")
        if moved:
            changed.append((mask, number, purpose, area, shapes))
            if mask not in METAL_ONLY:
                problems.append(f"{mask} {purpose} ({number}) changed, {area:.4f} um2 in {shapes} shapes")

    for side in sides:
        print(f"check_masks.py: {placement_summary(side)}")
    masks = sorted({mask for mask, *_ in changed})
    print(f"check_masks.py: changed masks: {', '.join(masks) if masks else 'none'}")
    if args.list:
        lines = ["mask\tlayer\tpurpose\txor_um2\tshapes"]
        lines += [f"{mask}\t{number}\t{purpose}\t{area:.4f}\t{shapes}" for mask, number, purpose, area, shapes in changed]
        args.list.parent.mkdir(parents=True, exist_ok=True)
        args.list.write_text("\n".join(lines) + "\n")
    for problem in problems:
        print(f"check_masks.py: FAIL {problem}")
    print(f"check: masks {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
