#!/usr/bin/env python3
# ============================================================================
#  check_phy_abstract.py   Routing space left open over the PHY abstract
# ============================================================================

import argparse
import bisect
import math
import os
import pathlib
import re
import subprocess
import sys

PREFIX = "check-phy-abstract"
MACRO = "phy_dfi_dp"
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
#  LEF tokens
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')


class Tokens:
    def __init__(self, path):
        try:
            text = pathlib.Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path} ({getattr(error, 'strerror', None) or error})")
        self.path = path
        newlines = [index for index, char in enumerate(text) if char == "\n"]
        self.items = []
        for match in TOKEN.finditer(text):
            if match.group().startswith("#"):
                continue
            line = bisect.bisect_left(newlines, match.start()) + 1
            self.items.append((match.group(), line))
        self.index = 0

    def more(self):
        return self.index < len(self.items)

    def line(self):
        if self.index < len(self.items):
            return self.items[self.index][1]
        return self.items[-1][1] if self.items else 0

    def error(self, message):
        return LefError(f"{self.path} line {self.line()}: {message}")

    def next(self):
        if not self.more():
            raise self.error("the file ends early")
        token = self.items[self.index][0]
        self.index += 1
        return token

    def peek(self):
        return self.items[self.index][0] if self.more() else None

    def expect(self, word):
        token = self.next()
        if token != word:
            self.index -= 1
            raise self.error(f"'{word}' expected, '{token}' found")

    def statement(self):
        """The tokens up to the next ';', which is consumed."""
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            if token == "END" and not words:
                self.index -= 1
                raise self.error("'END' where a statement was expected")
            words.append(token)

    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END" and self.peek() == name:
                self.next()
                return

    def number(self, token):
        try:
            return float(token)
        except ValueError:
            raise self.error(f"number expected, '{token}' found")


def to_grid(tokens, value, scale):
    scaled = tokens.number(value) * scale
    if abs(scaled - round(scaled)) > 1e-6:
        raise tokens.error(f"{value} is off the {1 / scale:g} um grid")
    return round(scaled)


# ----------------------------------------------------------------------------
#  Technology
# ----------------------------------------------------------------------------

class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.spacing = None
        self.table_lengths = []
        self.table_rows = []

    def required_spacing(self, width, length):
        """Spacing between two shapes, the wider one width wide, at a parallel run of length."""
        if not self.table_rows:
            return self.spacing
        column = 0
        for index, run in enumerate(self.table_lengths):
            if length >= run:
                column = index
        value = self.table_rows[0][1][column]
        for row_width, values in self.table_rows:
            if width >= row_width:
                value = values[column]
        return value


class Tech:
    def __init__(self):
        self.scale = 1000
        # USEMINSPACING OBS is ON unless the LEF says otherwise.
        self.min_spacing_obs = True
        self.layers = {}
        self.kinds = {}
        self.order = []
        self.vias = {}


def read_via(tokens, tech, name, scale):
    shapes = []
    rule = {}
    layer = None
    while True:
        token = tokens.next()
        if token == "END":
            tokens.expect(name)
            break
        words = [token] + tokens.statement()
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word not in ("(", ")")]
            if values and values[0] == "MASK":
                values = values[2:]
            if layer is None or len(values) != 4:
                raise tokens.error(f"via {name}: RECT without a layer or with {len(values)} values")
            x0, y0, x1, y1 = (to_grid(tokens, value, scale) for value in values)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                         "ORIGIN", "OFFSET", "PATTERN"):
            rule[keyword] = words[1:]
        elif keyword in ("RESISTANCE", "PROPERTY", "FOREIGN", "TOPOFSTACKONLY"):
            continue
        elif keyword == "POLYGON":
            raise tokens.error(f"via {name}: POLYGON shapes are not read by this check")
        else:
            raise tokens.error(f"via {name}: unknown statement {keyword}")
    if rule:
        params = {key: [to_grid(tokens, value, scale) for value in values]
                  for key, values in rule.items() if key not in ("VIARULE", "LAYERS", "PATTERN")}
        shapes += rule_via_shapes(rule["LAYERS"], params, lambda message: tokens.error(f"via {name}: {message}"))
    tech.vias[name] = shapes


