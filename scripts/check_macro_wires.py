#!/usr/bin/env python3
# ============================================================================
#  check_macro_wires.py   Signal wiring over the PHY macros of a DEF
# ============================================================================

import argparse
import os
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_phy_abstract as lef  # noqa: E402

PREFIX = "check-macro-wires"
METALS = ["M1", "M2", "M3", "M4", "M5"]
CUTS = ["V1", "V2", "V3", "V4"]
CHECKED = set(METALS + CUTS)


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
#  Orientation
# ----------------------------------------------------------------------------

ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def turn(box, orient):
    x0, y0 = ORIENTS[orient](box[0], box[1])
    x1, y1 = ORIENTS[orient](box[2], box[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shift(box, dx, dy):
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


class Placement:
    """A macro placed in DEF units: the turned outline's lower left is the location."""

    def __init__(self, name, macro, x, y, orient, scale):
        self.name = name
        size_x, size_y = macro.size
        factor = scale // 1000
        turned = turn((0, 0, size_x * factor, size_y * factor), orient)
        self.dx, self.dy = x - turned[0], y - turned[1]
        self.orient = orient
        self.factor = factor
        self.outline = shift(turned, self.dx, self.dy)
        self.pins = {name: [(layer, self.place(box)) for layer, box in pin.shapes]
                     for name, pin in macro.pins.items()}
        self.obstructions = [(layer, self.place(box)) for layer, box, _ in macro.obstructions]

    def place(self, box):
        scaled = tuple(value * self.factor for value in box)
        return shift(turn(scaled, self.orient), self.dx, self.dy)


# ----------------------------------------------------------------------------
#  DEF statements
# ----------------------------------------------------------------------------

def statements(path):
    """Yields (section, tokens, line) for every statement, and section ends as ('END', [name])."""
    try:
        stream = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path} ({error.strerror})")
    section = None
    words = []
    start = 0
    with stream:
        for number, text in enumerate(stream, 1):
            tokens = text.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not words and tokens[0] == "END":
                if len(tokens) != 2:
                    raise DefError(f"{path} line {number}: END line not read")
                yield "END", tokens[1:], number
                section = None
                continue
            if not words:
                start = number
            for token in tokens:
                if token == ";":
                    if section is None and words and words[0] in SECTIONS:
                        section = words[0]
                        yield "BEGIN", words, start
                    else:
                        yield section, words, start
                    words = []
                    start = number
                elif ";" in token:
                    raise DefError(f"{path} line {number}: '{token}' not read")
                else:
                    words.append(token)
    if words:
        raise DefError(f"{path}: the file ends inside a statement that starts on line {start}")


SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES",
            "COMPONENTMASKSHIFT", "PINPROPERTIES", "SLOTS"}


def parameters(words, start, error):
    """'+ KEY values' groups of a DEF statement, from index start."""
    result = []
    index = start
    while index < len(words):
        if words[index] != "+":
            raise error(f"'+' expected, '{words[index]}' found")
        index += 1
        key = words[index]
        values = []
        index += 1
        while index < len(words) and words[index] != "+":
            values.append(words[index])
            index += 1
        result.append((key, values))
    return result


def numbers(values, error):
    try:
        return [int(value) for value in values if value not in ("(", ")")]
    except ValueError:
        raise error(f"whole numbers expected in {' '.join(values)}")


# ----------------------------------------------------------------------------
#  DEF vias and rules
# ----------------------------------------------------------------------------

def read_def_via(words, vias, error):
    name = words[1]
    shapes = []
    rule = {}
    layers = None
    for key, values in parameters(words, 2, error):
        if key == "RECT":
            layer = values[0]
            coords = values[1:]
            if coords and coords[0] == "+":
                raise error(f"via {name}: RECT not read")
            if coords[:1] == ["MASK"]:
                coords = coords[2:]
            x0, y0, x1, y1 = numbers(coords, error)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key == "MASK":
            continue
        elif key == "VIARULE":
            rule["VIARULE"] = values
        elif key == "LAYERS":
            layers = values
        elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            rule[key] = numbers(values, error)
        elif key == "PATTERN":
            continue
        else:
            raise error(f"via {name}: {key} not read")
    if rule:
        if layers is None:
            raise error(f"via {name}: LAYERS missing")
        params = {key: value for key, value in rule.items() if key != "VIARULE"}
        shapes += lef.rule_via_shapes(layers, params, lambda message: error(f"via {name}: {message}"))
    vias[name] = shapes


