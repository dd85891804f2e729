#!/usr/bin/env python3
# ============================================================
#  gen_phy_views.py   PHY DFI data-path macro LEF and Liberty
# ============================================================

import argparse
import os
import pathlib
import re
import sys

GENERATOR = "views/gen_phy_views.py"
MACRO = "phy_dfi_dp"

# ------------------------------------------------------------
#  Outline and grids (nm)
# ------------------------------------------------------------

# Width and height are whole placement sites (0.054 x 0.270 um).
SITE_X = 54
SITE_Y = 270
WIDTH = 1111 * SITE_X
HEIGHT = 111 * SITE_Y

# The flow's M5 and M4 tracks start 12 nm off the origin at a 48 nm pitch.
TRACK_OFFSET = 12
TRACK_PITCH = 48

PIN_WIDTH = 24
PIN_LENGTH = 480
PIN_SLOT = 4 * TRACK_PITCH
FIRST_PIN_TRACK = 45

# 0.408 um is the widest M4 width in the technology's width table.
STRIP_WIDTH = 408
STRIP_INSET = 216
STRIP_TRACKS = {
    "south": [("VDD", 25), ("VSS", 46)],
    "north": [("VSS", 578), ("VDD", 599)],
}

# The release 2.0 abstract cut its M4 and M5 OBS back this far from every
# strip and from the M5 pin rows.
OBS_CLEARANCE = 144

TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"

# ------------------------------------------------------------
#  Pins
# ------------------------------------------------------------

BEATS = 8
BEAT_BITS = 16


def beat_slots(data, dmi):
    slots = []
    for beat in range(BEATS):
        for bit in range(BEAT_BITS):
            slots.append(f"{data}[{BEAT_BITS * beat + bit}]")
        slots.append(f"{dmi}[{2 * beat}]")
        slots.append(f"{dmi}[{2 * beat + 1}]")
    return slots


def north_slots():
    slots = beat_slots("dfi_wrdata", "dfi_wrdata_dmi")
    slots += ["dfi_wrdata_en", "clk", "dfi_rddata_valid"]
    slots += beat_slots("dfi_rddata", "dfi_rddata_dmi")
    return slots


# Each PHY-side bit stands straight below the DFI bit it carries
# (phy_tx_data = {dfi_wrdata_dmi, dfi_wrdata}), so no pin sits under clk.
def south_name(north):
    if north == "clk":
        return None
    base, _, rest = north.partition("[")
    index = int(rest.rstrip("]")) if rest else None
    mapping = {
        "dfi_wrdata": ("phy_tx_data", 0),
        "dfi_wrdata_dmi": ("phy_tx_data", 128),
        "dfi_rddata": ("phy_rx_data", 0),
        "dfi_rddata_dmi": ("phy_rx_data", 128),
    }
    if base in mapping:
        name, offset = mapping[base]
        return f"{name}[{index + offset}]"
    return {"dfi_wrdata_en": "phy_tx_en",
            "dfi_rddata_valid": "phy_rx_valid"}[base]


def direction(name):
    base = name.split("[")[0]
    if base in ("clk", "dfi_wrdata", "dfi_wrdata_dmi", "dfi_wrdata_en",
                "phy_rx_data", "phy_rx_valid"):
        return "INPUT"
    return "OUTPUT"


def pin_table():
    pins = []
    for slot, north in enumerate(north_slots()):
        x = TRACK_OFFSET + TRACK_PITCH * FIRST_PIN_TRACK + PIN_SLOT * slot
        pins.append((north, "north", x))
        south = south_name(north)
        if south:
            pins.append((south, "south", x))
    return pins


# ------------------------------------------------------------
#  Strips and pin shapes
# ------------------------------------------------------------

