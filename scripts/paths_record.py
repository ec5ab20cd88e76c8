# ============================================================================
# paths_record.py: run record of the worst paths and hold buffers
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

# Each group is named by the start and end that select it.
GROUPS = {
    "all": "any start, any end",
    "core_registers": "clk_core flops to their D pins",
    "clock_gates": "any start to clock gate pins",
    "memory_read": "memories to flop D pins",
    "memory_write": "flops to memory pins",
    "memory_to_memory": "memories to memory pins",
    "point_in": "pt_tvalid, pt_tdata, pt_tlast to any end",
    "point_out": "any start to pt_tready",
    "feature_in": "ft_tready to any end",
    "feature_out": "any start to ft_* outputs",
    "sum_add": "read_data flops to sum_q D pins",
    "hclk": "clock hclk to D pins and AHB outputs",
    "core_to_hclk": "clock clk_core to clock hclk",
    "hclk_to_core": "clock hclk to clock clk_core",
    "core_reset": "rst_core_n to any end",
    "scan_links": "any start to SI pins",
}

CLASSES = {
    "memory_input": "memory inputs",
    "scan_link": "scan links",
    "functional": "functional paths",
}

TABLES = ["paths_func_SS.tsv", "paths_func_FF.tsv", "paths_shift_SS.tsv", "paths_shift_FF.tsv"]


def read_table(path, delimiter="\t"):
    if not path.exists():
        sys.exit(f"paths_record: {path} is missing")
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter=delimiter))
    if not rows:
        sys.exit(f"paths_record: {path} has no rows")
    return rows


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    body = [f".. table:: {title}", "", "   " + rule, "   " + line(header), "   " + rule]
    body += ["   " + line(row) for row in rows]
    body += ["   " + rule, ""]
    return body


