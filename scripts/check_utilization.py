#!/usr/bin/env python3
# ============================================================================
# check_utilization.py: frozen outline and starting utilization
# ============================================================================

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from check_floorplan import Def, lef_sizes

SETTINGS = ("core_size core_aspect core_margin core_utilization utilization_tolerance "
            "table_master bank_master tech_lef cell_lefs memory_lefs")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_settings(config):
    script = f"source {config}\nforeach name {{{SETTINGS}}} {{ puts \"$name\\t[set $name]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        sys.exit(f"check_utilization.py: cannot read {config}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def die_area_limit(path):
    """The locked die-area goal of a sign-off limits file, in um2."""
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"check_utilization.py: cannot read {path}: {error}")
    found = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2" and "max" in goal]
    if len(found) != 1:
        sys.exit(f"check_utilization.py: {path} holds {len(found)} die_area_um2 goals with a max, not one")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", default="signoff/indore_vfe.limits.toml",
                        help="locked limits that hold the die-area goal")
    parser.add_argument("--die-width-max", type=float, help="width of the slot that the die must fit, in um")
    args = parser.parse_args()

    for path in (args.def_file, args.config, args.limits):
        if not Path(path).is_file():
            sys.exit(f"check_utilization.py: {path} is missing")
    settings = read_settings(args.config)
    failures = []

    # Frozen outline
    frozen = [float(value) for value in settings["core_size"].split()]
    aspect = float(settings["core_aspect"])
    if len(frozen) != 2:
        sys.exit("check_utilization.py: core_size is not frozen in the configuration")
    width, height = frozen
    long_side = "east-west" if aspect > 1 else "north-south"
    if abs(width / height - aspect) > 0.01 * aspect or (width <= height if aspect > 1 else height <= width):
        failures.append(f"core_size {width} x {height} um is no {aspect}:1 rectangle, long side {long_side}")

    design = Def(args.def_file)
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split(), *settings["memory_lefs"].split()]
    row_height = max(float(height) for path in lefs
                     for height in re.findall(r"^SITE \S+.*?SIZE [\d.]+ BY ([\d.]+)", Path(path).read_text(), re.M | re.S))
    left, bottom, right, top = design.row_box
    top += row_height
    placed_width, placed_height = right - left, top - bottom
    if abs(placed_width - width) > 0.01 or abs(placed_height - height) > 0.01:
        failures.append(f"the layout's core is {placed_width:.3f} x {placed_height:.3f} um, not core_size")
    margin = float(settings["core_margin"])
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    if abs(die_width - width - 2 * margin) > 0.01 or abs(die_height - height - 2 * margin) > 0.01:
        failures.append(f"the die is {die_width:.3f} x {die_height:.3f} um, not the core with {margin} um margins")
    area_limit = die_area_limit(args.limits)
    if die_width * die_height > area_limit:
        failures.append(f"the die's {die_width * die_height:.1f} um2 exceed the locked {area_limit:g} um2")
    if args.die_width_max is not None and die_width > args.die_width_max:
        failures.append(f"the die is {die_width:.3f} um wide, over the slot's {args.die_width_max:g} um")

    # Starting utilization
    sizes = lef_sizes(lefs)
    memories = (settings["table_master"], settings["bank_master"])
    cell_area = macro_area = 0.0
    for master, _ in design.components.values():
        if master not in sizes:
            sys.exit(f"check_utilization.py: no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        if master in memories:
            macro_area += area
        elif not master.startswith(PHYSICAL):
            cell_area += area
    if not cell_area or not macro_area:
        sys.exit(f"check_utilization.py: no cells or no memories in {args.def_file}")
    core_area = width * height
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["core_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    if abs(utilization - target) > tolerance:
        failures.append(f"starting utilization {utilization:.2%} is not within {tolerance:.0%} of {target:.0%}")

    print(f"core {width:.3f} x {height:.3f} um ({core_area:.0f} um2), aspect {width / height:.4f}, "
          f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.0f} um2)")
    print(f"cells {cell_area:.1f} um2, memories {macro_area:.1f} um2, starting utilization {utilization:.2%}")
    width_bound = f", width at most {args.die_width_max:g} um" if args.die_width_max is not None else ""
    print(f"die area at most {area_limit:g} um2{width_bound}, long side {long_side}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"check_utilization.py: {len(failures)} failures")
    print("utilization check passed")


if __name__ == "__main__":
    main()
