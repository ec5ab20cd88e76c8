# ============================================================================
# unit_picture.py: layout picture with cells coloured by unit
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("ingress", "ingress", 0xE6194B),
    ("matrix", "matrix array, shadow", 0x3CB44B),
    ("voxel_table", "voxel table, scatter-max", 0xFFE119),
    ("exponent", "exponent", 0xF58231),
    ("accumulate", "accumulate, sum memory", 0x4363D8),
    ("normalizer", "normalizer", 0x911EB4),
    ("register_file", "register file, crossings", 0x42D4F4),
    ("sequencer", "sequencer", 0xF032E6),
    ("clock_tree", "clock tree", 0xFFFFFF),
    ("spare", "spare cells", 0xBFEF45),
    ("none", "no unit", 0x808080),
]
MEMORY_LAYER = 100
DIE_LAYER = 101
TEXT_LAYER = 102
SPARE_LAYER = 103
SPARE_EDGE_LAYER = 104
SPARE = re.compile(r"(spare_\d+_\d+)_[a-z]+\d+$")
# A group is a single row of about 4.6 um, one or two pixels high at 640 px,
# so each is marked by a frame this far outside its box.
SPARE_MARGIN = 1.5
BACKGROUND = 0x000000


def read_table(path):
    die = None
    memories = []
    cells = {}
    groups = {}
    with open(path) as table:
        for line in table:
            kind, name, unit, *box = line.rstrip("\n").split("\t")
            box = [float(value) for value in box]
            if kind == "die":
                die = box
            elif kind == "memory":
                memories.append(box)
            elif kind == "cell":
                cells.setdefault(unit, []).append(box)
                if unit == "spare":
                    group = SPARE.match(name)
                    if group is None:
                        sys.exit(f"unit_picture: spare cell {name} is in no group")
                    union = groups.get(group.group(1), box)
                    groups[group.group(1)] = [min(union[0], box[0]), min(union[1], box[1]),
                                              max(union[2], box[2]), max(union[3], box[3])]
            else:
                sys.exit(f"unit_picture: unknown line kind {kind!r} in {path}")
    if die is None or not memories or not cells:
        sys.exit(f"unit_picture: {path} lacks the die, the memories or the cells")
    unknown = set(cells) - {unit for unit, _, _ in UNITS}
    if unknown:
        sys.exit(f"unit_picture: units without a colour: {', '.join(sorted(unknown))}")
    return die, memories, cells, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("picture")
    parser.add_argument("--rule", required=True, help="legend text on how cells got their unit, lines split at |")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    die, memories, cells, groups = read_table(args.table)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    to_box = lambda box: db.DBox(*box)

    # Cells and memories
    for index, (unit, _, _) in enumerate(UNITS):
        layer = layout.layer(index + 1, 0)
        for box in cells.get(unit, []):
            top.shapes(layer).insert(to_box(box))
    memory_layer = layout.layer(MEMORY_LAYER, 0)
    for box in memories:
        top.shapes(memory_layer).insert(to_box(box))
    die_layer = layout.layer(DIE_LAYER, 0)
    top.shapes(die_layer).insert(to_box(die))
    for layer in (SPARE_LAYER, SPARE_EDGE_LAYER):
        for box in groups.values():
            top.shapes(layout.layer(layer, 0)).insert(to_box(box).enlarged(SPARE_MARGIN, SPARE_MARGIN))

    # Legend below the die, two columns
    text_layer = layout.layer(TEXT_LAYER, 0)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    entries = [(SPARE_LAYER if unit == "spare" else row + 1, words)
               for row, (unit, words, _) in enumerate(UNITS) if unit in cells]
    entries.append((MEMORY_LAYER, "memory"))
    columns = 2
    column_width = die_width / columns
    pitch = 0.065 * die_height
    swatch = 0.6 * pitch
    text_size = 0.5 * pitch

    def label(words, x, y, size):
        text = db.DText(words, db.DTrans(db.DVector(x, y)))
        text.size = size
        top.shapes(text_layer).insert(text)

    for place, (layer, words) in enumerate(entries):
        x = die[0] + (place % columns) * column_width
        y = die[1] - (place // columns + 1.4) * pitch
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x, y, x + swatch, y + swatch))
        label(words, x + 1.5 * swatch, y + 0.1 * swatch, text_size)
    rows = -(-len(entries) // columns)
    lines = args.rule.split("|")
    for line, words in enumerate(lines):
        label(words.strip(), die[0], die[1] - (rows + 1.3 + 0.8 * line) * pitch, text_size)
    bottom = die[1] - (rows + 1.6 + 0.8 * len(lines)) * pitch

    # View
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(text_size))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#ffffff")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    view.clear_layers()

    def add_layer(layer, fill, frame, dither, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for row, (_, _, colour) in enumerate(UNITS):
        add_layer(row + 1, colour, colour, 0)
    # Spare frames, edged in black to stand apart from the cells beneath
    spare_colour = next(colour for unit, _, colour in UNITS if unit == "spare")
    add_layer(SPARE_EDGE_LAYER, BACKGROUND, BACKGROUND, 1, 5)
    add_layer(SPARE_LAYER, BACKGROUND, spare_colour, 1, 3)
    add_layer(MEMORY_LAYER, BACKGROUND, 0xFFFFFF, 1, 2)
    add_layer(DIE_LAYER, BACKGROUND, 0xA0A0A0, 1, 1)
    add_layer(TEXT_LAYER, 0xFFFFFF, 0xFFFFFF, 0)

    view.max_hier()
    margin = 0.02 * die_height
    box = db.DBox(die[0] - margin, bottom, die[2] + margin, die[3] + margin)
    height = round(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.picture, args.width, height)
    print(f"unit_picture: wrote {args.picture} ({args.width} x {height})")


if __name__ == "__main__":
    main()
