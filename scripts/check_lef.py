#!/usr/bin/env python3
# ============================================================================
# check_lef.py: abstract against a released abstract
# ============================================================================
"""Compares the pins, pin order, layers and outline of a LEF abstract with
those of a released one, so that a new layout drops into the same place in
the chip floorplan."""

import argparse
import re
import sys


def read_macro(path):
    """Outline, pins in file order with direction, use and shapes, and the
    obstruction layers of the one macro in a LEF file."""
    macro = {"size": None, "origin": (0.0, 0.0), "class": None, "pins": {}, "order": [], "obstructions": set()}
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if key == "MACRO":
                section = "macro"
            elif section == "macro" and key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif section == "macro" and key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif section == "macro" and key == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                macro["order"].append(words[1])
                section = "pin"
            elif section == "pin" and key == "DIRECTION":
                pin["direction"] = words[1]
            elif section == "pin" and key == "USE":
                pin["use"] = words[1]
            elif section in ("pin", "obs") and key == "LAYER":
                layer = words[1]
                if section == "obs":
                    macro["obstructions"].add(layer)
            elif section == "pin" and key == "RECT":
                pin["shapes"].append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif section == "pin" and key == "END" and len(words) > 1:
                section = "macro"
            elif key == "OBS":
                section = "obs"
            elif section == "obs" and key == "END":
                section = "macro"
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no macro with a size and pins")
    return macro


def edge_order(macro):
    """Pin names along each edge of the outline, by position."""
    width, height = macro["size"]
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in macro["pins"].items():
        for _, (x0, y0, x1, y1) in pin["shapes"]:
            if x0 <= 0.0:
                edges["west"].append((y0, name))
            elif x1 >= width:
                edges["east"].append((y0, name))
            elif y0 <= 0.0:
                edges["south"].append((x0, name))
            elif y1 >= height:
                edges["north"].append((x0, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="released abstract")
    parser.add_argument("--lef", required=True, help="abstract to check")
    args = parser.parse_args()

    try:
        reference = read_macro(args.reference)
        built = read_macro(args.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_lef: {error}")
        return 1

    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print(f"check: {name:<16} {'pass' if ok else 'FAIL'}  {detail}")
        failures += not ok

    verdict("outline", built["size"] == reference["size"] and built["origin"] == reference["origin"]
            and built["class"] == reference["class"],
            f"{built['size'][0]} x {built['size'][1]} um at {built['origin']}, class {built['class']}")

    missing = sorted(set(reference["pins"]) - set(built["pins"]))
    extra = sorted(set(built["pins"]) - set(reference["pins"]))
    verdict("pin_names", not missing and not extra,
            f"{len(built['pins'])} pins" + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))

    differ = [name for name in reference["order"] if name in built["pins"]
              and (built["pins"][name]["direction"], built["pins"][name]["use"]) !=
              (reference["pins"][name]["direction"], reference["pins"][name]["use"])]
    verdict("pin_types", not differ, f"{len(differ)} pins with another direction or use" + (f": {differ[:5]}" if differ else ""))

    moved = [name for name in reference["order"] if name in built["pins"]
             and sorted(built["pins"][name]["shapes"]) != sorted(reference["pins"][name]["shapes"])]
    verdict("pin_shapes", not moved, f"{len(moved)} pins with other layers or shapes" + (f": {moved[:5]}" if moved else ""))
    for name in moved[:5]:
        print(f"  {name}: {sorted(reference['pins'][name]['shapes'])} -> {sorted(built['pins'][name]['shapes'])}")

    reference_edges = edge_order(reference)
    built_edges = edge_order(built)
    reordered = [edge for edge in reference_edges if reference_edges[edge] != built_edges[edge]]
    verdict("pin_order", not reordered,
            ", ".join(f"{edge} {len(built_edges[edge])}" for edge in built_edges) + (f"; differs on {reordered}" if reordered else ""))

    verdict("layers", built["obstructions"] == reference["obstructions"]
            and {shape[0] for pin in built["pins"].values() for shape in pin["shapes"]} ==
            {shape[0] for pin in reference["pins"].values() for shape in pin["shapes"]},
            f"obstructions on {' '.join(sorted(built['obstructions']))}")

    print(f"check_lef: {args.lef} against {args.reference}: {'pass' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
