#!/usr/bin/env python3
# ============================================================================
# drc_windows.py: changed windows against those that drc runs drew
# ============================================================================
"""List the drc windows that hold a changed shape, and the runs that drew
each of them.

    drc_windows.py BASE.gds NEW.gds [SEED=]RUN_FOLDER ...

Each run folder is the output folder of a sign-off drc run on NEW.gds,
best given with the seed that drew it. Without a run, the changed windows
are listed and the check fails.
"""

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db
import numpy as np

from check_masks import Failed, compare, kit_folder, kit_layers

WINDOW_UM = 10.0
# A drawn window keeps every shape near its edges whole.
NEAR_UM = 1.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
def grid(outline):
    """Edges of the windows in um. The die is split evenly into as many
    columns and rows as 10 um steps cover it, so a window is slightly
    under 10 um wide."""
    columns = math.ceil(outline.width() / WINDOW_UM)
    rows = math.ceil(outline.height() / WINDOW_UM)
    return (np.linspace(outline.left, outline.right, columns + 1),
            np.linspace(outline.bottom, outline.top, rows + 1))


def window_box(xs, ys, column, row):
    return db.DBox(xs[column], ys[row], xs[column + 1], ys[row + 1])


def window_name(column, row):
    return f"{column},{row}"


# ----------------------------------------------------------------------------
# Drawn windows
# ----------------------------------------------------------------------------
def drawn_window(path, xs, ys):
    """(column, row) of a run's window file: the only window whose near
    zone touches all of the file's shapes but those of its tap."""
    layout = db.Layout()
    layout.read(str(path))
    boxes = [shape.dbbox() for cell in layout.top_cells() for layer in layout.layer_indexes()
             for shape in cell.shapes(layer).each()]
    if not boxes:
        raise Failed(f"{path} holds no shapes")
    left, bottom, right, top = np.array([(box.left, box.bottom, box.right, box.top) for box in boxes]).T

    # A shape misses a window when it lies beyond it in x or in y.
    beside = ((left[None, :] > xs[1:, None] + NEAR_UM) | (right[None, :] < xs[:-1, None] - NEAR_UM)).astype(np.int64)
    above = ((bottom[None, :] > ys[1:, None] + NEAR_UM) | (top[None, :] < ys[:-1, None] - NEAR_UM)).astype(np.int64)
    misses = beside.sum(1)[:, None] + above.sum(1)[None, :] - beside @ above.T

    order = np.argsort(misses, axis=None)
    best, second = misses.flat[order[0]], misses.flat[order[1]]
    if second < 10 * max(best, 1):
        raise Failed(f"{path} fits no single window ({best} and {second} shapes outside the two nearest)")
    return tuple(int(value) for value in np.unravel_index(order[0], misses.shape))


class Run:
    """One drc run's output folder."""

    def __init__(self, argument, xs, ys, new_digest):
        seed, given, folder = argument.rpartition("=")
        self.folder = Path(folder)
        self.label = f"seed {seed}" if given else folder
        report_path = self.folder / "report.json"
        if not report_path.is_file():
            raise Failed(f"no report.json in {self.folder}")
        report = json.loads(report_path.read_text())
        check = report.get("checks", {}).get("drc")
        if check is None:
            raise Failed(f"{report_path} holds no drc check")
        self.status = check.get("status", "none")

        judged = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
        if judged != [new_digest]:
            raise Failed(f"{self.label} judged another GDS ({', '.join(digest[:8] for digest in judged) or 'none'})")

        files = sorted((self.folder / "drc").glob("window*.gds"))
        if not files:
            raise Failed(f"no window files in {self.folder / 'drc'}")
        self.windows = {drawn_window(path, xs, ys) for path in files}
        if len(self.windows) != len(files):
            raise Failed(f"{self.label}: {len(files)} window files fall on {len(self.windows)} windows")

        total = (len(xs) - 1) * (len(ys) - 1)
        notes = [NOTE.search(note) for note in check.get("notes", [])]
        counts = [(int(note.group(1)), int(note.group(2))) for note in notes if note]
        expected = counts[0] if counts else (total, total)
        if expected != (len(files), total):
            raise Failed(f"{self.label} reports {expected[0]} of {expected[1]} windows, "
                         f"the folder and the grid give {len(files)} of {total}")


