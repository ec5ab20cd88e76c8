#!/usr/bin/env python3
# ============================================================================
# clock_band.py: clk_core figures of an ECO against its base
# ============================================================================
"""Hold an ECO's clk_core figures to its base's.

slack: the worst clk_core setup and hold slack of each mode and corner of
sign-off runs (clock_slack.py's figures) against a reference table, within
--band ps. --write makes the reference table from the base's runs.

    clock_band.py slack --run GRADE=FOLDER.. --reference FILE --band 3
    clock_band.py slack --run GRADE=FOLDER.. --write FILE

floor: the setup slack of named endpoints at one mode and corner of
sign-off runs, at least --floor ps.

    clock_band.py floor --run GRADE=FOLDER.. --endpoints NAME.. --floor 50

clock: insertion, register skew and memory clock pins of check_clock.tcl
logs of the ECO against the base's, within --band ps.

    clock_band.py clock --base LOG --eco LOG --band 1
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from clock_slack import run_figures  # noqa: E402

CLOCK = "clk_core"


def slack_rows(runs):
    rows = {}
    for entry in runs:
        grade, _, folder = entry.partition("=")
        if not folder:
            sys.exit(f"clock_band.py: --run {entry} is not GRADE=FOLDER")
        for (mode, corner, clock, kind), slack in run_figures(folder).items():
            if clock == CLOCK:
                rows[(grade, mode, corner, kind)] = slack * 1000
    if not rows:
        sys.exit(f"clock_band.py: no {CLOCK} slack in {' '.join(runs)}")
    return rows


def read_reference(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"clock_band.py: unparsed line in {path}: {line}")
        rows[tuple(fields[:4])] = float(fields[4])
    if not rows:
        sys.exit(f"clock_band.py: {path} holds no figure")
    return rows


def compare(before, after, band, what):
    failed = 0
    for key in sorted(set(before) | set(after)):
        name = "_".join(key)
        if key not in after or key not in before:
            print(f"check: {name:<34} FAIL  only in the {'base' if key in before else 'ECO'}")
            failed += 1
            continue
        change = after[key] - before[key]
        verdict = "pass" if abs(change) <= band else "FAIL"
        failed += verdict == "FAIL"
        print(f"check: {name:<34} {verdict:<4}  {after[key]:8.1f} ps against {before[key]:8.1f} ({change:+.1f}), within {band:g}")
    print(f"check: {what:<34} {'FAIL' if failed else 'pass'}  {len(after)} figures, {failed} outside the band")
    return failed


def slack(args):
    rows = slack_rows(args.run)
    if args.write:
        lines = ["# grade\tmode\tcorner\tcheck\tslack_ps"]
        lines += ["\t".join(key) + f"\t{value:.1f}" for key, value in sorted(rows.items())]
        Path(args.write).write_text("\n".join(lines) + "\n")
        print(f"clock_band.py: {len(rows)} figures written to {args.write}")
        return 0
    reference = read_reference(args.reference)
    runs = {key[0] for key in rows}
    reference = {key: value for key, value in reference.items() if key[0] in runs}
    return compare(reference, rows, args.band, f"{CLOCK}_slack_band")


CHECK = re.compile(r"^check: (\S+)\s+(?:pass|FAIL)\s+(.*)$")


def clock_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = CHECK.match(line)
        if not match:
            continue
        name, text = match.groups()
        if name.startswith(("insertion_clk_core", "skew_clk_core")) and "target" not in name:
            value = re.search(r"(-?\d+\.\d+) ps", text)
        elif name.startswith("memory_clock"):
            value = re.match(r"(\S+) (-?\d+\.\d+) ps", text)
            if value:
                name = f"{name}_{value.group(1)}"
                value = re.search(r"(-?\d+\.\d+) ps", text[value.start(2):])
        else:
            continue
        if not value:
            sys.exit(f"clock_band.py: unparsed line in {path}: {line}")
        figures[(name,)] = float(value.group(1))
    if not figures:
        sys.exit(f"clock_band.py: no clk_core figure in {path}")
    return figures


def clock(args):
    return compare(clock_figures(args.base), clock_figures(args.eco), args.band, f"{CLOCK}_tree_band")


def floor(args):
    failed = 0
    for entry in args.run:
        grade, _, folder = entry.partition("=")
        table = Path(folder) / "timing" / args.mode / args.corner / "sta.tsv"
        if not table.is_file():
            sys.exit(f"clock_band.py: no {table}")
        worst = {}
        for line in table.open():
            row = line.rstrip("\n").split("\t")
            if row[0] == "slack" and row[1] == "max" and row[5] in args.endpoints:
                worst[row[5]] = min(worst.get(row[5], float("inf")), float(row[4]) * 1000)
        for endpoint in args.endpoints:
            name = f"{grade}_{args.mode}_{args.corner}_{endpoint}"
            if endpoint not in worst:
                print(f"check: {name:<34} FAIL  no setup slack in {table}")
                failed += 1
                continue
            verdict = "pass" if worst[endpoint] >= args.floor else "FAIL"
            failed += verdict == "FAIL"
            print(f"check: {name:<34} {verdict:<4}  setup {worst[endpoint]:+.1f} ps, at least {args.floor:+g}")
    print(f"check: {'endpoint_floor':<34} {'FAIL' if failed else 'pass'}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    slack_parser = commands.add_parser("slack")
    slack_parser.add_argument("--run", nargs="+", required=True)
    slack_parser.add_argument("--reference")
    slack_parser.add_argument("--write")
    slack_parser.add_argument("--band", type=float, default=3.0)
    floor_parser = commands.add_parser("floor")
    floor_parser.add_argument("--run", nargs="+", required=True)
    floor_parser.add_argument("--endpoints", nargs="+", required=True)
    floor_parser.add_argument("--mode", default="func")
    floor_parser.add_argument("--corner", default="SS")
    floor_parser.add_argument("--floor", type=float, default=50.0)
    clock_parser = commands.add_parser("clock")
    clock_parser.add_argument("--base", required=True)
    clock_parser.add_argument("--eco", required=True)
    clock_parser.add_argument("--band", type=float, default=1.0)
    args = parser.parse_args()
    if args.command == "slack" and not (args.reference or args.write):
        parser.error("slack needs --reference or --write")
    failed = {"slack": slack, "floor": floor, "clock": clock}[args.command](args)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
