#!/usr/bin/env python3
# ============================================================================
#  break_netlist.py   Copy of a netlist with one scan fault
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, reference  # noqa: E402
from scan_chains import trace  # noqa: E402


def statement_span(text, instance):
    start = text.find(f" {instance} (")
    if start < 0:
        start = text.find(f" {instance}  (")
    if start < 0:
        sys.exit(f"break_netlist: {instance} not found")
    return start, text.index(";", start)


def set_pin(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    connection = f".{pin}({reference(net)})"
    changed, count = re.subn(rf"\.{pin}\s*\((\\\S+\s|[^()\s]*)\s*\)", lambda match: connection, statement)
    if count != 1:
        sys.exit(f"break_netlist: {instance}/{pin} not found")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("fault", choices=["swap-links", "open-scan-input", "gate-scan-enable-low"])
    args = parser.parse_args()

    netlist = Netlist(args.source)
    with open(args.source) as stream:
        text = stream.read()

    if args.fault == "gate-scan-enable-low":
        gates = netlist.instances(r"ICG")
        if not gates:
            sys.exit("break_netlist: no clock gate")
        text = set_pin(text, gates[0], "SE", "1'b0")
        print(f"break_netlist: SE of {gates[0]} tied low")
    else:
        taken = {}
        chains = [trace(netlist, chain, taken)[0] for chain in (3, 7)]
        first, second = (flops[len(flops) // 2] for flops in chains)
        if args.fault == "swap-links":
            first_net = netlist.pins[first]["SI"]
            second_net = netlist.pins[second]["SI"]
            text = set_pin(text, first, "SI", second_net)
            text = set_pin(text, second, "SI", first_net)
            print(f"break_netlist: scan inputs of {first} (chain 3) and {second} (chain 7) swapped")
        else:
            text = set_pin(text, first, "SI", "")
            print(f"break_netlist: SI of {first} (chain 3) left open")

    with open(args.target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
