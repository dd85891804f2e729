#!/usr/bin/env python3
# ============================================================================
#  gds_layers.py   Layer-by-layer difference of two GDS files
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    print(f"gds_layers: FAIL no klayout.db in {sys.executable} ({error})")
    sys.exit(1)

# ----------------------------------------------------------------------------
#  Layer classes
# ----------------------------------------------------------------------------

# GDS layer numbers and names as the kit's asap7.lyp gives them. The names
# are checked against the kit when the check runs. Datatype 0 of a signal
# layer is its mask. Its pin, label, net and blockage datatypes form the
# pin/label class, which must not change.
BASE_LAYERS = {1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut",
               11: "Active", 12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD",
               18: "V0", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC",
               100: "BOUNDARY", 110: "SRAMVT", 235: "Die Area"}
SIGNAL_LAYERS = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4",
                 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7"}
GRID_LAYERS = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 101: "TEXT"}
DRAWING = 0

CLASS_ORDER = ["base", "signal", "pin/label", "grid", "other"]
FIXED_CLASSES = ["base", "pin/label", "grid", "other"]
STACK = list(BASE_LAYERS) + list(SIGNAL_LAYERS) + list(GRID_LAYERS)

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def layer_class(layer, datatype):
    if layer in BASE_LAYERS:
        return "base"
    if layer in SIGNAL_LAYERS:
        return "signal" if datatype == DRAWING else "pin/label"
    if layer in GRID_LAYERS:
        return "grid"
    return "other"


def sort_key(key):
    layer, datatype = key
    position = STACK.index(layer) if layer in STACK else len(STACK) + layer
    return (CLASS_ORDER.index(layer_class(layer, datatype)), position, datatype)


class CheckFailed(Exception):
    pass


# ----------------------------------------------------------------------------
#  Kit layer names
# ----------------------------------------------------------------------------

def kit_names(properties_path, technology_path):
    names = {}
    try:
        for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
            source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and name:
                names.setdefault((int(source[1]), int(source[2])), name)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckFailed(f"cannot read the kit's layer properties {properties_path}: {error}")

    # The LEF/DEF map of the technology file names the layers that the
    # properties file leaves unnamed, such as DIEAREA on 235/0.
    try:
        with open(technology_path) as handle:
            technology = handle.read()
    except OSError as error:
        raise CheckFailed(f"cannot read the kit's technology file {technology_path}: {error}")
    for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", technology):
        names.setdefault((int(layer), int(datatype)), name)

    # Class table against the kit
    if not names:
        raise CheckFailed(f"no layer names in {properties_path} or {technology_path}")
    for table in (BASE_LAYERS, SIGNAL_LAYERS, GRID_LAYERS):
        for layer, short in table.items():
            kit = [name for (number, _), name in names.items() if number == layer]
            if not any(name.upper().startswith(short.upper()) for name in kit):
                raise CheckFailed(f"the kit names layer {layer} {' or '.join(kit) or 'nowhere'}, not {short}")
    return names


# ----------------------------------------------------------------------------
#  Reading
# ----------------------------------------------------------------------------

