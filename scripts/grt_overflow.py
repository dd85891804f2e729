#!/usr/bin/env python3
# ============================================================================
#  grt_overflow.py   Global route overflow by GCell, as PNG and text
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

# Picture scale and colours
PIXELS_PER_UM = 2.5
MARGIN = 10
LEGEND_HEIGHT = 66
SMALLEST_MARK = 4
GRID_EVERY = 10
OVERFLOW_COLOURS = ((1, "#f0a000"), (2, "#d01010"), (3, "#600000"))
WORST_LISTED = 10

MARKER = re.compile(r"^violation type:\s*(Horizontal|Vertical) congestion")
COMMENT = re.compile(r"capacity:(-?\d+)\s+usage:(-?\d+)\s+(?:congestion|overflow):(-?\d+)")
BBOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)")

GCell = collections.namedtuple("GCell", "direction capacity usage overflow box")


def fail(message):
    sys.exit(f"grt_overflow: FAIL {message}")


# ----------------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------------

def read_report(path):
    # One marker a GCell and direction, its overflow summed over the layers
    cells = []
    with open(path, errors="replace") as stream:
        lines = stream.read().splitlines()
    current = None
    for number, line in enumerate(lines, 1):
        if match := MARKER.match(line):
            if current is not None:
                fail(f"{path}:{number}: marker without a bbox")
            current = {"direction": match.group(1).lower()}
        elif current is None:
            if line.strip():
                fail(f"{path}:{number}: unparsed line outside a marker: {line[:80]}")
        elif match := COMMENT.search(line):
            current.update(capacity=int(match.group(1)), usage=int(match.group(2)),
                           overflow=int(match.group(3)))
        elif match := BBOX.search(line):
            if "overflow" not in current:
                fail(f"{path}:{number}: marker without capacity and usage")
            box = tuple(float(value) for value in match.groups())
            cells.append(GCell(current["direction"], current["capacity"], current["usage"],
                               current["overflow"], box))
            current = None
        elif not line.lstrip().startswith("srcs:"):
            fail(f"{path}:{number}: unparsed line in a marker: {line[:80]}")
    if current is not None:
        fail(f"{path}: last marker has no bbox")
    return cells


def read_usage(path):
    # Die, grid lines and macros in database units, and the GCells of each
    # layer over capacity, as written by flow/grt_overflow.tcl
    usage = {"macros": [], "gcells": [], "layers": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "dbu":
                    usage["dbu"] = int(fields[1])
                elif kind == "die":
                    usage["die"] = tuple(int(value) for value in fields[1:5])
                elif kind in ("grid_x", "grid_y"):
                    usage[kind] = [int(value) for value in fields[1:]]
                elif kind == "macro":
                    usage["macros"].append((fields[2], tuple(int(value) for value in fields[3:7])))
                elif kind == "gcell":
                    layer, direction, column, row, capacity, used = fields[1:7]
                    usage["gcells"].append((layer, direction, int(column), int(row), int(capacity), int(used)))
                elif kind == "layer":
                    usage["layers"].append((fields[1], fields[2], int(fields[3])))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    for key in ("dbu", "die", "grid_x", "grid_y"):
        if key not in usage:
            fail(f"{path}: no {key} line")
    return usage


def read_lef_macros(paths):
    # Sizes of the LEF macros of class BLOCK, in um
    sizes = {}
    for path in paths:
        name = block = size = None
        with open(path) as stream:
            for line in stream:
                fields = line.replace(";", " ;").split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name, block, size = fields[1], False, None
                elif name and fields[:1] == ["CLASS"] and len(fields) > 1:
                    block = block or fields[1] == "BLOCK"
                elif name and fields[:1] == ["SIZE"] and len(fields) >= 4:
                    size = (float(fields[1]), float(fields[3]))
                elif name and fields[:2] == ["END", name]:
                    if block and size:
                        sizes[name] = size
                    name = None
    return sizes


def read_def(path, macro_sizes):
    # Die, GCell grid and the placed macros of a DEF, in database units
    with open(path, errors="replace") as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or rectangular DIEAREA")
    dbu = int(units.group(1))
    result = {"dbu": dbu, "die": tuple(int(value) for value in die.groups()), "macros": []}

    for axis in ("X", "Y"):
        lines = []
        for match in re.finditer(rf"^\s*GCELLGRID {axis} (-?\d+) DO (\d+) STEP (\d+)", text, re.M):
            start, count, step = (int(value) for value in match.groups())
            lines.extend(start + index * step for index in range(count))
        if lines:
            result[f"grid_{axis.lower()}"] = sorted(set(lines))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for component in section.group(1).split(";"):
            fields = component.split()
            if len(fields) < 3 or fields[0] != "-" or fields[2] not in macro_sizes:
                continue
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", component)
            if not place:
                continue
            width, height = (round(value * dbu) for value in macro_sizes[fields[2]])
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(1)), int(place.group(2))
            result["macros"].append((fields[2], (x, y, x + width, y + height)))
    return result


