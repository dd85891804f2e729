#!/usr/bin/env python3
# ============================================================================
#  check_lef.py   Pins, outline and blockages of the hand-off LEF
# ============================================================================

import argparse
import re
import sys

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SOUTH_LAYERS = {"M5"}
WEST_LAYERS = {"M4", "M6"}

faults = []
notes = []


class Unreadable(Exception):
    pass


def fail(message):
    faults.append(message)


def note(label, value):
    notes.append(f"{label:<40} {value}")


def read_text(path, what):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"{what} {path} is missing or unreadable ({error.strerror})")


# ----------------------------------------------------------------------------
#  LEF
# ----------------------------------------------------------------------------

class Macro:
    def __init__(self):
        self.name = None
        self.size = None
        self.origin = None
        self.foreign = None
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []


def read_lef(path):
    macros = []
    dbu = None
    context = ["top"]
    macro = pin = layer = None
    for number, raw in enumerate(read_text(path, "LEF").splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = context[-1]
        known = True
        if where == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                pass
            elif words == ["UNITS"]:
                context.append("units")
            elif words[0] == "MACRO" and len(words) == 2:
                macro = Macro()
                macro.name = words[1]
                macros.append(macro)
                context.append("macro")
            elif words == ["END", "LIBRARY"]:
                context.pop()
            else:
                known = False
        elif where == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                dbu = float(words[2])
            elif words == ["END", "UNITS"]:
                context.pop()
            else:
                known = False
        elif where == "macro":
            if words[0] in ("CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            elif words[0] == "FOREIGN" and len(words) in (2, 4):
                macro.foreign = tuple(float(value) for value in words[2:]) or (0.0, 0.0)
            elif words[0] == "ORIGIN" and len(words) == 3:
                macro.origin = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                if words[1] in macro.pins:
                    raise Unreadable(f"LEF line {number} gives pin {words[1]} a second time")
                pin = macro.pins[words[1]] = Pin(words[1])
                context.append("pin")
            elif words == ["OBS"]:
                layer = None
                context.append("obs")
            elif words == ["END", macro.name]:
                context.pop()
            else:
                known = False
        elif where == "pin":
            if words[0] == "DIRECTION" and len(words) == 2:
                pin.direction = words[1]
            elif words[0] == "USE" and len(words) == 2:
                pin.use = words[1]
            elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                pass
            elif words == ["PORT"]:
                layer = None
                context.append("port")
            elif words == ["END", pin.name]:
                context.pop()
            else:
                known = False
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer is not None and dbu is not None:
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in words[1:])
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if where == "port":
                pin.shapes.append((layer, box))
            else:
                macro.obstructions.append((layer, box))
        elif words == ["END"]:
            context.pop()
        else:
            known = False
        if not known:
            raise Unreadable(f"LEF line {number} is not understood in {where}: {raw.strip()}")
    if context:
        raise Unreadable(f"LEF ends inside {context[-1]}")
    if dbu is None:
        raise Unreadable("LEF has no DATABASE MICRONS")
    return dbu, macros


# ----------------------------------------------------------------------------
#  Netlist, pin order and DEF outline
# ----------------------------------------------------------------------------

def read_ports(path, module):
    text = read_text(path, "netlist")
    header = re.search(rf"\bmodule\s+{module}\s*\(([^)]*)\)\s*;", text)
    if not header:
        raise Unreadable(f"netlist {path} has no module {module}")
    body = text[header.end():text.find("endmodule", header.end())]
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    declared = {}
    for direction, msb, lsb, listed in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body, re.M):
        for name in (word.strip() for word in listed.split(",")):
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + step, step)]
            else:
                bits = [name]
            declared[name] = (direction.upper(), bits)
    ports = {}
    for name in names:
        if name not in declared:
            raise Unreadable(f"port {name} of module {module} has no declaration")
        direction, bits = declared[name]
        for bit in bits:
            ports[bit] = direction
    if not ports:
        raise Unreadable(f"module {module} in {path} has no ports")
    return ports


def read_pin_order(path):
    entries = []
    for number, raw in enumerate(read_text(path, "pin-order file").splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or int(words[0]) != len(entries):
            raise Unreadable(f"pin-order line {number} is not 'index layer port' in sequence: {line}")
        entries.append((words[2], words[1]))
    if not entries:
        raise Unreadable(f"pin-order file {path} lists no pins")
    return entries


def read_die(path):
    units = None
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"DEF {path} is missing or unreadable ({error.strerror})")
    with stream:
        for raw in stream:
            words = raw.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", raw)
                if units is None or len(points) != 2 or not raw.rstrip().endswith(";"):
                    raise Unreadable(f"DEF DIEAREA is not a rectangle in units: {raw.strip()}")
                (x0, y0), (x1, y1) = [(int(x) / units, int(y) / units) for x, y in points]
                return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    raise Unreadable(f"DEF {path} has no DIEAREA ahead of its components")