def rule_via_shapes(layers, params, error):
    """Shapes of a via given by via-rule parameters, as LEF and DEF define them."""
    for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE"):
        if key not in params:
            raise error(f"{key} missing")
    if len(layers) != 3:
        raise error("LAYERS needs bottom, cut and top layer")
    cut_x, cut_y = params["CUTSIZE"]
    space_x, space_y = params["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = params["ENCLOSURE"]
    rows, columns = params.get("ROWCOL", [1, 1])
    origin_x, origin_y = params.get("ORIGIN", [0, 0])
    offsets = params.get("OFFSET", [0, 0, 0, 0])
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    left = origin_x - array_x / 2
    low = origin_y - array_y / 2

    def box(enclosure_x, enclosure_y, shift_x, shift_y):
        values = (left - enclosure_x + shift_x, low - enclosure_y + shift_y,
                  left + array_x + enclosure_x + shift_x, low + array_y + enclosure_y + shift_y)
        if any(value != int(value) for value in values):
            raise error("a metal edge falls between database units")
        return tuple(int(value) for value in values)

    shapes = [(layers[0], box(bottom_x, bottom_y, offsets[0], offsets[1])),
              (layers[2], box(top_x, top_y, offsets[2], offsets[3]))]
    for row in range(rows):
        for column in range(columns):
            x0 = left + column * (cut_x + space_x)
            y0 = low + row * (cut_y + space_y)
            if any(value != int(value) for value in (x0, y0)):
                raise error("a cut edge falls between database units")
            shapes.append((layers[1], (int(x0), int(y0), int(x0) + cut_x, int(y0) + cut_y)))
    return shapes


def read_layer(tokens, tech, name):
    layer = Layer(name)
    while True:
        token = tokens.next()
        if token == "END":
            tokens.expect(name)
            break
        words = [token] + tokens.statement()
        keyword = words[0]
        if keyword == "TYPE":
            layer.kind = words[1]
        elif keyword == "WIDTH" and len(words) == 2:
            layer.width = to_grid(tokens, words[1], tech.scale)
        elif keyword == "SPACING" and len(words) == 2 and layer.spacing is None:
            layer.spacing = to_grid(tokens, words[1], tech.scale)
        elif keyword == "SPACINGTABLE" and len(words) > 1 and words[1] == "PARALLELRUNLENGTH":
            body = words[2:]
            split = body.index("WIDTH") if "WIDTH" in body else len(body)
            layer.table_lengths = [to_grid(tokens, value, tech.scale) for value in body[:split]]
            rest = body[split:]
            columns = len(layer.table_lengths)
            while rest:
                if rest[0] != "WIDTH" or len(rest) < columns + 2:
                    raise tokens.error(f"layer {name}: SPACINGTABLE row not read")
                row_width = to_grid(tokens, rest[1], tech.scale)
                values = [to_grid(tokens, value, tech.scale) for value in rest[2:2 + columns]]
                layer.table_rows.append((row_width, values))
                rest = rest[2 + columns:]
    tech.layers[name] = layer
    tech.kinds[name] = layer.kind
    tech.order.append(name)


def read_tech(path):
    tokens = Tokens(path)
    tech = Tech()
    while tokens.more():
        token = tokens.next()
        if token == "USEMINSPACING":
            words = tokens.statement()
            if words and words[0] == "OBS":
                tech.min_spacing_obs = words[1] == "ON"
        elif token == "LAYER":
            name = tokens.next()
            if name in ROUTING_LAYERS:
                read_layer(tokens, tech, name)
            else:
                tech.order.append(name)
                if tokens.peek() == "TYPE":
                    tokens.next()
                    tech.kinds[name] = tokens.statement()[0]
                tokens.skip_block(name)
        elif token == "VIA":
            name = tokens.next()
            if (tokens.peek() or "").upper() in ("DEFAULT", "GENERATED"):
                tokens.next()
            start = tokens.index
            try:
                read_via(tokens, tech, name, tech.scale)
            except LefError as error:
                # Vias of the upper layers may be drawn off the grid. They are
                # kept as the reason, and only a via that a wire uses is fatal.
                tech.vias[name] = str(error)
                tokens.index = start
                tokens.skip_block(name)
        elif token in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            tokens.skip_block(tokens.next())
        elif token in ("PROPERTYDEFINITIONS", "SPACING", "UNITS"):
            tokens.skip_block(token)
        elif token == "END":
            tokens.expect("LIBRARY")
            break
        else:
            tokens.index -= 1
            tokens.statement()
    for name in ROUTING_LAYERS:
        layer = tech.layers.get(name)
        if layer is None:
            raise LefError(f"{path}: layer {name} is missing")
        if layer.width is None or layer.spacing is None:
            raise LefError(f"{path}: layer {name} has no plain WIDTH or SPACING")
    return tech


# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0, 0)
        self.pins = {}
        self.obstructions = []
        self.has_obs = False


def read_geometry(tokens, scale, owner, allow_rule_width):
    """LAYER and RECT statements up to END; returns (layer, rect, design rule width)."""
    shapes = []
    layer = None
    rule_width = None
    while True:
        token = tokens.next()
        if token == "END":
            return shapes
        words = [token] + tokens.statement()
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
            rule_width = None
            options = words[2:]
            while options:
                if options[0] == "EXCEPTPGNET":
                    options = options[1:]
                elif options[0] in ("SPACING", "WIDTH") and len(options) >= 2:
                    options = options[2:]
                elif options[0] == "DESIGNRULEWIDTH" and len(options) >= 2 and allow_rule_width:
                    rule_width = to_grid(tokens, options[1], scale)
                    options = options[2:]
                else:
                    raise tokens.error(f"{owner}: LAYER option {options[0]} not read")
        elif keyword == "RECT":
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if layer is None or len(values) != 4:
                raise tokens.error(f"{owner}: RECT without a layer or with {len(values)} values")
            x0, y0, x1, y1 = (to_grid(tokens, value, scale) for value in values)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), rule_width))
        elif keyword in ("POLYGON", "VIA", "PATH", "WIDTH"):
            raise tokens.error(f"{owner}: {keyword} shapes are not read by this check")
        elif keyword == "CLASS":
            continue
        else:
            raise tokens.error(f"{owner}: unknown statement {keyword}")