# ----------------------------------------------------------------------------
#  Figures
# ----------------------------------------------------------------------------

def grid_step(lines):
    steps = collections.Counter(later - earlier for earlier, later in zip(lines, lines[1:]))
    return steps.most_common(1)[0][0] if steps else None


def cell_index(lines, value):
    # Index of the GCell whose span holds value
    index = 0
    for position, line in enumerate(lines):
        if line <= value:
            index = position
    return index


def layer_of_cells(cells, usage, dbu):
    # Layers of each marked GCell, from the usage dump
    result = {}
    if not usage:
        return result
    names = collections.defaultdict(list)
    for layer, direction, column, row, capacity, used in usage["gcells"]:
        names[(direction, column, row)].append((layer, used - capacity))
    for cell in cells:
        middle_x = (cell.box[0] + cell.box[2]) / 2 * dbu
        middle_y = (cell.box[1] + cell.box[3]) / 2 * dbu
        key = (cell.direction, cell_index(usage["grid_x"], middle_x), cell_index(usage["grid_y"], middle_y))
        layers = names.get(key, [])
        if sum(tracks for _, tracks in layers) != cell.overflow:
            fail(f"the GCell at {cell.box[0]:g}, {cell.box[1]:g} um has {cell.overflow} tracks in the report "
                 f"and {sum(tracks for _, tracks in layers)} in the GCell usage")
        result[cell] = ", ".join(f"{layer} {tracks}" for layer, tracks in layers)
    return result


def summary_lines(args, cells, total, stale, usage, layers_by_cell, grid_text):
    lines = [f"grt_overflow: {args.title}" if args.title else "grt_overflow",
             f"report      {args.report}",
             f"router      {total} tracks over capacity"]
    if args.expect is not None:
        lines.append(f"stage log   {args.expect} tracks")
    lines.append(f"grid        {grid_text}")

    if total == 0:
        lines.append("no overflow")
        if stale and cells:
            lines.append(f"The report holds {len(cells)} markers of an earlier global route, "
                         "which are not drawn.")
        elif not os.path.exists(args.report):
            lines.append("The router wrote no report.")
        return lines

    lines += ["", "Overflow by direction:", "",
              f"{'direction':<12}{'tracks':>8}{'GCells':>8}"]
    for direction in ("horizontal", "vertical"):
        chosen = [cell for cell in cells if cell.direction == direction]
        lines.append(f"{direction:<12}{sum(cell.overflow for cell in chosen):>8}{len(chosen):>8}")
    lines.append(f"{'total':<12}{sum(cell.overflow for cell in cells):>8}{len(cells):>8}")

    if usage:
        lines += ["", "Overflow by layer (GCell usage of the layout tool):", "",
                  f"{'layer':<8}{'direction':<12}{'tracks':>8}{'GCells':>8}"]
        for layer, direction, tracks in usage["layers"]:
            count = sum(1 for entry in usage["gcells"] if entry[0] == layer)
            lines.append(f"{layer:<8}{direction:<12}{tracks:>8}{count:>8}")

    worst = sorted(cells, key=lambda cell: (-cell.overflow, -cell.usage / max(cell.capacity, 1),
                                            cell.box[1], cell.box[0]))[:WORST_LISTED]
    lines += ["", "Worst GCells (um, lower left and upper right):", "",
              f"{'x0':>8}{'y0':>8}{'x1':>8}{'y1':>8}  {'direction':<12}{'capacity':>9}{'usage':>7}"
              f"{'over':>6}" + ("  layers" if usage else "")]
    for cell in worst:
        x0, y0, x1, y1 = cell.box
        lines.append((f"{x0:>8.2f}{y0:>8.2f}{x1:>8.2f}{y1:>8.2f}  {cell.direction:<12}{cell.capacity:>9}"
                      f"{cell.usage:>7}{cell.overflow:>6}  {layers_by_cell.get(cell, '')}").rstrip())
    return lines


