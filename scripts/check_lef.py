#!/usr/bin/env python3
# ============================================================================
# check_lef.py: abstract against a released abstract
# ============================================================================
"""Compares the pins, pin order, layers and outline of a LEF abstract with
those of a released one, so that a new layout drops into the same place in
the chip floorplan. With --config the abstract is of another outline: the
outline and the pin places come from the layout's settings, and the names,
order along each edge, directions and layers from the released one."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

SETTINGS = "core_size core_margin pin_order_file pin_layer_sides platform_dir"
SUPPLIES = ("VDD", "VSS")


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


def edge_of(box, size):
    x0, y0, x1, y1 = box
    if x0 <= 0.0:
        return "west"
    if x1 >= size[0]:
        return "east"
    if y0 <= 0.0:
        return "south"
    if y1 >= size[1]:
        return "north"
    return None


def edge_order(macro, skip=()):
    """Pin names along each edge of the outline, by position."""
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in macro["pins"].items():
        if name in skip:
            continue
        for _, box in pin["shapes"]:
            edge = edge_of(box, macro["size"])
            if edge:
                edges[edge].append((box[1] if edge in ("west", "east") else box[0], name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def read_settings(config):
    script = f"source {config}\nforeach name {{{SETTINGS}}} {{ puts \"$name\\t[set $name]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        raise ValueError(f"cannot read {config}: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SETTINGS.split() if name not in settings]
    if missing:
        raise ValueError(f"cannot read {' '.join(missing)} from {config}: {result.stderr.strip()[:200]}")
    return settings


def expand(word):
    bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", word)
    if not bus:
        return [word]
    first, last = int(bus.group(2)), int(bus.group(3))
    step = 1 if last >= first else -1
    return [f"{bus.group(1)}[{index}]" for index in range(first, last + step, step)]


def read_tracks(path):
    """{layer: (x offset, x pitch, y offset, y pitch)} in nm from the kit's
    track script; a layer with more than one set of tracks is left out."""
    tracks = {}
    for layer, *values in re.findall(r"^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)",
                                     Path(path).read_text(), re.M):
        tracks[layer] = None if layer in tracks else tuple(round(float(value) * 1000) for value in values)
    return {layer: values for layer, values in tracks.items() if values}


def planned_places(path, size, tracks):
    """{port: (edge, centre along the edge in nm)} as the floorplan spreads the
    pin order file's groups over the outline: evenly between the group's
    fractions of the edge, each pin on the track nearest its share, counted
    from the share rounded to the nm, half a pitch going up."""
    width, height = (round(value * 1000) for value in size)
    places = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4 or words[0] not in tracks:
            raise ValueError(f"{path}: cannot read the line '{line.strip()}'")
        edge, start, end = words[0], float(words[1]), float(words[2])
        offset, pitch = tracks[edge]
        length = width if edge in ("south", "north") else height
        ports = [port for word in words[3:] for port in expand(word)]
        for index, port in enumerate(ports):
            share = start + (end - start) * index / (len(ports) - 1.0) if len(ports) > 1 else (start + end) / 2
            along = round(share * length)
            places[port] = (edge, offset + (along - offset + pitch // 2) // pitch * pitch)
    return places


def planned_shapes(pin, edge, along, size, layer):
    """A reference pin's shape of the given layer, on its edge of the outline
    at the planned place, in um."""
    width, height = (round(value * 1000) for value in size)
    shapes = []
    for _, (x0, y0, x1, y1) in pin["shapes"]:
        across, deep = round((x1 - x0) * 1000), round((y1 - y0) * 1000)
        if edge in ("west", "east"):
            across, deep = deep, across
            left = 0 if edge == "west" else width - deep
            box = (left, along - across // 2, left + deep, along - across // 2 + across)
        else:
            bottom = 0 if edge == "south" else height - deep
            box = (along - across // 2, bottom, along - across // 2 + across, bottom + deep)
        shapes.append((layer, tuple(round(value / 1000, 4) for value in box)))
    return sorted(shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="released abstract")
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--config", help="flow settings of the abstract's layout, whose outline and pin places it keeps")
    args = parser.parse_args()

    try:
        reference = read_macro(args.reference)
        built = read_macro(args.lef)
        if args.config:
            settings = read_settings(args.config)
            core = [float(value) for value in settings["core_size"].split()]
            margin = float(settings["core_margin"])
            if len(core) != 2:
                raise ValueError(f"core_size of {args.config} is not a width and a height")
            outline = tuple(round(value + 2 * margin, 4) for value in core)
            words = settings["pin_layer_sides"].split()
            edge_layers = dict(zip(words[::2], words[1::2]))
            kit_tracks = read_tracks(Path(settings["platform_dir"]) / "openRoad" / "make_tracks.tcl")
            # Pins on the west and east edges stand on a layer's y tracks.
            tracks = {edge: kit_tracks[layer][2:] if edge in ("west", "east") else kit_tracks[layer][:2]
                      for edge, layer in edge_layers.items()}
            places = planned_places(settings["pin_order_file"], outline, tracks)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_lef: {error}")
        return 1

    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print(f"check: {name:<16} {'pass' if ok else 'FAIL'}  {detail}")
        failures += not ok

    if args.config:
        verdict("outline", built["size"] == outline and built["origin"] == reference["origin"]
                and built["class"] == reference["class"],
                f"{built['size'][0]} x {built['size'][1]} um at {built['origin']}, class {built['class']}, "
                f"{outline[0]:g} x {outline[1]:g} um by the layout's settings")
    else:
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

    if args.config:
        # Signal pins keep release 1.2's layers and sizes at the places that
        # the layout's settings plan. The supply straps follow the outline,
        # so only their layers are compared.
        signals = [name for name in reference["order"] if name in built["pins"] and name not in SUPPLIES]
        planned = {name: planned_shapes(reference["pins"][name], *places[name], outline, edge_layers[places[name][0]])
                   for name in signals if name in places
                   and {edge_of(box, reference["size"]) for _, box in reference["pins"][name]["shapes"]} == {places[name][0]}}
        moved = [name for name in signals if sorted(built["pins"][name]["shapes"]) != planned.get(name)]
        moved += [name for name in SUPPLIES if name in built["pins"] and name in reference["pins"]
                  and {layer for layer, _ in built["pins"][name]["shapes"]}
                  != {layer for layer, _ in reference["pins"][name]["shapes"]}]
        verdict("pin_shapes", not moved and len(places) == len(signals),
                f"{len(moved)} pins with other layers or shapes than release 1.2's at the places of "
                f"{settings['pin_order_file']} ({len(places)} ports)" + (f": {moved[:5]}" if moved else ""))
        for name in moved[:5]:
            if name in SUPPLIES:
                print(f"  {name}: layers {sorted({layer for layer, _ in reference['pins'][name]['shapes']})} -> "
                      f"{sorted({layer for layer, _ in built['pins'][name]['shapes']})}")
            else:
                print(f"  {name}: {planned.get(name)} -> {sorted(built['pins'][name]['shapes'])}")
    else:
        moved = [name for name in reference["order"] if name in built["pins"]
                 and sorted(built["pins"][name]["shapes"]) != sorted(reference["pins"][name]["shapes"])]
        verdict("pin_shapes", not moved, f"{len(moved)} pins with other layers or shapes" + (f": {moved[:5]}" if moved else ""))
        for name in moved[:5]:
            print(f"  {name}: {sorted(reference['pins'][name]['shapes'])} -> {sorted(built['pins'][name]['shapes'])}")

    skip = SUPPLIES if args.config else ()
    reference_edges = edge_order(reference, skip)
    built_edges = edge_order(built, skip)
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