def read_pin(tokens, macro, name, scale):
    pin = Pin(name)
    while True:
        token = tokens.next()
        if token == "END":
            tokens.expect(name)
            break
        if token == "PORT":
            pin.shapes += [(layer, box) for layer, box, _ in
                           read_geometry(tokens, scale, f"pin {name}", False)]
            continue
        words = [token] + tokens.statement()
        if words[0] == "USE":
            pin.use = words[1]
        elif words[0] not in ("DIRECTION", "SHAPE", "MUSTJOIN", "TAPERRULE", "PROPERTY",
                              "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                and not words[0].startswith("ANTENNA"):
            raise tokens.error(f"pin {name}: unknown statement {words[0]}")
    macro.pins[name] = pin


def read_macro(tokens, name, scale):
    macro = Macro(name)
    while True:
        token = tokens.next()
        if token == "END":
            tokens.expect(name)
            break
        if token == "PIN":
            read_pin(tokens, macro, tokens.next(), scale)
            continue
        if token == "OBS":
            macro.has_obs = True
            macro.obstructions += read_geometry(tokens, scale, f"macro {name} OBS", True)
            continue
        words = [token] + tokens.statement()
        keyword = words[0]
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise tokens.error(f"macro {name}: SIZE not read")
            macro.size = (to_grid(tokens, words[1], scale), to_grid(tokens, words[3], scale))
        elif keyword == "ORIGIN":
            values = [word for word in words[1:] if word not in ("(", ")")]
            macro.origin = tuple(to_grid(tokens, value, scale) for value in values)
        elif keyword not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE",
                             "EEQ", "LEQ", "FIXEDMASK", "DENSITY"):
            raise tokens.error(f"macro {name}: unknown statement {keyword}")
    if macro.size is None:
        raise tokens.error(f"macro {name} has no SIZE")
    # Geometry is kept relative to the lower-left corner of the outline.
    shift_x, shift_y = macro.origin
    if shift_x or shift_y:
        def moved(box):
            return (box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y)
        for pin in macro.pins.values():
            pin.shapes = [(layer, moved(box)) for layer, box in pin.shapes]
        macro.obstructions = [(layer, moved(box), width) for layer, box, width in macro.obstructions]
    return macro