def via_shapes(name, tech, vias, scale, error):
    if name in vias:
        return vias[name]
    shapes = tech.vias.get(name)
    if shapes is None:
        raise error(f"via {name} is defined in neither the DEF nor the tech LEF")
    if isinstance(shapes, str):
        raise error(f"via {name} of the tech LEF could not be read: {shapes}")
    factor = scale // 1000
    return [(layer, tuple(value * factor for value in box)) for layer, box in shapes]


def via_layers(name, shapes, tech, error):
    metals = sorted({layer for layer, _ in shapes if tech.kinds.get(layer) == "ROUTING"},
                    key=tech.order.index)
    if len(metals) != 2:
        raise error(f"via {name} does not join two metal layers")
    return metals


# ----------------------------------------------------------------------------
#  Regular wiring
# ----------------------------------------------------------------------------

class Item:
    def __init__(self, kind, boxes, where):
        self.kind = kind
        self.boxes = boxes
        self.where = where


def wire_items(words, index, net, context, error):
    """Shapes of one regular wiring statement, from the layer after ROUTED up to the next '+'."""
    tech, vias, rules, scale = context
    rule = rules.get(net["rule"]) if net["rule"] else None
    items = []
    while index < len(words) and words[index] != "+":
        layer = words[index]
        index += 1
        width_rule = rule
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if words[index] == "TAPER":
                width_rule = None
                index += 1
            elif words[index] == "TAPERRULE":
                width_rule = rules.get(words[index + 1])
                if width_rule is None:
                    raise error(f"net {net['name']}: TAPERRULE {words[index + 1]} is not defined")
                index += 2
            else:
                raise error(f"net {net['name']}: wire STYLE is not read by this check")
        previous = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            token = words[index]
            if token == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                index = end + 1
                if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                    raise error(f"net {net['name']}: point ( {' '.join(values)} ) not read")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                point = (x, y, extension)
                if previous is not None and layer in METALS:
                    width = layer_width(layer, width_rule, tech, scale, error)
                    items.append(Item("wire", [(layer, segment(previous, point, width, error))],
                                      f"( {previous[0]} {previous[1]} ) ( {x} {y} )"))
                previous = point
            elif token == "MASK":
                index += 2
            elif token == "VIRTUAL":
                values = words[index + 2:index + 4]
                previous = (int(values[0]), int(values[1]), 0)
                index += 5
            elif token == "RECT":
                values = numbers(words[index + 1:index + 7], error)
                if previous is None or len(values) != 4:
                    raise error(f"net {net['name']}: RECT not read")
                box = (previous[0] + values[0], previous[1] + values[1],
                       previous[0] + values[2], previous[1] + values[3])
                if layer in METALS:
                    items.append(Item("patch", [(layer, box)], f"at ( {previous[0]} {previous[1]} )"))
                index += 7
            else:
                name = token
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                if previous is None:
                    raise error(f"net {net['name']}: via {name} without a point")
                shapes = via_shapes(name, tech, vias, scale, error)
                placed = [(via_layer, shift(turn(box, orient), previous[0], previous[1]))
                          for via_layer, box in shapes]
                kept = [(via_layer, box) for via_layer, box in placed if via_layer in CHECKED]
                if kept:
                    items.append(Item(f"via {name}", kept, f"at ( {previous[0]} {previous[1]} )"))
                bottom, top = via_layers(name, shapes, tech, error)
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    raise error(f"net {net['name']}: via {name} does not touch {layer}")
        if index < len(words) and words[index] == "NEW":
            index += 1
    return items, index


