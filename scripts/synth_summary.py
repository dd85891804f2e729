#!/usr/bin/env python3
# ============================================================================
#  synth_summary.py   Cell count, area, registers and Vt mix of a netlist
# ============================================================================

import argparse
import re
import sys

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def liberty_areas(path, names):
    areas = {}
    cell = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*cell\s*\(\s*(\w+?)_ASAP7_75t_\w+\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if match and cell in names and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def hierarchy_report(log):
    modules = {}
    flat = []
    section = None
    with open(log) as stream:
        for line in stream:
            header = re.match(r"=== (.+) ===", line)
            if header:
                section = header.group(1)
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                continue
            if section == "design hierarchy":
                flat.append((fields[2], int(fields[0]), 0.0 if fields[1] == "-" else float(fields[1])))
            elif section and fields[2] == "cells" and section not in modules:
                modules[section] = (int(fields[0]), float(fields[1]))
    return modules, flat


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--seq-lib", required=True)
    parser.add_argument("--core-area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()

    modules, flat = hierarchy_report(args.log)
    if not flat:
        sys.exit("synth_summary: no flat cell report in " + args.log)
    areas = liberty_areas(args.seq_lib, set(SCAN_TWIN) | set(SCAN_TWIN.values()))

    cells = vt_count = registers = 0
    cell_area = macro_area = scan_extra = 0.0
    slvt = 0
    for name, count, area in flat:
        if name in ("cells", "ports"):
            continue
        match = re.match(r"(\w+?)_ASAP7_75t_(SL|L|R)$", name)
        if not match:
            macro_area += area
            continue
        base, vt = match.groups()
        cells += count
        cell_area += area
        if vt == "SL":
            slvt += count
        if base.startswith("DFF"):
            registers += count
            if base not in SCAN_TWIN:
                sys.exit(f"synth_summary: {name} has no scan twin")
            scan_extra += count * (areas[SCAN_TWIN[base]] - areas[base])

    width = args.core_area[2] - args.core_area[0]
    height = args.core_area[3] - args.core_area[1]
    core_area = width * height
    rows = [
        ("standard cells", f"{cells}"),
        ("macros", f"{sum(c for n, c, a in flat if not re.search('_ASAP7_75t_', n) and n not in ('cells', 'ports'))}"),
        ("registers", f"{registers}"),
        ("cell area (um2)", f"{cell_area:.1f}"),
        ("cell area with scan flops (um2)", f"{cell_area + scan_extra:.1f}"),
        ("macro area (um2)", f"{macro_area:.1f}"),
        ("SLVT share of cells (%)", f"{100.0 * slvt / cells:.1f}"),
        ("core (um)", f"{width:.3f} x {height:.3f}"),
        ("starting utilization (%)", f"{100.0 * (cell_area + scan_extra + macro_area) / core_area:.2f}"),
    ]
    for label, value in rows:
        print(f"{label:34s} {value}")
    print()
    print(f"{'module':34s} {'cells':>8s} {'area (um2)':>12s}")
    for module, (count, area) in sorted(modules.items()):
        print(f"{module:34s} {count:8d} {area:12.1f}")


if __name__ == "__main__":
    main()