def read_macros(path, scale=1000):
    tokens = Tokens(path)
    macros = {}
    ended = False
    while tokens.more():
        token = tokens.next()
        if token == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name, scale)
        elif token in ("SITE", "VIA", "VIARULE", "LAYER", "NONDEFAULTRULE"):
            tokens.skip_block(tokens.next())
        elif token in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            tokens.skip_block(token)
        elif token == "END":
            tokens.expect("LIBRARY")
            ended = True
            break
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                       "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK"):
            tokens.statement()
        else:
            tokens.index -= 1
            raise tokens.error(f"unknown statement {token}")
    if not ended:
        raise LefError(f"{path}: no END LIBRARY, the file may be cut short")
    return macros


# ----------------------------------------------------------------------------
#  Rectangles
# ----------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def subtract(pieces, cutter):
    result = []
    for piece in pieces:
        if not overlaps(piece, cutter):
            result.append(piece)
            continue
        x0, y0, x1, y1 = piece
        if cutter[1] > y0:
            result.append((x0, y0, x1, cutter[1]))
        if cutter[3] < y1:
            result.append((x0, cutter[3], x1, y1))
        low, high = max(y0, cutter[1]), min(y1, cutter[3])
        if cutter[0] > x0:
            result.append((x0, low, cutter[0], high))
        if cutter[2] < x1:
            result.append((cutter[2], low, x1, high))
    return result


def free_space(window, blocked):
    """Window less the union of the blocked rectangles, as disjoint rectangles."""
    cuts = {window[0], window[2]}
    for box in blocked:
        for x in (box[0], box[2]):
            if window[0] < x < window[2]:
                cuts.add(x)
    cuts = sorted(cuts)
    by_left = sorted(blocked, key=lambda box: box[0])
    result = []
    open_runs = {}
    active = []
    next_box = 0
    for left, right in zip(cuts, cuts[1:]):
        while next_box < len(by_left) and by_left[next_box][0] <= left:
            active.append(by_left[next_box])
            next_box += 1
        active = [box for box in active if box[2] > left]
        spans = sorted((box[1], box[3]) for box in active if box[0] <= left and box[2] >= right)
        gaps = []
        bottom = window[1]
        for low, high in spans:
            if low > bottom:
                gaps.append((bottom, min(low, window[3])))
            bottom = max(bottom, high)
            if bottom >= window[3]:
                break
        if bottom < window[3]:
            gaps.append((bottom, window[3]))
        gaps = [gap for gap in gaps if gap[0] < gap[1]]
        still_open = {}
        for gap in gaps:
            still_open[gap] = open_runs.pop(gap, left)
        for (low, high), start in open_runs.items():
            result.append((start, low, left, high))
        open_runs = still_open
    for (low, high), start in open_runs.items():
        result.append((start, low, cuts[-1], high))
    return result


# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

def open_places(macro, tech, layer_name):
    """Places where a minimum wire with minimum spacing to every OBS fits over the
    macro, less the pins of the layer and, on M5, the footprints of the M4 strips."""
    layer = tech.layers[layer_name]
    width, spacing = layer.width, layer.spacing
    size_x, size_y = macro.size
    outline = (0, 0, size_x, size_y)
    blocked = [box for name, box, _ in macro.obstructions if name == layer_name]
    allowed = [box for pin in macro.pins.values() for name, box in pin.shapes if name == layer_name]
    # The supply's M5 over a strip is as wide as the strip, so it keeps the
    # spacing of that width from the OBS, and the opening may reach that far.
    if layer_name == "M5":
        for pin in macro.pins.values():
            if pin.use not in ("POWER", "GROUND"):
                continue
            for name, (x0, y0, x1, y1) in pin.shapes:
                if name == "M4":
                    margin = layer.required_spacing(min(x1 - x0, y1 - y0), max(x1 - x0, y1 - y0))
                    allowed.append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))

    # A wire square of side width, lower-left corner on an integer point p, keeps
    # spacing to an OBS exactly when p lies outside the OBS grown by width + spacing
    # to the lower left and by spacing to the upper right, less one unit at every
    # edge. The window holds every p whose square overlaps the outline.
    forbidden = [(x0 - width - spacing + 1, y0 - width - spacing + 1, x1 + spacing, y1 + spacing)
                 for x0, y0, x1, y1 in blocked]
    window = (1 - width, 1 - width, size_x, size_y)
    places = []
    for x0, y0, x1, y1 in free_space(window, forbidden):
        reach = clip((x0, y0, x1 - 1 + width, y1 - 1 + width), outline)
        if reach is None:
            continue
        rest = [reach]
        for box in allowed:
            rest = subtract(rest, box)
        if rest:
            places.append((reach, rest))
    return places