# ----------------------------------------------------------------------------
# Changed windows
# ----------------------------------------------------------------------------
def changed_windows(rows, names, dbu, xs, ys):
    """{(column, row): [mask, ...]} of the windows that a changed shape
    overlaps or touches."""
    changed = {}
    for info, _, xor in rows:
        if xor.is_empty():
            continue
        mask = names.get((info.layer, info.datatype), (f"{info.layer}/{info.datatype}",))[0]
        near = xor.bbox().to_dtype(dbu)
        for column in range(len(xs) - 1):
            for row in range(len(ys) - 1):
                box = window_box(xs, ys, column, row)
                if not box.touches(near):
                    continue
                if not xor.interacting(db.Region(box.to_itype(dbu))).is_empty():
                    changed.setdefault((column, row), set()).add(mask)
    return {window: sorted(masks) for window, masks in changed.items()}


def cover(changed, runs):
    """Runs that together draw the most changed windows, fewest first."""
    left, chosen = set(changed), []
    while left and runs:
        run = max(runs, key=lambda each: len(left & each.windows))
        if not left & run.windows:
            break
        chosen.append(run)
        left -= run.windows
    return chosen, left


def main():
    parser = argparse.ArgumentParser(description="Changed drc windows and the runs that drew them.")
    parser.add_argument("base", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("runs", nargs="*", help="drc output folders, each as SEED=FOLDER or FOLDER")
    parser.add_argument("--top", default="indore_vfe")
    parser.add_argument("--kit", type=Path, help="the kit's KLayout folder (default under $FLOW_HOME)")
    args = parser.parse_args()

    try:
        names = kit_layers(kit_folder(args.kit))
        rows, _, (_, new) = compare(args.base, args.new, args.top)
        xs, ys = grid(new.top.dbbox())
        new_digest = hashlib.sha256(args.new.read_bytes()).hexdigest()
        runs = [Run(argument, xs, ys, new_digest) for argument in args.runs]
    except (Failed, RuntimeError, OSError, ValueError, ElementTree.ParseError) as error:
        print(f"drc_windows.py: {error}")
        print("check: drc windows FAIL")
        return 1

    changed = changed_windows(rows, names, new.layout.dbu, xs, ys)
    problems = [f"drc of {run.label} did not pass ({run.status})" for run in runs if run.status != "pass"]

    columns = "".join(f" {run.label:>10}" for run in runs)
    print(f"{'window':<8} {'x_um':<16} {'y_um':<16} {'masks':<20}{columns}")
    for window in sorted(changed):
        box = window_box(xs, ys, *window)
        drawn = "".join(f" {'yes' if window in run.windows else 'no':>10}" for run in runs)
        print(f"{window_name(*window):<8} {f'{box.left:.3f}-{box.right:.3f}':<16} {f'{box.bottom:.3f}-{box.top:.3f}':<16} "
              f"{' '.join(changed[window]):<20}{drawn}")

    total = (len(xs) - 1) * (len(ys) - 1)
    for run in runs:
        print(f"drc_windows.py: {run.label} drew {len(run.windows)} of {total} windows, "
              f"{len(set(changed) & run.windows)} of the {len(changed)} changed, drc {run.status}")
    chosen, missed = cover(changed, runs)
    if not changed:
        print("drc_windows.py: no window holds a changed shape")
    elif chosen:
        print(f"drc_windows.py: runs covering the changed windows: {', '.join(run.label for run in chosen)}")
    for window in sorted(missed):
        problems.append(f"window {window_name(*window)} holds changed {' '.join(changed[window])} and no run drew it")
    for problem in problems:
        print(f"drc_windows.py: FAIL {problem}")
    print(f"check: drc windows {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