def file_summary(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return f"{os.path.getsize(path)} bytes, sha256 {digest.hexdigest()[:16]}"


def read_gds(path, role, top_name):
    if not os.path.isfile(path):
        raise CheckFailed(f"cannot read the {role} GDS {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckFailed(f"cannot read the {role} GDS {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if layout.has_cell(top_name):
        top = layout.cell(top_name)
    elif len(tops) == 1:
        top = layout.top_cell()
    else:
        raise CheckFailed(f"top cell {top_name} not found in the {role} GDS "
                          f"(top cells: {' '.join(tops) or 'none'})")
    if top.parent_cells():
        raise CheckFailed(f"cell {top.name} of the {role} GDS is not a top cell")
    others = [name for name in tops if name != top.name]
    return layout, top, others


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# ----------------------------------------------------------------------------
#  Placements, shapes and texts
# ----------------------------------------------------------------------------

def flat_placements(layout, top):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    parents = {cell.cell_index() for cell in layout.each_cell() if cell.child_cells()}
    placements = collections.defaultdict(list)
    complex_cells = set()
    pending = [(top.cell_index(), None)]
    while pending:
        index, trans = pending.pop()
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            array = instance.cell_inst
            elements = [instance.cplx_trans] if array.size() == 1 else list(array.each_cplx_trans())
            for element in elements:
                placed = element if trans is None else trans * element
                placements[names[child]].append(placed)
                if placed.is_complex():
                    complex_cells.add(names[child])
                if child in parents:
                    pending.append((child, placed))
    return placements, complex_cells


class Side:
    def __init__(self, path, role, top_name):
        self.layout, self.top, self.other_tops = read_gds(path, role, top_name)
        self.layers = layers_of(self.layout)
        self.placements, self.complex_cells = flat_placements(self.layout, self.top)
        self.cells = [cell for cell in self.layout.each_cell() if cell.name in self.placements]
        self.carriers = collections.defaultdict(set)
        for cell in self.cells:
            for key, layer in self.layers.items():
                if not cell.shapes(layer).is_empty():
                    self.carriers[key].add(cell.name)
        self.shape_lists = {}

    def shapes(self, name, key):
        if (name, key) not in self.shape_lists:
            shapes = self.layout.cell(name).shapes(self.layers[key])
            self.shape_lists[(name, key)] = sorted(str(shape) for shape in shapes.each())
        return self.shape_lists[(name, key)]

    def count(self, key):
        if key not in self.layers:
            return 0
        layer = self.layers[key]
        return self.top.shapes(layer).size() + sum(
            len(self.placements[name]) * self.layout.cell(name).shapes(layer).size()
            for name in self.carriers[key])

    def has_texts(self, key):
        if key not in self.layers:
            return False
        cells = [self.top] + [self.layout.cell(name) for name in self.carriers[key]]
        return any(next(cell.shapes(self.layers[key]).each(db.Shapes.STexts), None) is not None
                   for cell in cells)

    def texts(self, key, top_only):
        if key not in self.layers:
            return []
        iterator = self.top.begin_shapes_rec(self.layers[key])
        iterator.shape_flags = db.Shapes.STexts
        if top_only:
            iterator.max_depth = 0
        found = []
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found.append((text.string, text.x, text.y))
            iterator.next()
        return sorted(found)

    # The macros are empty cells in the merged GDS, so a moved macro changes
    # no geometry. Their placements are compared instead.
    def empty_cell_placements(self):
        found = collections.Counter()
        for cell in self.cells:
            if cell.bbox().empty():
                found.update((cell.name, placement) for placement in self.placements[cell.name])
        return found


# A layer is taken as the same below the top cell when every cell that draws
# on it has the same shapes and the same flat placements in both files. Only
# the top cell's own shapes are then compared by XOR. Any other layer is
# compared flat, so a skipped XOR never hides a difference.
class Comparison:
    def __init__(self, reference, new):
        self.reference = reference
        self.new = new
        self.placements_same = {}

    def same_placements(self, name):
        if name not in self.placements_same:
            self.placements_same[name] = (
                name not in self.reference.complex_cells and name not in self.new.complex_cells and
                collections.Counter(self.reference.placements[name]) ==
                collections.Counter(self.new.placements[name]))
        return self.placements_same[name]

    def same_below_top(self, key):
        if key not in self.reference.layers or key not in self.new.layers:
            return False
        for name in self.reference.carriers[key] | self.new.carriers[key]:
            if name not in self.reference.placements or name not in self.new.placements:
                return False
            if self.reference.shapes(name, key) != self.new.shapes(name, key):
                return False
            if not self.same_placements(name):
                return False
        return True


# ----------------------------------------------------------------------------
#  XOR
# ----------------------------------------------------------------------------

def xor_layers(reference, new, keys, top_only, threads, tile_size):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    processor.dbu = reference.layout.dbu
    results = {}
    for number, key in enumerate(keys):
        for name, side in ((f"a{number}", reference), (f"b{number}", new)):
            if key in side.layers:
                iterator = side.top.begin_shapes_rec(side.layers[key])
                if key in top_only:
                    iterator.max_depth = 0
                processor.input(name, iterator)
            else:
                processor.input(name, db.Region())
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("gds_layers XOR")
    return results


# ----------------------------------------------------------------------------
#  Comparison
# ----------------------------------------------------------------------------

def signal_masks(rows, wanted):
    return [SIGNAL_LAYERS[int(layer.split("/")[0])]
            for layer, _, kind, _, _, _, status, _ in rows if kind == "signal" and status == wanted]


def compare(arguments):
    started = time.time()
    names = kit_names(arguments.layer_properties, arguments.technology)

    for role, path in (("reference", arguments.reference), ("new", arguments.new)):
        summary = f" ({file_summary(path)})" if os.path.isfile(path) else ""
        print(f"{role:<10} {path}{summary}")

    reference = Side(arguments.reference, "reference", arguments.top)
    new = Side(arguments.new, "new", arguments.top)
    if abs(reference.layout.dbu - new.layout.dbu) > 1e-12:
        raise CheckFailed(f"database units differ ({reference.layout.dbu} and {new.layout.dbu} um)")
    print(f"top cells  {reference.top.name} and {new.top.name}, database unit {reference.layout.dbu} um")
    for role, side in (("reference", reference), ("new", new)):
        if side.other_tops:
            print(f"note: other top cells of the {role} GDS are not compared: {' '.join(side.other_tops)}")

    keys = sorted(set(reference.layers) | set(new.layers), key=sort_key)
    comparison = Comparison(reference, new)
    top_only = set() if arguments.flat else {key for key in keys if comparison.same_below_top(key)}
    xor = xor_layers(reference, new, keys, top_only, arguments.threads, arguments.tile)

    # A layer whose merged geometry and texts are the same, but whose shape
    # count is not, has status count. Such a signal layer keeps its mask (a
    # new via's landing pad inside an M1 pin does that), while a fixed layer
    # with status count fails, because a duplicated cell shows only there.
    rows = []
    for key in keys:
        notes = []
        if key not in reference.layers:
            notes.append("only in new")
        elif key not in new.layers:
            notes.append("only in reference")
        if not xor[key].is_empty():
            box = xor[key].bbox().to_dtype(reference.layout.dbu)
            notes.append(f"XOR {xor[key].count()} polygons in ({box.left:.3f},{box.bottom:.3f};"
                         f"{box.right:.3f},{box.top:.3f})")
        if reference.has_texts(key) or new.has_texts(key):
            if reference.texts(key, key in top_only) != new.texts(key, key in top_only):
                notes.append("texts differ")
        status = "differs" if notes else "same"
        if reference.count(key) != new.count(key):
            notes.append("shape counts differ")
            status = "differs" if status == "differs" else "count"
        layer, datatype = key
        rows.append((f"{layer}/{datatype}", names.get(key, "not in the kit's map"), layer_class(*key),
                     "top" if key in top_only else "flat", reference.count(key), new.count(key),
                     status, notes))

    reference_placements = reference.empty_cell_placements()
    new_placements = new.empty_cell_placements()
    moved = sum(((reference_placements - new_placements) + (new_placements - reference_placements)).values())
    rows.insert(0, ("-", "empty-cell placements", "base", "cells", sum(reference_placements.values()),
                    sum(new_placements.values()), "differs" if moved else "same",
                    [f"{moved} placements differ"] if moved else []))

    # Table
    print()
    print(f"{'layer':<9} {'name':<22} {'class':<10} {'compared':<9} {'reference':>10} {'new':>10}  "
          f"{'status':<8} note")
    for layer, name, kind, method, reference_count, new_count, status, notes in rows:
        print(f"{layer:<9} {name:<22} {kind:<10} {method:<9} {reference_count:>10} {new_count:>10}  "
              f"{status:<8} {'; '.join(notes)}".rstrip())

    # Mask list
    masks = signal_masks(rows, "differs")
    recounted = signal_masks(rows, "count")
    print()
    print(f"mask list: {' '.join(masks) if masks else 'none'}")
    if recounted:
        print(f"same mask, other shape count: {' '.join(recounted)}")
    print(f"time: {time.time() - started:.1f} s with {arguments.threads} threads")

    # Verdict
    reasons = []
    for kind in FIXED_CLASSES:
        changed = []
        for layer, name, row_kind, _, _, _, status, _ in rows:
            if row_kind == kind and status != "same":
                label = name if layer == "-" else f"{name} {layer}"
                changed.append(f"{label} shape count" if status == "count" else label)
        if changed:
            label = "pin and label" if kind == "pin/label" else kind
            reasons.append(f"{label} layers differ ({', '.join(changed)})")
    if reasons:
        print(f"gds_layers: FAIL {', '.join(reasons)}")
        return 1
    if not masks:
        changed = "no metal or via layer changed"
    elif len(masks) == 1:
        changed = f"1 metal or via layer changed ({masks[0]})"
    else:
        changed = f"{len(masks)} metal and via layers changed ({' '.join(masks)})"
    print(f"gds_layers: PASS base, pin and grid layers unchanged, {changed}")
    return 0


# ----------------------------------------------------------------------------
#  Faults for the selftest
# ----------------------------------------------------------------------------

def free_box(layout, cell, layer, area, size, step):
    # Scans the area for a square that no shape of the layer touches, so
    # that the added shape shows in the XOR.
    for y in range(area.bottom + step, area.top - size - step, step):
        for x in range(area.left + step, area.right - size - step, step):
            box = db.Box(x, y, x + size, y + size)
            if cell.begin_shapes_rec_touching(layer, box).at_end():
                return box
    raise CheckFailed(f"no free {size} dbu square in cell {cell.name}")


def first_logic_cell(top):
    instance = next((instance for instance in top.each_inst()
                     if STANDARD_CELL.search(instance.cell.name) and instance.cell_inst.size() == 1
                     and not re.match(r"(FILLER|TAPCELL|DECAP)", instance.cell.name)), None)
    if instance is None:
        raise CheckFailed(f"no standard-cell instance in {top.name}")
    return instance


def make_fault(arguments):
    layout, top, _ = read_gds(arguments.reference, "reference", arguments.top)
    micron = round(1 / layout.dbu)
    site = round(0.054 * micron)

    if arguments.kind == "moved-cell":
        instance = first_logic_cell(top)
        instance.transform(db.Trans(site, 0))
        print(f"moved {instance.cell.name} by {site} dbu in x, now at {instance.trans}")

    elif arguments.kind == "changed-cell":
        master = first_logic_cell(top).cell
        layer = layout.find_layer(17, 0)
        if layer is None:
            raise CheckFailed("no LISD layer 17/0")
        boundary = layout.find_layer(100, 0)
        outline = master.bbox_per_layer(boundary) if boundary is not None else master.bbox()
        box = free_box(layout, master, layer, outline, round(0.010 * micron), round(0.010 * micron))
        master.shapes(layer).insert(box)
        print(f"added LISD box {box} to the definition of {master.name}")

    elif arguments.kind == "duplicated-cell":
        instance = first_logic_cell(top)
        top.insert(instance.cell_inst)
        print(f"placed a second {instance.cell.name} at {instance.trans}")

    elif arguments.kind == "m3-duplicate":
        layer = layout.find_layer(30, 0)
        shape = next(top.shapes(layer).each(), None) if layer is not None else None
        if shape is None:
            raise CheckFailed(f"no M3 shape in {top.name}")
        top.shapes(layer).insert(shape)
        print(f"placed a second copy of the M3 shape {shape}")

    elif arguments.kind == "moved-macro":
        macros = [instance for instance in top.each_inst() if instance.cell.bbox().empty()]
        if not macros:
            raise CheckFailed("no empty macro cell in the top cell")
        macros[0].transform(db.Trans(site, 0))
        print(f"moved {macros[0].cell.name} by {site} dbu in x, now at {macros[0].trans}")

    elif arguments.kind in ("m3-wire", "m8-shape"):
        number, width, length = (30, 0.018, 1.0) if arguments.kind == "m3-wire" else (80, 0.032, 2.0)
        layer = layout.layer(number, 0)
        area = free_box(layout, top, layer, top.bbox(), round(length * micron), round(0.5 * micron))
        wire = db.Box(area.left, area.bottom, area.left + round(width * micron), area.top)
        top.shapes(layer).insert(wire)
        print(f"added {number}/0 box {wire} to {top.name}")

    elif arguments.kind == "new-layer":
        layer = layout.layer(99, 0)
        if not top.begin_shapes_rec(layer).at_end():
            raise CheckFailed(f"{top.name} already draws on 99/0")
        box = db.Box(2000, 2000, 6000, 6000)
        top.shapes(layer).insert(box)
        print(f"added 99/0 box {box} to {top.name}")

    elif arguments.kind == "other-dbu":
        options = db.SaveLayoutOptions()
        options.dbu = layout.dbu / 2
        layout.write(arguments.output, options)
        print(f"wrote {top.name} with a database unit of {options.dbu} um")
        return 0

    elif arguments.kind == "no-top":
        old_name = top.name
        top.name = f"{old_name}_old"
        layout.create_cell("spare")
        print(f"renamed top cell {old_name} to {top.name} and added an empty top cell spare")

    elif arguments.kind == "rewritten":
        print(f"wrote {top.name} unchanged")

    layout.write(arguments.output)
    return 0


# ----------------------------------------------------------------------------
#  Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="list the layers that differ")
    check.add_argument("reference")
    check.add_argument("new")
    check.add_argument("--layer-properties", required=True, help="the kit's .lyp file")
    check.add_argument("--technology", required=True, help="the kit's .lyt file")
    check.add_argument("--top", default="wdp")
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--tile", type=float, default=40.0, help="XOR tile size in um")
    check.add_argument("--flat", action="store_true", help="XOR every layer flat")

    fault = commands.add_parser("fault", help="write a copy of a GDS with one fault")
    fault.add_argument("kind", choices=["moved-cell", "duplicated-cell", "changed-cell", "moved-macro",
                                        "m3-wire", "m3-duplicate", "m8-shape", "new-layer", "other-dbu",
                                        "no-top", "rewritten"])
    fault.add_argument("reference")
    fault.add_argument("output")
    fault.add_argument("--top", default="wdp")

    arguments = parser.parse_args()
    try:
        if arguments.command == "compare":
            return compare(arguments)
        return make_fault(arguments)
    except CheckFailed as error:
        print(f"gds_layers: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