def strips():
    result = []
    for edge, entries in STRIP_TRACKS.items():
        for net, track in entries:
            centre = TRACK_OFFSET + TRACK_PITCH * track
            result.append((net, centre - STRIP_WIDTH // 2, centre + STRIP_WIDTH // 2))
    return sorted(result, key=lambda strip: strip[1])


def pin_rect(edge, x):
    if edge == "north":
        return (x - PIN_WIDTH // 2, HEIGHT - PIN_LENGTH, x + PIN_WIDTH // 2, HEIGHT)
    return (x - PIN_WIDTH // 2, 0, x + PIN_WIDTH // 2, PIN_LENGTH)


# ------------------------------------------------------------
#  Technology
# ------------------------------------------------------------

class TechError(Exception):
    pass


def tech_lef_path(given):
    if given:
        return pathlib.Path(given)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise TechError("FLOW_HOME is not set and no --tech-lef was given")
    return pathlib.Path(flow_home) / TECH_LEF


def layer_rules(path, layer):
    """Minimum width, minimum spacing and widest spacing of a routing layer in
    nm, from the tech LEF."""
    try:
        text = path.read_text()
    except OSError as error:
        raise TechError(f"cannot read the tech LEF {path} ({error.strerror})")
    text = re.sub(r"#[^\n]*", "", text)
    block = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\s*$", text, re.M | re.S)
    if not block:
        raise TechError(f"layer {layer} not found in {path}")
    width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", block.group(1), re.M)
    spacing = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", block.group(1), re.M)
    if not width or not spacing:
        raise TechError(f"layer {layer} in {path} has no plain WIDTH or SPACING")
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", block.group(1), re.S)
    if not table:
        raise TechError(f"layer {layer} in {path} has no SPACINGTABLE")
    wide = max(float(value) for value in re.findall(r"WIDTH\s+[0-9.]+\s+([0-9.\s]+)", table.group(1))
               for value in value.split())
    return (round(float(width.group(1)) * 1000), round(float(spacing.group(1)) * 1000),
            round(wide * 1000))


# ------------------------------------------------------------
#  LEF
# ------------------------------------------------------------

def um(value):
    return f"{value / 1000:.3f}"


def rect(x0, y0, x1, y1):
    return f"RECT {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;"


HEADER = [
    "# ============================================================",
    f"#  {MACRO}.lef   PHY DFI data-path macro abstract",
    "# ============================================================",
    f"# Generated by {GENERATOR}. Edit the generator, not this file.",
    "#",
    "# The 4 um placement halo is not part of this abstract. The flow",
    "# adds it around every instance. Place the origin on a multiple",
    "# of 0.432 um in x so that the M5 pins fall on the die's M5 tracks.",
    "# OBS covers M1 to M5 over the whole macro except the M4 supply",
    "# strips and, on M5, their footprints, where the V4 and V5 arrays",
    "# from the M6 straps above land. The M5 opening reaches the",
    "# wide-metal spacing beyond each footprint, which the supply's M5 there",
    "# keeps from the OBS, and no signal wire fits in that margin. Each",
    "# M5 pin keeps a channel of one M5 spacing beside it and beyond",
    "# its tip, so a wire reaches it on its own track only. The tech",
    "# LEF sets USEMINSPACING OBS OFF, so the OBS of the pin rows takes",
    "# the M5 minimum width as its design rule width. Without it the",
    "# router wants the wide-metal spacing beside every pin and reaches",
    "# none of them.",
]

RELEASE_20_HEADER = [
    "# ============================================================",
    f"#  {MACRO}_rel20.lef   PHY DFI data-path macro abstract, release 2.0",
    "# ============================================================",
    f"# Generated by {GENERATOR} --release-2.0-abstract. Edit the",
    "# generator, not this file.",
    "# This is the abstract that the release 2.0 to 2.2 layouts were",
    "# routed against. It is kept to rebuild them and is not handed off.",
    "# Its M4 and M5 OBS leave 144 nm bands open beside every strip.",
    "#",
    "# The 4 um placement halo is not part of this abstract. The flow",
    "# adds it around every instance. Place the origin on a multiple",
    "# of 0.432 um in x so that the M5 pins fall on the die's M5 tracks.",
    "# OBS on M4 and M5 leaves the supply strips open, so that V4 and",
    "# V5 arrays from an M6 strap above can land on them.",
]


def macro_body():
    pins = pin_table()
    lines = [
        "",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {MACRO}",
        "  CLASS BLOCK ;",
        f"  ORIGIN 0 0 ;",
        f"  FOREIGN {MACRO} 0 0 ;",
        f"  SIZE {um(WIDTH)} BY {um(HEIGHT)} ;",
        "  SYMMETRY X Y ;",
    ]

    # signal pins
    for name, edge, x in pins:
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction(name)} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        {rect(*pin_rect(edge, x))}",
            "    END",
            f"  END {name}",
        ]

    # supply strips
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [
            f"  PIN {net}",
            "    DIRECTION INOUT ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M4 ;",
        ]
        for strip_net, low, high in strips():
            if strip_net == net:
                lines.append(f"        {rect(STRIP_INSET, low, WIDTH - STRIP_INSET, high)}")
        lines += ["    END", f"  END {net}"]
    return lines


def bands(bottom, top):
    """Horizontal OBS bands of release 2.0, cut back from every strip."""
    result = []
    low = bottom
    for _, strip_low, strip_high in strips():
        if strip_low - OBS_CLEARANCE > low:
            result.append((low, strip_low - OBS_CLEARANCE))
        low = max(low, strip_high + OBS_CLEARANCE)
    if top > low:
        result.append((low, top))
    return result


def release_20_obstructions():
    lines = ["  OBS"]
    for layer in ("M1", "M2", "M3"):
        lines += [f"    LAYER {layer} ;", f"      {rect(0, 0, WIDTH, HEIGHT)}"]
    lines.append("    LAYER M4 ;")
    for low, high in bands(0, HEIGHT):
        lines.append(f"      {rect(0, low, WIDTH, high)}")
    lines.append("    LAYER M5 ;")
    for low, high in bands(PIN_LENGTH + OBS_CLEARANCE, HEIGHT - PIN_LENGTH - OBS_CLEARANCE):
        lines.append(f"      {rect(0, low, WIDTH, high)}")
    return lines


def around_strips(bottom, top, margin=0):
    """OBS between bottom and top on a layer open over the strips, grown by margin."""
    rects = []
    low = bottom
    for _, strip_low, strip_high in strips():
        rects.append((0, low, WIDTH, strip_low - margin))
        rects.append((0, strip_low - margin, STRIP_INSET - margin, strip_high + margin))
        rects.append((WIDTH - STRIP_INSET + margin, strip_low - margin, WIDTH, strip_high + margin))
        low = strip_high + margin
    rects.append((0, low, WIDTH, top))
    return rects


def pin_row(edge, spacing):
    """OBS of one M5 pin row, with a channel of one spacing around each pin."""
    channels = sorted(pin_rect(edge, x) for _, pin_edge, x in pin_table() if pin_edge == edge)
    if edge == "north":
        low, high = HEIGHT - PIN_LENGTH - spacing, HEIGHT
    else:
        low, high = 0, PIN_LENGTH + spacing
    rects = []
    left = 0
    for x0, _, x1, _ in channels:
        if x0 - spacing > left:
            rects.append((left, low, x0 - spacing, high))
        left = x1 + spacing
    rects.append((left, low, WIDTH, high))
    return rects


# The supply's own M5 over a strip is wide, so it keeps the wide spacing
# from the OBS. The M5 opening is the footprint grown by that spacing, in
# which no signal wire fits beside the supply metal.
def obstructions(width, spacing, wide_spacing):
    south = pin_row("south", spacing)
    north = pin_row("north", spacing)
    row_height = PIN_LENGTH + spacing
    lines = ["  OBS"]
    for layer in ("M1", "M2", "M3"):
        lines += [f"    LAYER {layer} ;", f"      {rect(0, 0, WIDTH, HEIGHT)}"]
    lines.append("    LAYER M4 ;")
    lines += [f"      {rect(*box)}" for box in around_strips(0, HEIGHT)]
    lines.append("    LAYER M5 ;")
    lines += [f"      {rect(*box)}" for box in around_strips(row_height, HEIGHT - row_height, wide_spacing)]
    lines.append(f"    LAYER M5 DESIGNRULEWIDTH {um(width)} ;")
    lines += [f"      {rect(*box)}" for box in south + north]
    return lines


def write_lef(path, width, spacing, wide_spacing):
    lines = HEADER + macro_body() + obstructions(width, spacing, wide_spacing)
    lines += ["  END", f"END {MACRO}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_release_20_lef(path):
    lines = RELEASE_20_HEADER + macro_body() + release_20_obstructions()
    lines += ["  END", f"END {MACRO}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


# ------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------

# Corners of the ASAP7 standard-cell libraries. Energy scales with the
# square of the supply from TT, and leakage is set per temperature. The
# read output drive scales as a BUFx4_ASAP7_75t_R does between corners.
CORNERS = {
    "ss": {"voltage": 0.63, "temperature": 100, "leakage_uw": 120.0, "drive": 1.60},
    "tt": {"voltage": 0.70, "temperature": 25, "leakage_uw": 50.0, "drive": 1.00},
    "ff": {"voltage": 0.77, "temperature": 0, "leakage_uw": 70.0, "drive": 0.67},
}

# PHY team figures, the same at every corner (ps)
SETUP = 60.0
HOLD = 25.0
CLOCK_INSERTION = 90.0
READ_VALID = 220.0

# Estimates for the DFI side (fF, fJ at TT)
PIN_CAP = 1.0
CLOCK_CAP = 1.5
CLOCK_ENERGY = 300.0
PIN_ENERGY = 1.0

# Read outputs: the valid time holds at no load at every corner, and the
# load adds delay and slew as on a BUFx4_ASAP7_75t_R at TT.
LOAD_INDEX = [0.0, 1.44, 5.76, 23.04, 46.08]
SLEW_INDEX = [5.0, 20.0, 80.0]
DRIVE_PS_PER_FF = 1.0
SLEW_BASE = 8.0
SLEW_PS_PER_FF = 2.0

BUSES = [
    ("dfi_wrdata", 128, "input", "write"),
    ("dfi_wrdata_dmi", 16, "input", "write"),
    ("dfi_rddata", 128, "output", "read"),
    ("dfi_rddata_dmi", 16, "output", "read"),
    ("phy_tx_data", 144, "output", "analog"),
    ("phy_rx_data", 144, "input", "analog"),
]
SCALARS = [
    ("dfi_wrdata_en", "input", "write"),
    ("dfi_rddata_valid", "output", "read"),
    ("phy_tx_en", "output", "analog"),
    ("phy_rx_valid", "input", "analog"),
]


def values_row(numbers):
    return '"' + ", ".join(f"{number:.2f}" for number in numbers) + '"'


def scalar_arc(timing_type, value, indent):
    pad = " " * indent
    return [
        f"{pad}timing () {{",
        f'{pad}  related_pin : "clk";',
        f"{pad}  timing_type : {timing_type};",
        f'{pad}  rise_constraint (scalar) {{ values ("{value:.1f}"); }}',
        f'{pad}  fall_constraint (scalar) {{ values ("{value:.1f}"); }}',
        f"{pad}}}",
    ]


def pin_body(kind, pin_direction, energy_scale, drive, indent):
    pad = " " * indent
    body = [f"{pad}direction : {pin_direction};"]
    if pin_direction == "input":
        body.append(f"{pad}capacitance : {PIN_CAP:.2f};")
    if kind == "write":
        body += scalar_arc("setup_rising", SETUP, indent)
        body += scalar_arc("hold_rising", HOLD, indent)
        energy = PIN_ENERGY * energy_scale
        body += [
            f"{pad}internal_power () {{",
            f'{pad}  rise_power (scalar) {{ values ("{energy:.3f}"); }}',
            f'{pad}  fall_power (scalar) {{ values ("{energy:.3f}"); }}',
            f"{pad}}}",
        ]
    if kind == "read":
        delay_rows = []
        slew_rows = []
        for _ in SLEW_INDEX:
            delay_rows.append(values_row(
                [READ_VALID + drive * DRIVE_PS_PER_FF * load for load in LOAD_INDEX]))
            slew_rows.append(values_row(
                [drive * (SLEW_BASE + SLEW_PS_PER_FF * load) for load in LOAD_INDEX]))
        delay = ", \\\n".join(f"{pad}      {row}" for row in delay_rows)
        slew = ", \\\n".join(f"{pad}      {row}" for row in slew_rows)
        body += [
            f"{pad}max_capacitance : {LOAD_INDEX[-1]:.2f};",
            f"{pad}timing () {{",
            f'{pad}  related_pin : "clk";',
            f"{pad}  timing_type : rising_edge;",
            f"{pad}  timing_sense : non_unate;",
        ]
        for table, rows in (("cell_rise", delay), ("cell_fall", delay),
                            ("rise_transition", slew), ("fall_transition", slew)):
            body += [
                f"{pad}  {table} (read_output_template) {{",
                f"{pad}    values ( \\",
                rows,
                f"{pad}    );",
                f"{pad}  }}",
            ]
        body.append(f"{pad}}}")
    return body


def write_liberty(path, corner):
    settings = CORNERS[corner]
    voltage = settings["voltage"]
    temperature = settings["temperature"]
    energy_scale = (voltage / 0.70) ** 2
    library = f"{MACRO}_{corner}"
    condition = f"PVT_{voltage:.2f}V_{temperature}C".replace(".", "P")
    lines = [
        "/* ============================================================",
        f"    {MACRO}_{corner}.lib   PHY DFI data-path macro, {corner.upper()} timing",
        "   ============================================================",
        f"   Generated by {GENERATOR}. Edit the generator, not this file.",
        "",
        "   These tables hold only the DFI-side clock and pin energy and the",
        "   leakage. The macro's 12 mW at full load is added to every",
        "   instance as a fixed figure at sign-off, so the sum is slightly",
        "   pessimistic. The PHY-side pins are analog ports with no arcs. */",
        "",
        f"library ({library}) {{",
        "  delay_model : table_lookup;",
        "  capacitive_load_unit (1,ff);",
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1pW";',
        '  pulling_resistance_unit : "1kohm";',
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        f"  voltage_map (VDD, {voltage:.2f});",
        "  voltage_map (VSS, 0);",
        "  default_cell_leakage_power : 0;",
        "  default_fanout_load : 1;",
        "  default_max_transition : 320;",
        "  default_output_pin_cap : 0;",
        "  input_threshold_pct_fall : 50;",
        "  input_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  slew_derate_from_library : 1;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  nom_process : 1;",
        f"  nom_temperature : {temperature};",
        f"  nom_voltage : {voltage:.2f};",
        f"  operating_conditions ({condition}) {{",
        "    process : 1;",
        f"    temperature : {temperature};",
        f"    voltage : {voltage:.2f};",
        "  }",
        f"  default_operating_conditions : {condition};",
        "",
        "  lu_table_template (read_output_template) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1 ("{", ".join(f"{value:g}" for value in SLEW_INDEX)}");',
        f'    index_2 ("{", ".join(f"{value:g}" for value in LOAD_INDEX)}");',
        "  }",
        "",
    ]
    for name, width, _, _ in BUSES:
        lines += [
            f"  type ({name}_bus) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    lines += [
        "",
        f"  cell ({MACRO}) {{",
        f"    area : {WIDTH * HEIGHT / 1e6:.3f};",
        "    is_macro_cell : true;",
        "    interface_timing : true;",
        "    pg_pin (VDD) {",
        "      pg_type : primary_power;",
        '      voltage_name : "VDD";',
        "    }",
        "    pg_pin (VSS) {",
        "      pg_type : primary_ground;",
        '      voltage_name : "VSS";',
        "    }",
        f"    cell_leakage_power : {settings['leakage_uw'] * 1e6:.0f};",
        "",
        "    pin (clk) {",
        "      direction : input;",
        "      clock : true;",
        f"      capacitance : {CLOCK_CAP:.2f};",
    ]

    # internal clock insertion
    for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        lines += [
            "      timing () {",
            '        related_pin : "clk";',
            f"        timing_type : {timing_type};",
            "        timing_sense : positive_unate;",
            f'        cell_rise (scalar) {{ values ("{CLOCK_INSERTION:.1f}"); }}',
            f'        cell_fall (scalar) {{ values ("{CLOCK_INSERTION:.1f}"); }}',
            "      }",
        ]
    clock_energy = CLOCK_ENERGY * energy_scale
    lines += [
        "      internal_power () {",
        f'        rise_power (scalar) {{ values ("{clock_energy:.1f}"); }}',
        f'        fall_power (scalar) {{ values ("{clock_energy:.1f}"); }}',
        "      }",
        "    }",
    ]

    for name, width, pin_direction, kind in BUSES:
        lines += ["", f"    bus ({name}) {{", f"      bus_type : {name}_bus;"]
        lines += pin_body(kind, pin_direction, energy_scale, settings["drive"], 6)
        lines.append("    }")
    for name, pin_direction, kind in SCALARS:
        lines += ["", f"    pin ({name}) {{"]
        lines += pin_body(kind, pin_direction, energy_scale, settings["drive"], 6)
        lines.append("    }")
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


# ------------------------------------------------------------
#  Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=f"Write the {MACRO} LEF and Liberty views.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent),
                        help="output folder (default: the generator's own)")
    parser.add_argument("--tech-lef", help=f"tech LEF (default: $FLOW_HOME/{TECH_LEF})")
    parser.add_argument("--release-2.0-abstract", dest="release_20", action="store_true",
                        help=f"also write {MACRO}_rel20.lef, the abstract of releases 2.0 to 2.2")
    arguments = parser.parse_args()

    try:
        width, spacing, wide_spacing = layer_rules(tech_lef_path(arguments.tech_lef), "M5")
    except TechError as error:
        sys.exit(f"gen_phy_views: {error}")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / f"{MACRO}.lef", width, spacing, wide_spacing)
    if arguments.release_20:
        write_release_20_lef(out / f"{MACRO}_rel20.lef")
    for corner in CORNERS:
        write_liberty(out / f"{MACRO}_{corner}.lib", corner)


if __name__ == "__main__":
    main()
