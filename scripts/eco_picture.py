# ============================================================================
# eco_picture.py: changed area of a metal-only ECO beside the block
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db
import klayout.lay as lay

from check_masks import METAL_ONLY, Failed, compare, kit_folder, kit_layers

SPARE = re.compile(r"(spare_\d+_\d+)_([a-z]+\d+)$")
BASE_WIRING = ("M2", "M3", "M4")
ZOOM_MARGIN = 4.0
PANEL_GAP = 10.0
# A cell is 0.27 um high, about three pixels in the zoom, so its frame is
# drawn this far outside it.
CELL_MARGIN = 0.25
GROUP_MARGIN = 1.5
WIDTH = 1200
TEXT_PIXELS = 10

BACKGROUND = 0x000000
COLOURS = {
    "rows":      0x262626,
    "memory":    0xA0A0A0,
    "die":       0x808080,
    "zoom":      0xFFFFFF,
    "base":      0x202032,
    "M1":        0xF032E6,
    "M2":        0x42D4F4,
    "M3":        0xFFE119,
    "M4":        0xDCBEFF,
    "via":       0xFFFFFF,
    "removed":   0xE6194B,
    "spare":     0xBFEF45,
    "dead":      0xF58231,
    "leader":    0xC0C0C0,
    "text":      0xFFFFFF,
}
LAYERS = {name: number for number, name in enumerate(COLOURS, start=1)}
LABEL_BACK = 100


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_table(path):
    """Spare cells and dead gates of the gate patch."""
    spares, dead = [], []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise Failed(f"{path}:{number}: {len(fields)} fields, not 5")
        row, instance = fields[0], fields[1]
        if row == "spare":
            if SPARE.match(instance) is None:
                raise Failed(f"{path}:{number}: {instance} is not a spare cell")
            spares.append(instance)
        elif row == "dead":
            dead.append(instance)
        elif row != "move":
            raise Failed(f"{path}:{number}: unknown row {row!r}")
    if not spares:
        raise Failed(f"{path} has no spare row")
    return spares, dead


def lef_files(def_path):
    """LEF files of the klayout.lyt that the flow writes beside its DEF."""
    technology = def_path.parent / "klayout.lyt"
    if not technology.is_file():
        raise Failed(f"no file {technology}")
    files = [def_path.parent / entry.text.strip()
             for entry in ElementTree.parse(technology).getroot().iter("lef-files") if entry.text]
    if not files:
        raise Failed(f"{technology} names no LEF file")
    return files


def read_lefs(paths):
    """{site: (width, height)} and {macro: (width, height, class)}."""
    sites, macros = {}, {}
    for path in paths:
        if not path.is_file():
            raise Failed(f"no file {path}")
        section = name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("SITE", "MACRO") and len(words) == 2:
                section, name, size, macro_class = words[0], words[1], None, None
            elif section and words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif section == "MACRO" and words[0] == "CLASS" and macro_class is None:
                macro_class = words[1].rstrip(";")
            elif section and words == ["END", name]:
                if size is None:
                    raise Failed(f"{path}: {section.lower()} {name} has no SIZE")
                if section == "SITE":
                    sites[name] = size
                else:
                    macros[name] = (*size, macro_class)
                section = None
    return sites, macros


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def read_def(path, sites, macros, wanted):
    """Die, rows, memories and the boxes of the wanted instances (names or
    group prefixes ending in '_')."""
    design = units = die = None
    rows, memories, boxes = [], [], {}
    prefixes = tuple(name for name in wanted if name.endswith("_"))
    in_components = False
    statement = ""
    with path.open() as lines:
        for line in lines:
            text = line.strip()
            if in_components:
                if text.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                component = COMPONENT.search(statement)
                if component is None:
                    raise Failed(f"{path}: unread component '{statement.strip()}'")
                statement = ""
                name, master = component.group(1).replace("\\", ""), component.group(2)
                is_memory = macros.get(master, (0, 0, None))[2] == "BLOCK"
                if not (is_memory or name in wanted or name.startswith(prefixes)):
                    continue
                if master not in macros:
                    raise Failed(f"{path}: {name} is a {master}, which no LEF holds")
                x, y = (int(value) / units for value in component.group(3, 4))
                box = placed_box(x, y, component.group(5), *macros[master][:2])
                if is_memory:
                    memories.append(box)
                else:
                    boxes[name] = box
            elif text.startswith("COMPONENTS"):
                in_components = True
            elif text.startswith("DESIGN "):
                design = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) / units for value in re.findall(r"-?\d+", text)]
                die = db.DBox(*numbers[:4])
            elif text.startswith("ROW "):
                row = ROW.match(text)
                if row is None or row.group(1) not in sites:
                    raise Failed(f"{path}: unread row '{text}'")
                width, height = sites[row.group(1)]
                x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.group(2, 3, 4, 5, 6, 7))
                rows.append(db.DBox(x / units, y / units, (x + (count_x - 1) * step_x) / units + width,
                                    (y + (count_y - 1) * step_y) / units + height))
    if design is None or die is None or not rows:
        raise Failed(f"{path} lacks its DESIGN, DIEAREA or ROW lines")
    missing = sorted(name for name in wanted if not name.endswith("_") and name not in boxes)
    if missing:
        raise Failed(f"{path} lacks {', '.join(missing)}")
    return design, die, rows, memories, boxes