def rect_distance(a, b):
    gap_x = max(b[0] - a[2], a[0] - b[2], 0)
    gap_y = max(b[1] - a[3], a[1] - b[3], 0)
    if gap_x and gap_y:
        return math.hypot(gap_x, gap_y), -min(gap_x, gap_y)
    if gap_x:
        return gap_x, min(a[3], b[3]) - max(a[1], b[1])
    return gap_y, min(a[2], b[2]) - max(a[0], b[0])


def unreachable_pins(macro, tech):
    """Signal pins that a wire of the pin's width cannot enter from the edge
    with the spacing the router asks of every OBS."""
    size_x, size_y = macro.size
    faults = []
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer_name, box in pin.shapes:
            layer = tech.layers.get(layer_name)
            if layer is None or layer_name not in ROUTING_LAYERS:
                continue
            x0, y0, x1, y1 = box
            depth = layer.width
            if y0 == 0:
                stub = (x0, -2 * depth, x1, depth)
            elif y1 == size_y:
                stub = (x0, size_y - depth, x1, size_y + 2 * depth)
            elif x0 == 0:
                stub = (-2 * depth, y0, depth, y1)
            elif x1 == size_x:
                stub = (size_x - depth, y0, size_x + 2 * depth, y1)
            else:
                faults.append(f"{layer_name} pin {pin.name} does not reach the macro edge")
                continue
            stub_width = min(stub[2] - stub[0], stub[3] - stub[1])
            for name, obs, rule_width in macro.obstructions:
                if name != layer_name:
                    continue
                if rule_width is not None:
                    obs_width = rule_width
                elif tech.min_spacing_obs:
                    obs_width = layer.width
                else:
                    obs_width = min(obs[2] - obs[0], obs[3] - obs[1])
                distance, run = rect_distance(stub, obs)
                need = layer.required_spacing(max(stub_width, obs_width), run)
                if distance < need:
                    faults.append(f"{layer_name} pin {pin.name} at {um_box(box)}: a wire entering it is "
                                  f"{distance / 1000:.3f} um from OBS {um_box(obs)}, "
                                  f"which needs {need / 1000:.3f} um")
                    break
    return faults


def um_box(box):
    return f"x {box[0] / 1000:.3f}-{box[2] / 1000:.3f} y {box[1] / 1000:.3f}-{box[3] / 1000:.3f}"


def check(lef, tech_lef, macro_name):
    tech = read_tech(tech_lef)
    macros = read_macros(lef)
    if macro_name not in macros:
        raise LefError(f"{lef}: macro {macro_name} not found")
    macro = macros[macro_name]
    if not macro.has_obs:
        raise LefError(f"{lef}: macro {macro_name} has no OBS")
    faults = []
    for layer_name in ROUTING_LAYERS:
        if not any(name == layer_name for name, _, _ in macro.obstructions):
            faults.append(f"{layer_name} has no OBS at all")
        layer = tech.layers[layer_name]
        for reach, rest in open_places(macro, tech, layer_name):
            open_to = "pins and strip footprints" if layer_name == "M5" else "pins"
            faults.append(f"{layer_name} a {layer.width / 1000:.3f} um wire with {layer.spacing / 1000:.3f} um "
                          f"spacing fits in {um_box(reach)}, in {len(rest)} piece(s) off the {open_to}, "
                          f"the first {um_box(rest[0])}")
    faults += unreachable_pins(macro, tech)
    signal_pins = sum(1 for pin in macro.pins.values() if pin.use not in ("POWER", "GROUND"))
    summary = (f"{macro_name}: no minimum wire fits on {', '.join(ROUTING_LAYERS)} off the pins and strip "
               f"footprints, and each of the {signal_pins} signal pins can be entered from the edge")
    return faults, summary


# ----------------------------------------------------------------------------
#  Self-test
# ----------------------------------------------------------------------------

