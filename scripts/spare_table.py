#!/usr/bin/env python3
# ============================================================================
# spare_table.py: spare cell groups for the integration notes
# ============================================================================

import argparse
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

BEGIN = ".. begin spare table"
END = ".. end spare table"
SPARE = re.compile(r"spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
ROTATED = ("E", "W", "FE", "FW")
# Orientations that move a block's west edge to the east.
FLIPPED_X = ("FN", "S")


def fail(message):
    sys.exit(f"spare_table.py: {message}")


def labels(name):
    """Begin and end lines and caption suffix of a layout's tables; the wide
    macro's carry no layout name."""
    if name == "wide":
        return BEGIN, END, ""
    return f"{BEGIN} {name}", f"{END} {name}", f", {name} layout"


def read_lefs(paths):
    """{master: (width, height, side)} in um, where side is the edge of a
    block's signal pins in orientation N (west or east), else None."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size is None:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            side = None
            if re.search(r"CLASS BLOCK", body):
                centres = []
                for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.M | re.S):
                    if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                        continue
                    centres += [(float(x0) + float(x1)) / 2 for x0, x1 in
                                re.findall(r"RECT ([\d.-]+) [\d.-]+ ([\d.-]+) [\d.-]+", pin.group(2))]
                if centres:
                    side = "west" if sum(centres) / len(centres) < width / 2 else "east"
            masters[match.group(1)] = (width, height, side)
    return masters


def read_def(path):
    """Die origin and placed components as [(name, master, status, x, y, orient)], in um."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", text, re.M)
    body = re.search(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    if units is None or die is None or body is None:
        fail(f"{path} lacks its units, die area or components")
    units = int(units.group(1))
    statements = [item.strip() for item in body.group(2).split(";") if item.strip()]
    if len(statements) != int(body.group(1)):
        fail(f"{path} lists {body.group(1)} components, {len(statements)} read")

    components = []
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)(.*)$", statement, re.S)
        if match is None:
            fail(f"cannot parse component '{statement[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        status, x, y, orient = ("UNPLACED", 0, 0, "N") if place is None else place.groups()
        components.append((match.group(1).replace("\\", ""), match.group(2), status,
                           int(x) / units, int(y) / units, orient))
    return (int(die.group(1)) / units, int(die.group(2)) / units), components


def cell_box(masters, master, x, y, orient):
    if master not in masters:
        fail(f"no LEF size for {master}")
    width, height, _ = masters[master]
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Memory columns and corridors
# ----------------------------------------------------------------------------
def memory_columns(components, masters):
    """Memories that share their x extent form one column, as
    {(x0, x1): {"y": (y0, y1), "names": [...], "sides": [...]}}."""
    columns = {}
    for name, master, status, x, y, orient in components:
        if master not in masters or masters[master][2] is None:
            continue
        if status == "UNPLACED":
            fail(f"memory {name} is not placed")
        x0, y0, x1, y1 = cell_box(masters, master, x, y, orient)
        side = masters[master][2]
        if orient in ROTATED:
            fail(f"memory {name} is turned ({orient})")
        if orient in FLIPPED_X:
            side = "east" if side == "west" else "west"
        column = columns.setdefault((x0, x1), {"y": (y0, y1), "names": [], "sides": []})
        column["y"] = (min(column["y"][0], y0), max(column["y"][1], y1))
        column["names"].append(name)
        column["sides"].append(side)
    if not columns:
        fail("the DEF holds no memory")
    return columns


def column_kind(column):
    """('voxel', None) for the voxel tables, ('bank', index) for a sum bank,
    whole or as its halves."""
    if all(name.startswith("u_voxel_table.") for name in column["names"]):
        return "voxel", None
    banks = [re.search(r"g_bank\[(\d+)\]", name) for name in column["names"]]
    if all(banks) and len({bank.group(1) for bank in banks}) == 1:
        return "bank", int(banks[0].group(1))
    fail(f"memory column of {', '.join(column['names'])} is neither the voxel tables nor one bank")


def place_of(box, columns):
    """The open grid, or the corridor between the memory columns to the
    west and east of the box at its centre height."""
    x0, y0, x1, y1 = box
    centre = (y0 + y1) / 2
    beside = [(edges, column) for edges, column in columns.items()
              if column["y"][0] <= centre <= column["y"][1]]
    west = max(((edges, column) for edges, column in beside if edges[1] <= x0),
               key=lambda item: item[0][1], default=None)
    east = min(((edges, column) for edges, column in beside if edges[0] >= x1),
               key=lambda item: item[0][0], default=None)
    if west is None or east is None:
        return "open grid"

    kinds = [column_kind(west[1]), column_kind(east[1])]
    if any(kind == "voxel" for kind, _ in kinds):
        return "beside the voxel tables"
    west_side, east_side = west[1]["sides"][0], east[1]["sides"][0]
    low, high = sorted(index for _, index in kinds)
    if west_side == "east" and east_side == "west":
        return f"bank channel {low}-{high}"
    if west_side == "west" and east_side == "east":
        return "strip between bank pairs"
    fail(f"banks {low} and {high} face the same way")


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def spare_groups(components, masters):
    """{(column, row): {cell: (master, box)}} of every spare group."""
    groups = defaultdict(dict)
    for name, master, status, x, y, orient in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match is None:
            fail(f"{name} is named like a spare but is no cell of a group")
        if status != "FIXED":
            fail(f"{name} is {status}, not FIXED")
        cell = f"{match.group(3)}{match.group(4)}"
        groups[(int(match.group(1)), int(match.group(2)))][cell] = (master, cell_box(masters, master, x, y, orient))
    if not groups:
        fail("the DEF holds no spare cell")
    return groups


def common_makeup(groups):
    """The cells and masters that every group holds; a group that differs fails."""
    makeups = Counter(frozenset((cell, master) for cell, (master, _) in cells.items()) for cells in groups.values())
    makeup = dict(makeups.most_common(1)[0][0])
    wrong = []
    for (column, row), cells in sorted(groups.items()):
        have = {cell: master for cell, (master, _) in cells.items()}
        if have == makeup:
            continue
        missing = sorted(set(makeup) - set(have))
        extra = sorted(set(have) - set(makeup))
        other = sorted(cell for cell in set(have) & set(makeup) if have[cell] != makeup[cell])
        detail = "; ".join(f"{words} {' '.join(cells)}" for words, cells in
                           (("lacks", missing), ("adds", extra), ("changes", other)) if cells)
        wrong.append(f"spare_{column}_{row} {detail}")
    if wrong:
        fail(f"{len(wrong)} of {len(groups)} groups differ from the others: " + ", ".join(wrong[:6])
             + (" and more" if len(wrong) > 6 else ""))
    return makeup


def group_box(cells):
    boxes = [box for _, box in cells.values()]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def paragraph(text):
    return textwrap.fill(text, 78, break_on_hyphens=False, break_long_words=False)


def rst_table(title, head, rows):
    widths = [max(len(head[i]), *(len(row[i]) for row in rows)) for i in range(len(head))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def tables(def_path, lef_paths, layout="wide"):
    masters = read_lefs(lef_paths)
    origin, components = read_def(def_path)
    columns = memory_columns(components, masters)
    groups = spare_groups(components, masters)
    makeup = common_makeup(groups)

    # Kinds in the order they stand in the first group
    first = groups[min(groups)]
    order = sorted(first, key=lambda cell: (first[cell][1][1], first[cell][1][0]))
    kinds = {}
    for cell in order:
        kind = re.match(r"[a-z]+", cell).group(0)
        kinds.setdefault(kind, []).append(cell)
    kind_rows = []
    for kind, cells in kinds.items():
        cell_masters = {makeup[cell] for cell in cells}
        if len(cell_masters) != 1:
            fail(f"the {kind} cells of a group have masters {' '.join(sorted(cell_masters))}")
        kind_rows.append((", ".join(f"``{cell}``" for cell in sorted(cells)), cell_masters.pop(), str(len(cells))))

    group_rows = []
    places = Counter()
    area = 0.0
    for (column, row), cells in sorted(groups.items()):
        x0, y0, x1, y1 = group_box(cells)
        rows = len({box[1] for _, box in cells.values()})
        place = place_of((x0, y0, x1, y1), columns)
        places[place] += 1
        area += sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cells.values())
        group_rows.append((f"``spare_{column}_{row}``", str(column), str(row), f"{x0 - origin[0]:.3f}",
                           f"{y0 - origin[1]:.3f}", f"{x1 - x0:.3f} x {y1 - y0:.3f}", str(rows), place))

    cell_count = sum(len(cells) for cells in groups.values())
    total_rows = [("groups", str(len(groups)))]
    total_rows += [(f"groups, {place}", str(count)) for place, count in places.items()]
    total_rows += [("cells", f"{cell_count:,}"), ("cell area", f"{area:.1f} um2")]

    suffix = labels(layout)[2]
    if layout == "wide":
        source, command = "/".join(Path(def_path).parts[-2:]), "make spare-table"
    else:
        source, command = def_path, f"make LAYOUT={layout} spare-table"
    return "\n\n".join([
        paragraph(f"The tables of this section are written by ``scripts/spare_table.py`` (``{command}``) "
                  f"from ``{source}``. Every group holds the cells in the following table."),
        rst_table(f"Cells of a spare group{suffix}", ("Cells", "Master", "Count"), kind_rows),
        paragraph("The groups are listed in the following table, each with the lower left corner "
                  "and size of its box, measured from the die's lower left corner, and the rows "
                  "it takes."),
        rst_table(f"Spare groups{suffix}", ("Group", "Column", "Row", "x um", "y um", "Size um", "Rows", "Place"), group_rows),
        "The totals are given in the following table.",
        rst_table(f"Spare totals{suffix}", ("Quantity", "Value"), total_rows),
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--doc", type=Path)
    parser.add_argument("--table", default="wide", help="layout whose tables in the document are written")
    args = parser.parse_args()

    for path in (args.def_file, *args.lef):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    begin, end, _ = labels(args.table)
    text = tables(args.def_file, args.lef, args.table)
    if args.doc is None:
        print(text)
        return

    # The begin and end lines must each stand once, alone on a line.
    lines = args.doc.read_text().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.rstrip("\n") == begin]
    ends = [index for index, line in enumerate(lines) if line.rstrip("\n") == end]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{args.doc} needs one '{begin}' line and one '{end}' line after it")
    head, tail = "".join(lines[:starts[0] + 1]), "".join(lines[ends[0]:])
    args.doc.write_text(f"{head}\n{text}\n\n{tail}")


if __name__ == "__main__":
    main()
