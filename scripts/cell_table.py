#!/usr/bin/env python3
# ============================================================================
#  cell_table.py   Table of cell classes against layout stages
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

STAGES = [
    ("synthesis", "Synthesis"),
    ("floorplan", "Floorplan"),
    ("placement", "Placement"),
    ("clock_tree", "Clock tree"),
    ("route", "Route"),
    ("final", "Final"),
]

CLASSES = [
    ("logic", "Logic from synthesis"),
    ("scan_flop", "Scan flops (SDFH)"),
    ("other_flop", "Other flops"),
    ("clock_gate", "Clock gates (ICG)"),
    ("macro", "Macros"),
    ("tie", "Tie cells"),
    ("tap", "Taps"),
    ("end_cap", "End caps"),
    ("filler", "Fillers"),
    ("decap", "Decaps"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("macro_clock_buffer", "Macro clock buffers"),
    ("scan_out_buffer", "Scan-out port buffers"),
    ("repair.north", "Design repair, north buses"),
    ("repair.sram", "Design repair, SRAM data"),
    ("repair.scan_en", "Design repair, scan_en"),
    ("repair.reset", "Design repair, reset"),
    ("repair.other", "Design repair, other nets"),
    ("setup.north", "Setup repair, north buses"),
    ("setup.sram", "Setup repair, SRAM data"),
    ("setup.scan_en", "Setup repair, scan_en"),
    ("setup.reset", "Setup repair, reset"),
    ("setup.other", "Setup repair, other nets"),
    ("setup.rebuilt", "Setup repair, rebuilt logic"),
    ("hold.scan_shift", "Hold, scan shift"),
    ("hold.input_port", "Hold, input ports"),
    ("hold.macro_pin", "Hold, SRAM and PHY pins"),
    ("hold.output_port", "Hold, output ports"),
    ("hold.register", "Hold, register to register"),
    ("spare", "Spare cells"),
]

CLASS_LINE = re.compile(r"class\s+(\S+)\s+(\d+)\s+(\d+\.\d+)")
TOTAL_LINE = re.compile(r"total\s+(\d+)\s+(\d+\.\d+)")
DATABASE_LINE = re.compile(r"database\s+(\S+)")
NUMBER = re.compile(r"[+-]?[0-9][0-9,.]*")


class TableError(Exception):
    pass


def read_stage(path):
    if not path.is_file():
        raise TableError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise TableError(f"{path}: empty")

    match = DATABASE_LINE.fullmatch(lines[0].strip())
    if not match:
        raise TableError(f"{path}:1: no database line: {lines[0]!r}")
    database = match.group(1)

    classes = {}
    total = None
    for number, line in enumerate(lines[1:], start=2):
        text = line.strip()
        if total is not None:
            raise TableError(f"{path}:{number}: line after the total: {line!r}")
        match = CLASS_LINE.fullmatch(text)
        if match:
            name = match.group(1)
            if name in classes:
                raise TableError(f"{path}:{number}: class {name} given twice")
            if name not in dict(CLASSES) and not name.startswith("other."):
                raise TableError(f"{path}:{number}: unknown class {name}")
            classes[name] = (int(match.group(2)), float(match.group(3)))
            continue
        match = TOTAL_LINE.fullmatch(text)
        if match:
            total = (int(match.group(1)), float(match.group(2)))
            continue
        raise TableError(f"{path}:{number}: unparsed line: {line!r}")

    if total is None:
        raise TableError(f"{path}: no total line")

    # Every cell must sit in exactly one class.
    count = sum(value[0] for value in classes.values())
    area = sum(value[1] for value in classes.values())
    if count != total[0]:
        raise TableError(f"{path}: classes hold {count} cells, the database {total[0]}")
    if not math.isclose(area, total[1], abs_tol=0.001 * len(classes) + 0.001):
        raise TableError(f"{path}: classes hold {area:.3f} um2, the database {total[1]:.3f} um2")
    return database, classes, total


# ----------------------------------------------------------------------------
#  Formatting
# ----------------------------------------------------------------------------

def count_text(value):
    return f"{value:,}"


def area_text(value):
    return f"{value:,.1f}"


def change_text(value, digits=0):
    if round(value, digits) == 0:
        return "0"
    return f"{value:+,.{digits}f}"


def simple_table(header, rows, total=True):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])]
        cells += [cell.rjust(width) if NUMBER.fullmatch(cell) else cell.ljust(width)
                  for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    if not total:
        return [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return [rule, line(header), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1]), rule]