def layer_width(layer, rule, tech, scale, error):
    if rule and layer in rule:
        return rule[layer]
    return tech.layers[layer].width * (scale // 1000)


def segment(start, end, width, error):
    half = width // 2
    if width % 2:
        raise error(f"odd wire width {width} is not read by this check")
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    (x0, y0), (x1, y1) = start[:2], end[:2]
    if x0 != x1 and y0 != y1:
        raise error(f"diagonal segment ( {x0} {y0} ) ( {x1} {y1} )")
    if y0 == y1:
        low, high = (x0, x1) if x0 <= x1 else (x1, x0)
        low_extension, high_extension = (start_extension, end_extension) if x0 <= x1 \
            else (end_extension, start_extension)
        return (low - low_extension, y0 - half, high + high_extension, y0 + half)
    low, high = (y0, y1) if y0 <= y1 else (y1, y0)
    low_extension, high_extension = (start_extension, end_extension) if y0 <= y1 \
        else (end_extension, start_extension)
    return (x0 - half, low - low_extension, x0 + half, high + high_extension)


def read_net(words, context, error):
    if len(words) < 2 or words[0] != "-":
        raise error("net statement not read")
    net = {"name": words[1], "rule": None}
    connections = []
    index = 2
    while index < len(words) and words[index] in ("(", "MUSTJOIN"):
        if words[index] == "MUSTJOIN":
            index += 1
        end = words.index(")", index)
        inner = words[index + 1:end]
        if len(inner) >= 2:
            connections.append((inner[0], inner[1]))
        index = end + 1
    use = "SIGNAL"
    items = []
    while index < len(words):
        if words[index] != "+":
            raise error(f"net {net['name']}: '{words[index]}' not read")
        key = words[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            found, index = wire_items(words, index, net, context, error)
            items += found
            continue
        values = []
        while index < len(words) and words[index] != "+":
            values.append(words[index])
            index += 1
        if key == "USE":
            use = values[0]
        elif key == "NONDEFAULTRULE":
            net["rule"] = values[0]
            if values[0] not in context[2]:
                raise error(f"net {net['name']}: rule {values[0]} is not in the DEF")
        elif key not in ("SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "FREQUENCY", "XTALK",
                         "ORIGINAL", "FIXEDBUMP"):
            raise error(f"net {net['name']}: + {key} is not read by this check")
    return net["name"], connections, use, items


# ----------------------------------------------------------------------------
#  Check
# ----------------------------------------------------------------------------

def covered(box, cover):
    rest = [box]
    for piece in cover:
        rest = lef.subtract(rest, piece)
        if not rest:
            return True
    return False


def check(def_path, tech_path, lef_paths, phy_path, macro_name):
    tech = lef.read_tech(tech_path)
    macros = {}
    for path in lef_paths:
        macros.update(lef.read_macros(path))
    phy_macros = lef.read_macros(phy_path)
    if macro_name not in phy_macros:
        raise lef.LefError(f"{phy_path}: macro {macro_name} not found")
    macros[macro_name] = phy_macros[macro_name]

    scale = None
    vias = {}
    rules = {}
    placements = []
    unknown_masters = set()
    seen = set()
    findings = []
    connected = 0
    ended = False
    nets_read = 0

    for section, words, number in statements(def_path):
        def error(message, number=number):
            return DefError(f"{def_path} line {number}: {message}")

        if section == "END":
            seen.add(f"END {words[0]}")
            if words[0] == "DESIGN":
                ended = True
            continue
        if section == "BEGIN":
            seen.add(words[0])
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
                if scale % 1000:
                    raise error(f"UNITS {scale} is not a multiple of 1000")
            continue
        if scale is None:
            raise error("no UNITS DISTANCE MICRONS before the first section")
        if section == "VIAS":
            read_def_via(words, vias, error)
        elif section == "NONDEFAULTRULES":
            widths = {}
            for key, values in parameters(words, 2, error):
                if key == "LAYER" and "WIDTH" in values:
                    widths[values[0]] = int(values[values.index("WIDTH") + 1])
            rules[words[1]] = widths
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            if master not in macros:
                unknown_masters.add(master)
                continue
            if master != macro_name:
                continue
            for key, values in parameters(words, 3, error):
                if key in ("FIXED", "PLACED", "COVER"):
                    x, y = numbers(values[:4], error)
                    if values[4] not in ORIENTS:
                        raise error(f"component {name}: orientation {values[4]} not read")
                    placements.append(Placement(name, macros[master], x, y, values[4], scale))
            if not placements or placements[-1].name != name:
                raise error(f"component {name} of {macro_name} is not placed")
        elif section == "SPECIALNETS":
            use = dict(parameters(words, next((index for index, word in enumerate(words)
                                                if word == "+"), len(words)), error)).get("USE")
            if not use or use[0] not in ("POWER", "GROUND"):
                raise error(f"special net {words[1]} is not a supply, and special wiring is not read")
        elif section == "NETS":
            nets_read += 1
            name, connections, use, items = read_net(words, (tech, vias, rules, scale), error)
            if use in ("POWER", "GROUND"):
                continue
            for placement in placements:
                own = [box_layer for component, pin in connections if component == placement.name
                       for box_layer in placement.pins.get(pin, [])]
                for item in items:
                    over = [(layer, lef.clip(box, placement.outline)) for layer, box in item.boxes]
                    over = [(layer, box) for layer, box in over if box is not None]
                    if not over:
                        continue
                    if all(covered(box, [pin_box for pin_layer, pin_box in own if pin_layer == layer])
                           for layer, box in over):
                        connected += 1
                        continue
                    in_obs = any(lef.overlaps(box, obs) for layer, box in over
                                 for obs_layer, obs in placement.obstructions if obs_layer == layer)
                    findings.append((placement.name, name, item, over, in_obs))

    missing = [word for word in ("COMPONENTS", "NETS", "END NETS", "END DESIGN") if word not in seen]
    if missing or not ended:
        raise DefError(f"{def_path}: {', '.join(missing) or 'END DESIGN'} not found, the DEF may be cut short")
    if unknown_masters:
        raise DefError(f"{def_path}: masters in none of the LEFs: {', '.join(sorted(unknown_masters)[:10])}")
    if not placements:
        raise DefError(f"{def_path}: no instance of {macro_name}")
    return placements, findings, connected, nets_read


def report(def_path, phy_path, placements, findings, connected, nets_read):
    names = ", ".join(placement.name for placement in placements)
    for instance, net, item, over, in_obs in findings:
        place = "in the OBS" if in_obs else "clear of the OBS"
        boxes = " ".join(f"{layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )" for layer, box in over)
        print(f"{PREFIX}: over {instance}: net {net} {item.kind} {item.where}: {boxes}, {place}")
    if not findings:
        print(f"{PREFIX}: PASS {def_path}: no regular-net shape on M1 to M5 over {names} "
              f"besides {connected} on their own pins ({nets_read} nets read)")
        return 0
    nets = sorted({net for _, net, _, _, _ in findings})
    layers = {}
    for _, _, item, over, _ in findings:
        for layer in sorted({layer for layer, _ in over}):
            layers[layer] = layers.get(layer, 0) + 1
    inside = sum(1 for finding in findings if finding[4])
    print(f"{PREFIX}: nets with shapes over {names} ({len(nets)}):")
    for start in range(0, len(nets), 6):
        print("    " + " ".join(nets[start:start + 6]))
    by_layer = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    print(f"{PREFIX}: FAIL {def_path}: {len(findings)} shapes of {len(nets)} regular nets lie over {names} "
          f"off their own pins ({by_layer}); {inside} of them in the OBS of {phy_path}, "
          f"{len(findings) - inside} clear of it; {connected} shapes on own pins")
    return 1


# ----------------------------------------------------------------------------
#  Self-test
# ----------------------------------------------------------------------------

# A PHY in R0 and one mirrored in FS, with a port wire onto a PHY-side pin of
# each, and a V5 via onto a DFI pin of the first.
GOOD_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phy_wires_selftest ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150120 80000 ) ;
COMPONENTS 3 ;
    - u_phy0 phy_dfi_dp + FIXED ( 10152 5400 ) N ;
    - u_phy1 phy_dfi_dp + FIXED ( 80136 40000 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 5022 50000 ) N ;
END COMPONENTS
NETS 3 ;
    - tx0 ( PIN tx0 ) ( u_phy0 phy_tx_data[0] ) + USE SIGNAL
      + ROUTED M5 ( 12324 12 ) ( * 5424 ) ;
    - tx1 ( PIN tx1 ) ( u_phy1 phy_tx_data[0] ) + USE SIGNAL
      + ROUTED M5 ( 82308 79988 ) ( * 69946 ) ;
    - d0 ( u_phy0 dfi_wrdata[0] ) ( u_buf Y ) + USE SIGNAL
      + ROUTED M6 ( 5040 35100 ) ( 12324 * )
      NEW M6 ( 12324 35100 ) VIA56 ;
END NETS
END DESIGN
"""

BAD_DEFS = {
    "m4-wire-across": ("    - d0 ", "    - stray ( u_buf A ) + USE SIGNAL\n"
                       "      + ROUTED M4 ( 5000 6380 ) ( 75000 6380 ) ;\n    - d0 "),
    "v4-onto-pin": ("      NEW M6 ( 12324 35100 ) VIA56 ;",
                    "      NEW M6 ( 12324 35100 ) VIA56\n      NEW M4 ( 12324 35100 ) VIA45 ;"),
    "past-pin-tip": ("( 12324 12 ) ( * 5424 )", "( 12324 12 ) ( * 5900 )"),
    "other-net-on-pin": ("( u_phy0 phy_tx_data[0] )", "( u_phy0 phy_tx_data[1] )"),
    "patch-over-macro": ("( 12324 12 ) ( * 5424 ) ;", "( 12324 12 ) ( * 5424 )\n      NEW M5 ( 12324 5424 ) RECT ( -12 0 12 600 ) ;"),
    "mirrored-wire-past-tip": ("( 82308 79988 ) ( * 69946 )", "( 82308 79988 ) ( * 69400 )"),
    "unknown-via": ("VIA56 ;", "VIA56X ;"),
    "signal-special-net": ("NETS 3 ;", "SPECIALNETS 1 ;\n    - s0 + USE SIGNAL ;\nEND SPECIALNETS\nNETS 3 ;"),
    "cut-short": ("END NETS\nEND DESIGN\n", ""),
    "no-phy": ("    - u_phy0 phy_dfi_dp + FIXED ( 10152 5400 ) N ;\n"
               "    - u_phy1 phy_dfi_dp + FIXED ( 80136 40000 ) FS ;\n", ""),
}


def selftest(folder, tech_path, lef_paths, phy_path, macro_name):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    cases = [("good", GOOD_DEF, 0)]
    for name, (old, new) in BAD_DEFS.items():
        if old not in GOOD_DEF:
            print(f"{PREFIX}-selftest: FAIL the {name} edit does not apply")
            return 1
        cases.append((name, GOOD_DEF.replace(old, new), 1))
    failed = []
    for name, text, wanted in cases:
        def_path = folder / f"{name}.def"
        def_path.write_text(text)
        command = [sys.executable, "-B", __file__, "--tech-lef", tech_path, "--phy-lef", phy_path,
                   "--macro", macro_name, str(def_path)]
        for path in lef_paths:
            command += ["--lef", path]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        log = folder / f"{name}.log"
        log.write_text(result.stdout + result.stderr)
        verdicts = [line for line in result.stdout.splitlines()
                    if line.startswith(f"{PREFIX}: PASS") or line.startswith(f"{PREFIX}: FAIL")]
        word = "PASS" if wanted == 0 else "FAIL"
        if result.returncode == wanted and len(verdicts) == 1 and verdicts[0].startswith(f"{PREFIX}: {word}"):
            print(f"{PREFIX}-selftest: {name} gave exit {result.returncode} as required")
            shown = [line for line in result.stdout.splitlines() if line.startswith(f"{PREFIX}: over")][:2]
            for line in shown + verdicts:
                print(f"    {line}")
        else:
            failed.append(name)
            print(f"{PREFIX}-selftest: FAIL {name} gave exit {result.returncode}, see {log}")
    if failed:
        print(f"{PREFIX}-selftest: FAIL {' '.join(failed)}")
        return 1
    print(f"{PREFIX}-selftest: every bad DEF failed and the good one passed")
    return 0


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List signal wiring over the PHY macros of a DEF.")
    parser.add_argument("def_file", nargs="?", help="final DEF")
    parser.add_argument("--tech-lef", default=lef.default_tech_lef(), help=f"default $FLOW_HOME/{lef.TECH_LEF}")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, repeated")
    parser.add_argument("--phy-lef", required=True, help="PHY macro LEF")
    parser.add_argument("--macro", default=lef.MACRO)
    parser.add_argument("--selftest", metavar="FOLDER", help="run the hand-made DEFs in FOLDER")
    parser.add_argument("--nets", metavar="FILE", help="write the nets found, one a line")
    arguments = parser.parse_args()

    if not arguments.tech_lef:
        print(f"{PREFIX}: FAIL no tech LEF (FLOW_HOME is not set and --tech-lef is not given)")
        return 1
    if arguments.selftest:
        return selftest(arguments.selftest, arguments.tech_lef, arguments.lef, arguments.phy_lef, arguments.macro)
    if not arguments.def_file:
        print(f"{PREFIX}: FAIL no DEF given")
        return 1
    try:
        placements, findings, connected, nets_read = check(arguments.def_file, arguments.tech_lef,
                                                           arguments.lef, arguments.phy_lef, arguments.macro)
    except (DefError, lef.LefError) as error:
        print(f"{PREFIX}: FAIL {error}")
        return 1
    if arguments.nets:
        with open(arguments.nets, "w") as stream:
            stream.write(f"# Regular nets with shapes over the {arguments.macro} macros on M1 to M5, from\n")
            stream.write(f"# {os.path.basename(arguments.def_file)} read with {os.path.basename(arguments.phy_lef)}.\n")
            stream.write("# Generated by scripts/check_macro_wires.py --nets; do not edit.\n")
            for net in sorted({finding[1] for finding in findings}):
                stream.write(f"{net}\n")
    return report(arguments.def_file, arguments.phy_lef, placements, findings, connected, nets_read)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{PREFIX}: FAIL the check crashed ({type(error).__name__}: {error})")
        sys.exit(1)