# ----------------------------------------------------------------------------
#  Geometry
# ----------------------------------------------------------------------------

def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


# Parts of area that no box of covers reaches, as rectangles of vertical slabs
def open_boxes(area, covers):
    x0, y0, x1, y1 = area
    boxes = [(max(b[0], x0), max(b[1], y0), min(b[2], x1), min(b[3], y1)) for b in covers]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    edges = sorted({x0, x1} | {b[0] for b in boxes} | {b[2] for b in boxes})
    holes = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        reached = y0
        for low, high in spans:
            if low > reached:
                holes.append((left, reached, right, low))
            reached = max(reached, high)
        if reached < y1:
            holes.append((left, reached, right, y1))
    return holes


def bbox(shapes):
    return (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
            max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))


# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

def check(args):
    dbu, macros = read_lef(args.lef)
    ports = read_ports(args.netlist, args.top)
    order = read_pin_order(args.pin_order)
    die = read_die(args.def_file)

    def um(value):
        return f"{value / dbu:.3f}"

    if [macro.name for macro in macros] != [args.top]:
        fail(f"LEF holds macros {[macro.name for macro in macros]}, not {args.top} alone")
        return
    macro = macros[0]

    # Outline
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    note("DEF die (um)", f"({die[0]:.3f} {die[1]:.3f}) to ({die[2]:.3f} {die[3]:.3f})")
    if macro.size is None:
        fail("MACRO has no SIZE")
        return
    note("MACRO SIZE (um)", f"{macro.size[0]:.3f} x {macro.size[1]:.3f}")
    note("MACRO ORIGIN (um)", "none, so 0 0" if macro.origin is None else macro.origin)
    note("MACRO FOREIGN offset (um)", "none" if macro.foreign is None else macro.foreign)
    if abs(macro.size[0] - die_width) > 0.5 / dbu or abs(macro.size[1] - die_height) > 0.5 / dbu:
        fail(f"MACRO SIZE {macro.size[0]:.3f} x {macro.size[1]:.3f} is not the die, "
             f"{die_width:.3f} x {die_height:.3f}")
    if die[0] != 0 or die[1] != 0:
        fail(f"the die starts at ({die[0]:.3f} {die[1]:.3f}), not at 0 0")
    if macro.origin not in (None, (0.0, 0.0)) or macro.foreign not in (None, (0.0, 0.0)):
        fail(f"MACRO ORIGIN {macro.origin} or FOREIGN {macro.foreign} is not 0 0")
    outline = (0, 0, round(macro.size[0] * dbu), round(macro.size[1] * dbu))
    width, height = outline[2], outline[3]

    # Every port a pin, every pin a port
    signals = {name: pin for name, pin in macro.pins.items() if name not in SUPPLIES}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    note("netlist ports", len(ports))
    note("LEF signal pins", len(signals))
    for name in missing[:10]:
        fail(f"port {name} has no PIN in the LEF")
    for name in extra[:10]:
        fail(f"PIN {name} is no port of the netlist")
    if len(missing) > 10 or len(extra) > 10:
        fail(f"{len(missing)} ports without a PIN and {len(extra)} PINs without a port in all")
    for name in sorted(set(ports) & set(signals)):
        pin = signals[name]
        if not pin.shapes:
            fail(f"PIN {name} has no shape")
        elif any(overlap(box, outline) != (box[2] - box[0]) * (box[3] - box[1]) for _, box in pin.shapes):
            fail(f"PIN {name} reaches outside the outline")
        if pin.direction != ports[name]:
            fail(f"PIN {name} is {pin.direction}, the netlist port is {ports[name]}")

    # North: the pin-order file's layer and order
    north_ports = {name for name in ports if re.match(r"ch[01]_", name)}
    listed = [name for name, _ in order]
    if len(set(listed)) != len(listed):
        fail("the pin-order file lists a pin twice")
    for name in sorted(north_ports - set(listed))[:10]:
        fail(f"north port {name} is not in the pin-order file")
    for name in sorted(set(listed) - north_ports)[:10]:
        fail(f"pin-order entry {name} is no north port of the netlist")
    previous = None
    out_of_order = 0
    for name, layer in order:
        pin = signals.get(name)
        if pin is None or not pin.shapes:
            continue
        layers = sorted({shape_layer for shape_layer, _ in pin.shapes})
        if layers != [layer]:
            fail(f"{name} is on {' '.join(layers)}, the pin order gives {layer}")
        box = bbox(pin.shapes)
        if box[3] != height:
            fail(f"{name} is not on the north edge (top at {um(box[3])} um)")
        centre = (box[0] + box[2]) / 2
        if previous is not None and centre <= previous[1]:
            out_of_order += 1
            if out_of_order <= 5:
                fail(f"{name} at x = {um(centre)} um breaks the north pin order after {previous[0]} "
                     f"at {um(previous[1])} um")
        previous = (name, centre)
    note("north pins in the pin-order file", len(order))
    if out_of_order:
        fail(f"{out_of_order} north pins out of order")

    # South and west
    counts = {"south": 0, "west": 0}
    for name in sorted(set(ports) & set(signals)):
        pin = signals[name]
        if not pin.shapes or name in north_ports:
            continue
        box = bbox(pin.shapes)
        layers = {shape_layer for shape_layer, _ in pin.shapes}
        if re.match(r"phy[01]_", name):
            counts["south"] += 1
            if box[1] != 0 or not layers <= SOUTH_LAYERS:
                fail(f"{name} is not a south pin on {'/'.join(sorted(SOUTH_LAYERS))}")
        elif re.fullmatch(r"clk|rst_n|reg_.*|scan_.*", name):
            counts["west"] += 1
            if box[0] != 0 or not layers <= WEST_LAYERS:
                fail(f"{name} is not a west pin on {'/'.join(sorted(WEST_LAYERS))}")
        else:
            fail(f"port {name} belongs to no edge")
    note("south pins", counts["south"])
    note("west pins", counts["west"])

    # Blockages: layers and cover of M1 to M7
    blockages = {}
    for layer, box in macro.obstructions:
        blockages.setdefault(layer, []).append(box)
    note("OBS layers (rectangles)", " ".join(f"{layer}({len(boxes)})" for layer, boxes in blockages.items()))
    for layer in SIGNAL_LAYERS:
        pins_here = [box for pin in signals.values() for shape_layer, box in pin.shapes if shape_layer == layer]
        blocked = blockages.get(layer, [])
        bare = open_boxes(outline, blocked)
        uncovered = open_boxes(outline, blocked + pins_here)
        open_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in bare)
        note(f"{layer} area outside OBS (um2)", f"{open_area / dbu / dbu:.3f} of {width * height / dbu / dbu:.1f}")
        if not blocked:
            fail(f"{layer} has no OBS")
        elif uncovered:
            area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in uncovered) / dbu / dbu
            first = uncovered[0]
            fail(f"{layer} OBS leaves {area:.3f} um2 open outside pins, first at "
                 f"({um(first[0])} {um(first[1])}) to ({um(first[2])} {um(first[3])})")

    # Signal pins under a blockage of their own layer
    buried = sum(1 for pin in signals.values()
                 if any(overlap(box, obs) for shape_layer, box in pin.shapes
                        for obs in blockages.get(shape_layer, [])))
    note("signal pins under OBS of their layer", buried)

    # M9 supply pins
    for name, use in SUPPLIES.items():
        pin = macro.pins.get(name)
        if pin is None:
            fail(f"supply pin {name} is missing")
            continue
        layers = sorted({layer for layer, _ in pin.shapes})
        note(f"{name} (USE {pin.use})", f"{len(pin.shapes)} shapes on {' '.join(layers) or 'no layer'}")
        if pin.use != use:
            fail(f"{name} has USE {pin.use}, not {use}")
        straps = [box for layer, box in pin.shapes if layer == SUPPLY_LAYER]
        if not straps:
            fail(f"{name} has no {SUPPLY_LAYER} shape")
        covering = blockages.get(SUPPLY_LAYER, [])
        wholly = [box for box in straps if not open_boxes(box, covering)]
        touched = [box for box in straps if any(overlap(box, obs) for obs in covering)]
        if touched:
            fail(f"{len(touched)} of {len(straps)} {name} {SUPPLY_LAYER} shapes lie under {SUPPLY_LAYER} OBS, "
                 f"{len(wholly)} of them wholly")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="wdp")
    args = parser.parse_args()

    try:
        check(args)
    except Unreadable as error:
        fail(str(error))
    except (ValueError, IndexError) as error:
        fail(f"unreadable input: {error}")

    for line in notes:
        print(line)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_lef: {len(faults)} rules failed on {args.lef}")
        sys.exit(1)
    print(f"check_lef: all rules hold on {args.lef}")


if __name__ == "__main__":
    main()
