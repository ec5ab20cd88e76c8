#!/usr/bin/env python3
# ============================================================================
# layout_table.py: sign-off figures of layouts side by side
# ============================================================================
"""Set the main figures of two or more sign-off reports side by side.

Each run is given as LABEL=PATH to a sign-off report.json. A gate netlist
given for every label as LABEL=PATH adds the SLVT share, counted as
count_cells.py counts it. The table is printed as RST.

    layout_table.py --run "2.2, 938 ps=build/signoff/x/report.json" --run ...
                    [--netlist "2.2, 938 ps=build/eco/flow/final/indore_vfe.final.v" ...]
"""

import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import count_cells  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "hclk")


def fail(message):
    sys.exit(f"layout_table.py: {message}")


def labelled(text, option):
    label, sep, path = text.partition("=")
    if not sep or not label.strip() or not path.strip():
        fail(f"{option} {text!r} is not LABEL=PATH")
    return label.strip(), Path(path.strip())


def read_report(path):
    if not path.is_file():
        fail(f"no report {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} holds no figures")
    return report, figures


def figure(figures, key, path):
    value = figures.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path} has no figure {key}")
    return float(value)


def slvt_share(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    kinds = count_cells.count(str(path))
    if not kinds["cells"]:
        fail(f"no cells found in {path}")
    return f"{100 * kinds['vt_SL'] / kinds['cells']:.1f}%"


def ps(value_ns):
    return f"{1000 * value_ns:+.1f} ps"


# Rows
def rows_of(report, figures, path):
    get = lambda key: figure(figures, key, path)  # noqa: E731
    if not isinstance(report.get("verdict"), str):
        fail(f"{path} has no verdict")
    rows = [
        ("sign-off verdict", report["verdict"]),
        ("die", f"{get('die_width_um'):.3f} x {get('die_height_um'):.3f} um"),
        ("placed cells", f"{get('placed_cells'):,.0f}"),
        ("cell area", f"{get('cell_area_um2'):,.1f} um2"),
    ]
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                rows.append((f"{kind}, {mode}, {corner}", ps(get(f"{kind}_slack_{mode}_{corner}_ns"))))
    for clock in CLOCKS:
        for corner in CORNERS:
            rows.append((f"``{clock}`` arrival, {corner}", f"{1000 * get(f'clock_arrival_{clock}_func_{corner}_ns'):.1f} ps"))
    rows += [
        ("power at TT", f"{get('power_mw'):.2f} mW"),
        ("static IR drop, VDD", f"{get('ir_drop_pct'):.2f}%"),
        ("wire length", f"{get('wire_length_um'):,.0f} um"),
        ("vias", f"{get('vias'):,.0f}"),
    ]
    return rows


def table(labels, columns):
    names = [name for name, _ in columns[0]]
    body = [[name] + [dict(column)[name] for column in columns] for name in names]
    header = ["Figure"] + labels
    widths = [max(len(row[i]) for row in body + [header]) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: "   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()  # noqa: E731
    out = [rule, line(header), rule] + [line(row) for row in body] + [rule]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", default=[], metavar="LABEL=PATH")
    parser.add_argument("--netlist", action="append", default=[], metavar="LABEL=PATH")
    parser.add_argument("--title", default="Sign-off figures")
    args = parser.parse_args()

    runs = [labelled(text, "--run") for text in args.run]
    if len(runs) < 2:
        fail("give at least two --run LABEL=PATH")
    labels = [label for label, _ in runs]
    if len(set(labels)) != len(labels):
        fail("a label is given twice")

    netlists = dict(labelled(text, "--netlist") for text in args.netlist)
    unknown = sorted(set(netlists) - set(labels))
    if unknown:
        fail(f"netlist for no run: {', '.join(unknown)}")
    if netlists and len(netlists) != len(labels):
        fail(f"no netlist for {', '.join(label for label in labels if label not in netlists)}")

    # Columns
    columns = []
    for label, path in runs:
        report, figures = read_report(path)
        rows = rows_of(report, figures, path)
        if netlists:
            rows.insert(4, ("SLVT share", slvt_share(netlists[label])))
        columns.append(rows)

    sources = ", ".join(str(path) for _, path in runs)
    print(f".. Written by scripts/layout_table.py from {sources}.")
    print()
    print(f".. table:: {args.title}")
    print()
    print(table(labels, columns))


if __name__ == "__main__":
    main()