# ----------------------------------------------------------------------------
#  Picture
# ----------------------------------------------------------------------------

def quoted(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def draw(args, outline, cells, total, stale):
    dbu = outline["dbu"]
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in outline["die"])
    width = round((die_x1 - die_x0) * PIXELS_PER_UM) + 2 * MARGIN
    height = round((die_y1 - die_y0) * PIXELS_PER_UM) + 2 * MARGIN + LEGEND_HEIGHT

    def point(x, y):
        return (MARGIN + (x - die_x0) * PIXELS_PER_UM,
                MARGIN + (die_y1 - y) * PIXELS_PER_UM)

    def rectangle(box):
        left, top = point(box[0], box[3])
        right, bottom = point(box[2], box[1])
        return f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"

    commands = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0,0 {width},{height}",
                f"font {quoted(args.font)}", "stroke-antialias 0"]

    # GCell grid, every tenth line
    commands += ["stroke #d8d8d8", "stroke-width 1", "fill none"]
    for key, vertical in (("grid_x", True), ("grid_y", False)):
        for line in outline.get(key, [])[GRID_EVERY::GRID_EVERY]:
            position = line / dbu
            if vertical:
                (x, top), (_, bottom) = point(position, die_y1), point(position, die_y0)
                commands.append(f"line {x:.1f},{top:.1f} {x:.1f},{bottom:.1f}")
            else:
                (left, y), (right, _) = point(die_x0, position), point(die_x1, position)
                commands.append(f"line {left:.1f},{y:.1f} {right:.1f},{y:.1f}")

    # Macros and die
    commands += ["stroke #4a5f8a", "fill #e8ecf4"]
    commands += [rectangle([value / dbu for value in box]) for _, box in outline["macros"]]
    commands += ["stroke black", "fill none", rectangle((die_x0, die_y0, die_x1, die_y1))]

    # GCells over capacity, at least SMALLEST_MARK pixels wide
    commands.append("stroke none")
    if total > 0:
        for cell in sorted(cells, key=lambda cell: cell.overflow):
            colour = [colour for level, colour in OVERFLOW_COLOURS if cell.overflow >= level][-1]
            left, top = point(cell.box[0], cell.box[3])
            right, bottom = point(cell.box[2], cell.box[1])
            grow = max(0.0, (SMALLEST_MARK - (right - left)) / 2)
            commands += [f"fill {colour}",
                         f"rectangle {left - grow:.1f},{top - grow:.1f} {right + grow:.1f},{bottom + grow:.1f}"]

    # Legend
    base = height - LEGEND_HEIGHT
    title = args.title or os.path.basename(args.report)
    commands += ["fill black", "font-size 11", f"text {MARGIN},{base + 14} {quoted(title)}"]
    if total > 0:
        horizontal = sum(cell.overflow for cell in cells if cell.direction == "horizontal")
        commands.append(f"text {MARGIN},{base + 29} "
                        + quoted(f"{total} tracks over capacity on {len(cells)} GCells "
                                 f"({horizontal} horizontal, {total - horizontal} vertical)"))
        x = MARGIN
        for level, colour in OVERFLOW_COLOURS:
            label = f"{level}{' or more' if level == OVERFLOW_COLOURS[-1][0] else ''}"
            commands += [f"fill {colour}", f"rectangle {x},{base + 36} {x + 8},{base + 44}",
                         "fill black", f"text {x + 12},{base + 44} {quoted(label)}"]
            x += 12 + 7 * len(label) + 12
        commands.append(f"text {x},{base + 44} "
                        + quoted(f"tracks (marks at least {SMALLEST_MARK} px wide)"))
        step = grid_step(outline.get("grid_x", []))
        if step:
            commands.append(f"text {MARGIN},{base + 59} "
                            + quoted(f"grid lines every {GRID_EVERY} GCells ({GRID_EVERY * step / dbu:g} um)"))
    else:
        middle_x, middle_y = width / 2, MARGIN + (die_y1 - die_y0) * PIXELS_PER_UM / 2
        commands += ["font-size 20", "fill #006000", "text-anchor middle",
                     f"text {middle_x:.0f},{middle_y:.0f} 'no overflow'", "text-anchor start",
                     "font-size 11", "fill black",
                     f"text {MARGIN},{base + 29} 'the router gives 0 tracks over capacity'"]
        if stale and cells:
            commands.append(f"text {MARGIN},{base + 44} "
                            + quoted(f"the report's {len(cells)} markers are of an earlier route"))

    with tempfile.NamedTemporaryFile("w", suffix=".mvg", delete=False) as stream:
        stream.write("\n".join(commands) + "\n")
        drawing = stream.name
    try:
        result = subprocess.run(["convert", "-size", f"{width}x{height}", f"mvg:{drawing}",
                                 "-colors", "256", "-strip", "-define", "png:exclude-chunks=date,time",
                                 f"PNG8:{args.png}"], capture_output=True, text=True)
    except OSError as error:
        fail(f"convert: {error}")
    finally:
        os.unlink(drawing)
    if result.returncode != 0 or not os.path.exists(args.png):
        fail(f"convert ended with exit {result.returncode}: {result.stderr.strip()[:300]}")


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("--router", required=True,
                        help="overflow in tracks that the router gave for this route, "
                             "with the word stale where the report holds an earlier route's markers")
    parser.add_argument("--usage", help="GCell usage written by flow/grt_overflow.tcl")
    parser.add_argument("--def", dest="def_file", help="DEF for the die, GCell grid and macros")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    parser.add_argument("--expect", type=int, help="overflow in tracks that the stage log gives")
    parser.add_argument("--font", default="/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf")
    parser.add_argument("--title")
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    fields = args.router.split()
    if not fields or not fields[0].isdigit() or fields[1:] not in ([], ["stale"]):
        fail(f"--router '{args.router}' is not a track count")
    total, stale = int(fields[0]), fields[1:] == ["stale"]
    if not os.path.isfile(args.font):
        fail(f"no font {args.font}")

    # Report against the router's own total
    if os.path.exists(args.report):
        cells = read_report(args.report)
    elif total == 0:
        cells = []
    else:
        fail(f"no report {args.report}, and the router gave {total} tracks")
    reported = sum(cell.overflow for cell in cells)
    if total > 0 and reported != total:
        fail(f"{args.report} sums to {reported} tracks, the router gave {total}")
    if total == 0 and cells and not stale:
        fail(f"{args.report} holds {len(cells)} markers, and the router gave 0 tracks")

    # Outline, grid and layers
    usage = read_usage(args.usage) if args.usage else None
    if usage:
        layered = sum(tracks for _, _, tracks in usage["layers"])
        if layered != total:
            fail(f"{args.usage} sums to {layered} tracks over the layers, the router gave {total}")
    if args.def_file:
        outline = read_def(args.def_file, read_lef_macros(args.lef))
        if not outline["macros"] and args.lef:
            fail(f"{args.def_file}: no component is a block of the LEF files given")
    elif usage:
        outline = usage
    else:
        fail("an outline needs --def or --usage")
    if "grid_x" not in outline and usage:
        outline["grid_x"], outline["grid_y"] = usage["grid_x"], usage["grid_y"]

    step_x, step_y = grid_step(outline.get("grid_x", [])), grid_step(outline.get("grid_y", []))
    if step_x and step_y:
        grid_text = (f"{len(outline['grid_x'])} x {len(outline['grid_y'])} GCells of "
                     f"{step_x / outline['dbu']:g} x {step_y / outline['dbu']:g} um")
    else:
        grid_text = "not given, so no grid lines are drawn"

    layers_by_cell = layer_of_cells(cells, usage, outline["dbu"]) if total > 0 else {}
    draw(args, outline, cells, total, stale)
    lines = summary_lines(args, cells, total, stale, usage, layers_by_cell, grid_text)
    with open(args.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    if args.expect is not None and args.expect != total:
        fail(f"the route gave {total} tracks, the stage log {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