def write_faulty_copies(good, folder):
    """Copies of the good abstract with one fault each; returns {name: path}."""
    lines = pathlib.Path(good).read_text().split("\n")
    obs_start = lines.index("  OBS")
    copies = {}

    def save(name, new_lines):
        path = folder / f"{name}.lef"
        path.write_text("\n".join(new_lines))
        copies[name] = path

    first_m4 = lines.index("    LAYER M4 ;", obs_start)
    save("m4-rect-removed", lines[:first_m4 + 1] + lines[first_m4 + 2:])
    rule_row = next(index for index, line in enumerate(lines)
                    if index > obs_start and "DESIGNRULEWIDTH" in line)
    save("m5-rect-removed", lines[:rule_row + 3] + lines[rule_row + 4:])
    m3 = lines.index("    LAYER M3 ;", obs_start)
    save("m3-missing", lines[:m3] + lines[m3 + 2:])
    save("rule-width-dropped", [re.sub(r" DESIGNRULEWIDTH [0-9.]+", "", line) for line in lines])
    widened = list(lines)
    widened[rule_row + 1] = re.sub(r"RECT (\S+) (\S+) (\S+) ",
                                   lambda match: f"RECT {match.group(1)} {match.group(2)} "
                                                 f"{float(match.group(3)) - 0.001:.3f} ",
                                   widened[rule_row + 1], count=1)
    save("channel-1nm-wider", widened)
    save("unparsable", lines[:obs_start + 3] + ["      RECT 0.000 0.000 59.994 ;"] + lines[obs_start + 3:])
    save("cut-short", lines[:len(lines) // 2])
    return copies


def selftest(good, old, tech_lef, folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    cases = [("good", good, 0), ("release-2.0", old, 1)]
    cases += [(name, path, 1) for name, path in write_faulty_copies(good, folder).items()]
    cases.append(("missing-file", folder / "no_such.lef", 1))
    failed = []
    for name, path, wanted in cases:
        log = folder / f"{name}.log"
        command = [sys.executable, "-B", __file__, "--tech-lef", str(tech_lef), str(path)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        log.write_text(result.stdout + result.stderr)
        verdicts = [line for line in result.stdout.splitlines()
                    if line.startswith(f"{PREFIX}: PASS") or line.startswith(f"{PREFIX}: FAIL")]
        word = "PASS" if wanted == 0 else "FAIL"
        good_verdict = bool(verdicts) and all(line.startswith(f"{PREFIX}: {word}") for line in verdicts)
        if result.returncode == wanted and good_verdict:
            print(f"{PREFIX}-selftest: {name} gave exit {result.returncode} as required")
            for line in verdicts[:2]:
                print(f"    {line}")
            if len(verdicts) > 2:
                print(f"    ... {len(verdicts) - 2} more, see {log}")
        else:
            failed.append(name)
            print(f"{PREFIX}-selftest: FAIL {name} gave exit {result.returncode}, see {log}")
    if failed:
        print(f"{PREFIX}-selftest: FAIL {' '.join(failed)}")
        return 1
    print(f"{PREFIX}-selftest: every bad abstract failed and the good one passed")
    return 0


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

def default_tech_lef():
    flow_home = os.environ.get("FLOW_HOME")
    return str(pathlib.Path(flow_home) / TECH_LEF) if flow_home else None


def main():
    parser = argparse.ArgumentParser(description="Check that the PHY abstract leaves no routing space.")
    parser.add_argument("lef", help="macro LEF")
    parser.add_argument("--tech-lef", default=default_tech_lef(), help=f"default $FLOW_HOME/{TECH_LEF}")
    parser.add_argument("--macro", default=MACRO)
    parser.add_argument("--selftest", metavar="FOLDER",
                        help="run the bad copies of LEF and the abstract given by --old in FOLDER")
    parser.add_argument("--old", help="release 2.0 abstract, for --selftest")
    arguments = parser.parse_args()

    if not arguments.tech_lef:
        print(f"{PREFIX}: FAIL no tech LEF (FLOW_HOME is not set and --tech-lef is not given)")
        return 1
    if arguments.selftest:
        if not arguments.old:
            print(f"{PREFIX}-selftest: FAIL --old is required")
            return 1
        return selftest(arguments.lef, arguments.old, arguments.tech_lef, arguments.selftest)

    try:
        faults, summary = check(arguments.lef, arguments.tech_lef, arguments.macro)
    except LefError as error:
        print(f"{PREFIX}: FAIL {error}")
        return 1
    for fault in faults:
        print(f"{PREFIX}: FAIL {fault}")
    if faults:
        print(f"{PREFIX}: FAIL {arguments.lef}: {len(faults)} fault(s)")
        return 1
    print(f"{PREFIX}: PASS {arguments.lef} {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{PREFIX}: FAIL the check crashed ({type(error).__name__}: {error})")
        sys.exit(1)
