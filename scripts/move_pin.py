#!/usr/bin/env python3
# ============================================================================
#  move_pin.py   Copy of a DEF with one pin moved east
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pin")
    parser.add_argument("--distance", type=float, default=5.0, help="um")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find(f"- {args.pin} + NET")
    if start < 0:
        sys.exit(f"move_pin: no pin {args.pin}")
    end = text.find(";", start)
    placed = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    match = placed.search(text, start, end)
    if not match:
        sys.exit(f"move_pin: {args.pin} is not placed")
    x = int(match.group(2)) + round(args.distance * units)
    moved = f"+ {match.group(1)} ( {x} {match.group(3)} )"
    with open(args.target, "w") as stream:
        stream.write(text[:match.start()] + moved + text[match.end():])


if __name__ == "__main__":
    main()