def path_rows(rows):
    return [[GROUPS.get(row["group"], row["group"]), f"``{row['start']}``", f"``{row['end']}``",
             row["logic"], row["buffers"], f"{float(row['slack_ps']):+.1f}"] for row in rows]


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path, help="figures recorded by sign-off")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--config", default="indore_vfe", help="configuration whose recorded figures are compared")
    parser.add_argument("--name", default="L5", help="name of the record")
    parser.add_argument("--grade", default="", help="speed grade of the constraints, in words")
    args = parser.parse_args()

    paths = {name: read_table(args.reports / name) for name in TABLES}
    buffers = {row["class"]: int(row["buffers"]) for row in read_table(args.reports / "hold_buffers.tsv")}
    figures = {row["figure"]: float(row["value"]) for row in read_table(args.signoff, ",") if row["name"] == args.config}
    for key in ["setup_slack_ns", "hold_slack_ns"]:
        if key not in figures:
            sys.exit(f"paths_record: {args.signoff} has no {key} of {args.config}")
    for key in list(CLASSES) + ["functional_from_port", "functional_from_register", "mixed_cone", "total"]:
        if key not in buffers:
            sys.exit(f"paths_record: hold buffer table has no {key}")
    worst = {}
    for name, rows in paths.items():
        found = [row for row in rows if row["group"] == "all"]
        if not found:
            sys.exit(f"paths_record: {name} has no row for every path")
        worst[name] = found[0]

    setup = float(worst["paths_func_SS.tsv"]["slack_ps"])
    hold = float(worst["paths_func_FF.tsv"]["slack_ps"])
    signed_setup = figures["setup_slack_ns"] * 1000
    signed_hold = figures["hold_slack_ns"] * 1000
    memory_hold = [row for row in paths["paths_func_FF.tsv"] if row["group"] == "memory_write"]

    title = f"{args.name} Worst paths and hold buffers of the final layout"
    lines = [
        ".. " + "=" * 75,
        f".. {args.out.name}: worst paths by group and hold buffers",
        ".. " + "=" * 75,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "This record is written by ``make paths`` (``scripts/paths_record.py``),",
        "and an edit by hand is lost at the next run. It times the final database",
        f"of commit {args.commit} with the SPEF of its final stage, one corner in a",
        f"session, with the mode's constraints{args.grade} (5% derates, the specified",
        "uncertainty) and propagated clocks. Setup is read at SS and hold at FF.",
        "",
        "For every group the worst path is given. A group is named by the start",
        "and end that select it, so one path can head two groups: a path from",
        "``scan_en``, an input timed on clk_core, to a clock gate of the register",
        "file (clocked by hclk) is selected both by its end and by its two clocks.",
        "D pins are named where they are meant, because the scan inputs (SI) have",
        "a group of their own. Cells are those",
        "of the data path between the launching and the capturing pin, buffers",
        "counted apart (inverters count as cells). Register names lose the cell",
        "suffix that synthesis appends (``$_DFFE_PP_`` and the like).",
        "",
    ]

    lines += heading("1 Setup at SS", "=")
    lines += ["The worst setup path of each functional group is given in the following", "table.", ""]
    lines += table("Setup, functional mode, SS", ["Group", "Start", "End", "Cells", "Buffers", "Slack ps"],
                   path_rows(paths["paths_func_SS.tsv"]))
    lines += ["Bounds are the max-delay paths between the clocks and from the core reset,",
              "timed against one core period without clock latency.", ""]

    lines += heading("2 Hold at FF", "=")
    lines += ["The worst hold path of each functional group is given in the following", "table.", ""]
    lines += table("Hold, functional mode, FF", ["Group", "Start", "End", "Cells", "Buffers", "Slack ps"],
                   path_rows(paths["paths_func_FF.tsv"]))
    if memory_hold:
        lines += [f"The memory inputs need {float(memory_hold[0]['margin_ps']):.1f} ps of hold in their Liberty view,",
                  f"against {float(worst['paths_func_FF.tsv']['margin_ps']):.1f} ps at the capturing pin of the worst path of all.", ""]

    lines += heading("3 Shift mode", "=")
    lines += ["The shift mode runs both clocks at 100 MHz with ``scan_en`` high. Its", "worst paths are given in the following table.", ""]
    shift_rows = [[row["corner"], row["check"].replace("_", " ")] + cells
                  for name in ("paths_shift_SS.tsv", "paths_shift_FF.tsv")
                  for row, cells in zip(paths[name], path_rows(paths[name]))]
    lines += table("Shift mode", ["Corner", "Check", "Group", "Start", "End", "Cells", "Buffers", "Slack ps"], shift_rows)

    lines += heading("4 Against sign-off", "=")
    lines += ["The worst functional figures are compared with those that sign-off",
              f"recorded in ``runs/signoff.csv`` for ``{args.config}`` in the following table.", ""]
    lines += table("Worst slack against sign-off", ["Figure", "This record ps", "Sign-off ps", "Difference ps"], [
        ["setup, SS", f"{setup:+.1f}", f"{signed_setup:+.1f}", f"{setup - signed_setup:+.1f}"],
        ["hold, FF", f"{hold:+.1f}", f"{signed_hold:+.1f}", f"{hold - signed_hold:+.1f}"],
    ])
    lines += ["The constraints, derates and libraries are the same. This record reads the",
              "layout's own extraction, while sign-off extracts the layout again with its",
              "own rules, which is the likely source of the difference. It was not broken",
              "down further.", ""]

    lines += heading("5 Hold buffers", "=")
    total = buffers["total"]
    lines += [f"The repair left {total:,} hold buffers (instances named ``hold*``). A buffer",
              "is a memory input buffer when its fanout cone reaches a memory input, else",
              "a scan link when it reaches a scan input (SI), else a functional one. The",
              "classes are given in the following table.", ""]
    lines += table("Hold buffers by class", ["Class", "Buffers", "Share"],
                   [[label, f"{buffers[key]:,}", f"{100.0 * buffers[key] / total:.1f}%"] for key, label in CLASSES.items()]
                   + [["total", f"{total:,}", "100.0%"]])
    lines += [f"{buffers['mixed_cone']} buffers reach endpoints of more than one kind. Each is counted",
              "in the first of its classes in the order of the table.", ""]
    lines += [f"Of the functional buffers, {buffers['functional_from_port']:,} lie on a worst hold path that starts at an",
              f"input port and {buffers['functional_from_register']:,} on one that starts at a register (the worst",
              "hold path through each buffer at FF).", ""]

    args.out.write_text("\n".join(lines))
    print(f"paths_record: wrote {args.out}")


if __name__ == "__main__":
    main()