# ----------------------------------------------------------------------------
#  Tables
# ----------------------------------------------------------------------------

def write_tables(stages, results_label):
    names = [name for name, _ in CLASSES]
    labels = dict(CLASSES)
    others = sorted({name for _, classes, _ in stages.values() for name in classes if name.startswith("other.")})
    for name in others:
        labels[name] = f"Other, {name[len('other.'):]}"
    rows_order = names + others
    stage_names = [name for name, _ in STAGES]
    stage_labels = [label for _, label in STAGES]

    def value(stage, name, index):
        return stages[stage][1].get(name, (0, 0.0))[index]

    out = []
    out.append("=========================")
    out.append("Cell classes by stage")
    out.append("=========================")
    out.append("")
    out.append(f".. Generated by scripts/cell_classes.tcl and scripts/cell_table.py from {results_label}.")
    out.append("")
    out.append("The databases read at each stage are listed below.")
    out.append("")
    out.extend(simple_table(["Stage", "Database"], [[label, stages[name][0]] for name, label in STAGES],
                            total=False))
    out.append("")

    out.append("1 Cells")
    out.append("=======")
    out.append("")
    out.append("The table gives the number of cells of each class in each stage's database.")
    out.append("")
    rows = [[labels[name]] + [count_text(value(stage, name, 0)) for stage in stage_names] for name in rows_order]
    rows.append(["Total"] + [count_text(stages[stage][2][0]) for stage in stage_names])
    out.extend(simple_table(["Class"] + stage_labels, rows))
    out.append("")

    out.append("2 Area")
    out.append("======")
    out.append("")
    out.append("The table gives the area of each class in um2, from the cells' outlines.")
    out.append("")
    rows = [[labels[name]] + [area_text(value(stage, name, 1)) for stage in stage_names] for name in rows_order]
    rows.append(["Total"] + [area_text(stages[stage][2][1]) for stage in stage_names])
    out.extend(simple_table(["Class"] + stage_labels, rows))
    out.append("")

    out.append("3 Added at each stage")
    out.append("=====================")
    out.append("")
    out.append("The table gives the change of each class against the stage before, in cells and in um2. "
               "Cells that a stage removes are netted against those it adds.")
    out.append("")
    header = ["Class"]
    for label in stage_labels[1:]:
        header += [f"{label} cells", f"{label} um2"]
    rows = []
    for name in rows_order + ["total"]:
        row = [labels.get(name, "Total")]
        for before, after in zip(stage_names, stage_names[1:]):
            if name == "total":
                count = stages[after][2][0] - stages[before][2][0]
                area = stages[after][2][1] - stages[before][2][1]
            else:
                count = value(after, name, 0) - value(before, name, 0)
                area = value(after, name, 1) - value(before, name, 1)
            row += [change_text(count), change_text(area, 1)]
        rows.append(row)
    out.extend(simple_table(header, rows))
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Table of cell classes against layout stages")
    parser.add_argument("folder", type=Path, help="folder with one <stage>.txt per stage")
    parser.add_argument("output", type=Path, help="reStructuredText table to write")
    parser.add_argument("--results", default="", help="results folder, named in the table")
    arguments = parser.parse_args()

    try:
        stages = {name: read_stage(arguments.folder / f"{name}.txt") for name, _ in STAGES}
    except TableError as error:
        print(f"cell_table: FAIL {error}", file=sys.stderr)
        return 1

    text = write_tables(stages, arguments.results or str(arguments.folder))
    arguments.output.write_text(text)
    print(f"cell_table: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