def changed_shapes(base_path, eco_path, design):
    """{mask: (added, removed)} on the ECO's masks, the base side of the
    comparison and its layers of BASE_WIRING."""
    names = kit_layers(kit_folder(None))
    rows, _, (base, eco) = compare(base_path, eco_path, design)
    changes = {}
    for info, _, xor in rows:
        mask = names.get((info.layer, info.datatype), ("?", ""))[0]
        if mask not in METAL_ONLY or xor.is_empty():
            continue
        added, removed = changes.get(mask, (db.Region(), db.Region()))
        changes[mask] = (added + (xor & eco.region(info)), removed + (xor & base.region(info)))
    if not changes:
        raise Failed(f"{base_path} and {eco_path} differ on none of {' '.join(METAL_ONLY)}")
    wiring = []
    for (layer, datatype), (mask, purpose) in sorted(names.items()):
        index = base.layout.find_layer(layer, datatype)
        if mask in BASE_WIRING and purpose == "drawing" and index is not None:
            wiring.append(index)
    if len(wiring) != len(BASE_WIRING):
        raise Failed(f"{base_path} lacks drawn layers of {' '.join(BASE_WIRING)}")
    return changes, base, wiring


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("eco_picture")
        self.text_size = 1.0

    def shapes(self, name):
        return self.top.shapes(self.layout.layer(LAYERS.get(name, name), 0))

    def box(self, name, box):
        self.shapes(name).insert(box)

    def line(self, name, start, end):
        self.shapes(name).insert(db.DPath([start, end], 0.2))

    def text(self, words, x, y, back=True):
        text = db.DText(words, db.DTrans(db.DVector(x, y)))
        text.size = self.text_size
        self.shapes("text").insert(text)
        if back:
            pad = 0.3 * self.text_size
            self.box(LABEL_BACK, db.DBox(x - pad, y - pad, x + self.text_width(words) + pad,
                                         y + self.text_size + pad))

    def text_width(self, words):
        return 0.9 * self.text_size * len(words)

    def labels(self, targets, panel, changed):
        """Each label above or below its target, clear of the targets and
        earlier labels, in the slot that hides the fewest changed shapes
        and then lies nearest."""
        pitch = 1.6 * self.text_size
        pad = 0.3 * self.text_size
        taken = [target for _, target in targets]
        for words, target in targets:
            width = self.text_width(words)
            best = None
            # Farther slots only where the near ones are all taken
            for step in range(32):
                if step == 12 and best is not None:
                    break
                above = step % 2 == 0
                offset = (step // 2) * pitch + 0.6 * self.text_size
                y = target.top + offset if above else target.bottom - offset - self.text_size
                for x in (target.left, target.right - width, target.center().x - width / 2):
                    x = max(panel.left + pad, min(x, panel.right - width - pad))
                    box = db.DBox(x, y, x + width, y + self.text_size).enlarged(pad, pad)
                    if not (panel.contains(box.p1) and panel.contains(box.p2)):
                        continue
                    if any(box.overlaps(other) for other in taken):
                        continue
                    hidden = changed.interacting(db.Region(box.to_itype(self.layout.dbu))).count()
                    if best is None or hidden < best[0]:
                        best = (hidden, step, x, y, box)
            if best is None:
                raise Failed(f"no room for the label {words}")
            _, step, x, y, box = best
            taken.append(box)
            self.text(words, x, y)
            if step > 1:
                above = step % 2 == 0
                start = db.DPoint(target.center().x, target.top if above else target.bottom)
                end = db.DPoint(max(box.left, min(start.x, box.right)), box.bottom if above else box.top)
                self.line("leader", start, end)


def zoom_area(changes, boxes, die, dbu):
    area = db.DBox()
    for added, removed in changes.values():
        area += (added + removed).bbox().to_dtype(dbu)
    for box in boxes:
        area += box
    area = area.enlarged(ZOOM_MARGIN, ZOOM_MARGIN)
    return db.DBox(math.floor(area.left), math.floor(area.bottom), math.ceil(area.right), math.ceil(area.top)) & die


def render(picture, frame, path, width):
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", str(picture.text_size))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", f"#{COLOURS['text']:06x}")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(picture.layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    view.clear_layers()

    def add_layer(layer, fill, edge, dither, line=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = edge
        node.dither_pattern = dither
        node.width = line
        view.insert_layer(view.end_layers(), node)

    # Painted in list order, later ones on top
    for name in ("rows", "base"):
        add_layer(LAYERS[name], COLOURS[name], COLOURS[name], 0)
    add_layer(LAYERS["memory"], BACKGROUND, COLOURS["memory"], 1, 2)
    add_layer(LAYERS["die"], BACKGROUND, COLOURS["die"], 1)
    for name in ("M1", "M2", "M3", "M4"):
        add_layer(LAYERS[name], COLOURS[name], COLOURS[name], 0)
    # Cuts and most removed shapes are far below a pixel, so their edges are
    # drawn wider to keep them visible.
    for name in ("via", "removed"):
        add_layer(LAYERS[name], COLOURS[name], COLOURS[name], 0, 2)
    add_layer(LAYERS["zoom"], COLOURS["zoom"], COLOURS["zoom"], 1, 1)
    add_layer(LAYERS["leader"], COLOURS["leader"], COLOURS["leader"], 0)
    for name in ("spare", "dead"):
        add_layer(LAYERS[name], BACKGROUND, COLOURS[name], 1, 2)
    add_layer(LABEL_BACK, BACKGROUND, BACKGROUND, 0)
    # A black edge hides the dot that marks each text's origin.
    add_layer(LAYERS["text"], COLOURS["text"], BACKGROUND, 0)

    view.max_hier()
    height = round(width * frame.height() / frame.width())
    view.zoom_box(frame)
    view.save_image(str(path), width, height)
    return height


def draw(args):
    for path in (args.base, args.eco, args.def_path, args.table):
        if not path.is_file():
            raise Failed(f"no file {path}")
    spares, dead = read_table(args.table)
    groups = sorted({SPARE.match(name).group(1) for name in spares})
    sites, macros = read_lefs(lef_files(args.def_path))
    design, die, rows, memories, boxes = read_def(args.def_path, sites, macros,
                                                  set(spares) | set(dead) | {group + "_" for group in groups})
    changes, base, wiring = changed_shapes(args.base, args.eco, design)

    dbu = base.layout.dbu
    picture = Picture(dbu)
    zoom = zoom_area(changes, [boxes[name] for name in spares + dead], die, dbu)
    scale = die.height() / zoom.height()
    origin = db.DVector(die.right + PANEL_GAP, die.bottom)
    magnify = db.DCplxTrans(scale, 0, False, origin - db.DVector(zoom.left, zoom.bottom) * scale)
    panel = magnify * zoom
    frame = db.DBox(die.left, die.bottom, panel.right, die.top).enlarged(2.0, 2.0)
    picture.text_size = TEXT_PIXELS * frame.width() / WIDTH

    # Whole block
    picture.shapes("rows").insert(db.Region([row.to_itype(dbu) for row in rows]).merged())
    for memory in memories:
        picture.box("memory", memory)
    picture.box("die", die)
    for group in groups:
        union = db.DBox()
        for name, box in boxes.items():
            if name.startswith(group + "_"):
                union += box
        picture.box("spare", union.enlarged(GROUP_MARGIN, GROUP_MARGIN))
    picture.box("zoom", zoom)
    picture.line("zoom", zoom.p2, db.DPoint(panel.left, panel.top))
    picture.line("zoom", db.DPoint(zoom.right, zoom.bottom), panel.p1)

    # Changed area
    clip = db.Region(zoom.to_itype(dbu))
    itrans = magnify.to_itrans(dbu)
    for layer in wiring:
        shapes = db.Region(base.top.begin_shapes_rec_touching(layer, zoom.to_itype(dbu))) & clip
        picture.shapes("base").insert(shapes.transformed(itrans))
    changed = db.Region()
    for mask, (added, removed) in changes.items():
        added = (added & clip).transformed(itrans)
        removed = (removed & clip).transformed(itrans)
        picture.shapes(mask if mask.startswith("M") else "via").insert(added)
        picture.shapes("removed").insert(removed)
        changed += added + removed
    for memory in memories:
        if memory.overlaps(zoom):
            picture.box("memory", magnify * (memory & zoom))
    picture.box("die", panel)

    # Used spare cells and dead gates
    targets = []
    for group in groups:
        used = sorted((boxes[name].left, SPARE.match(name).group(2), name) for name in spares
                      if name.startswith(group + "_"))
        union = db.DBox()
        for _, _, name in used:
            box = magnify * boxes[name].enlarged(CELL_MARGIN, CELL_MARGIN)
            picture.box("spare", box)
            union += box
        words = f"{group}: {' '.join(kind for _, kind, _ in used)}"
        if picture.text_width(words) > 0.9 * panel.width():
            words = f"{group}: {len(used)} cells"
        targets.append((words, union))
    for name in dead:
        box = magnify * boxes[name].enlarged(CELL_MARGIN, CELL_MARGIN)
        picture.box("dead", box)
        targets.append((name, box))
    picture.labels(targets, panel, changed.merged())

    # Captions and legend
    picture.text(f"{design}, {die.width():.0f} x {die.height():.0f} um", die.left, die.top + 1.0, back=False)
    picture.text(f"x {zoom.left:.0f} to {zoom.right:.0f} um, y {zoom.bottom:.0f} to {zoom.top:.0f} um, "
                 f"{scale:.1f} times", panel.left, panel.top + 1.0, back=False)
    entries = [("base", f"base wiring {BASE_WIRING[0]} to {BASE_WIRING[-1]}"), ("M1", "added M1"), ("M2", "M2"),
               ("M3", "M3"), ("M4", "M4"), ("via", "V1 to V3"), ("removed", "removed"), ("spare", "used spares"),
               ("dead", "dead gates"), ("zoom", "zoom area")]
    swatch = picture.text_size
    x = die.left
    y = die.bottom - 2.0 * swatch
    for name, words in entries:
        picture.box(name, db.DBox(x, y, x + swatch, y + swatch))
        picture.text(words, x + 1.5 * swatch, y, back=False)
        x += 3.0 * swatch + picture.text_width(words)
    frame += db.DBox(frame.left, y - 0.8 * swatch, max(x, frame.right), frame.top + 2.0 * swatch)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    height = render(picture, frame, args.out, WIDTH)
    print(f"eco_picture.py: wrote {args.out} ({WIDTH} x {height})")
    if args.width:
        copy = args.out.with_name(f"{args.out.stem}_{args.width}{args.out.suffix}")
        height = render(picture, frame, copy, args.width)
        print(f"eco_picture.py: wrote {copy} ({args.width} x {height})")
    print(f"eco_picture.py: zoom x {zoom.left:.1f} to {zoom.right:.1f} um, y {zoom.bottom:.1f} to {zoom.top:.1f} um, "
          f"{len(spares)} spare cells in {len(groups)} groups, {len(dead)} dead gates")
    for mask in sorted(changes):
        added, removed = changes[mask]
        print(f"eco_picture.py: {mask} {added.count()} shapes added, {removed.count()} removed")


def main():
    parser = argparse.ArgumentParser(description="Picture of a metal-only ECO's changed area beside the whole block.")
    parser.add_argument("--base", type=Path, required=True, help="GDS of the release before the ECO")
    parser.add_argument("--eco", type=Path, required=True, help="GDS of the ECO")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="final DEF of the ECO")
    parser.add_argument("--table", type=Path, required=True, help="gate patch (eco/*.tsv)")
    parser.add_argument("--out", type=Path, required=True, help=f"picture, {WIDTH} pixels wide")
    parser.add_argument("--width", type=int, help="also write a copy this many pixels wide, named OUT_WIDTH.png")
    args = parser.parse_args()

    try:
        if args.width is not None and not 100 <= args.width <= WIDTH:
            raise Failed(f"--width {args.width} is not between 100 and {WIDTH}")
        draw(args)
    except (Failed, RuntimeError, OSError, ElementTree.ParseError) as error:
        print(f"eco_picture.py: {' '.join(str(error).split())}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
