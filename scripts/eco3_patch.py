#!/usr/bin/env python3
# ============================================================================
#  eco3_patch.py   Spare-cell patch of the release 2.4 change
# ============================================================================

import argparse
import sys

import eco_patch
from eco_patch import Netlist, check_patched, distance, read_def_places, read_functions, \
    read_netlist, read_reroute, read_spares, report_gates, write_patch

CHANNELS = ("u_channel0", "u_channel1")


def fail(text):
    print(f"eco3_patch: FAIL {text}")
    sys.exit(1)


eco_patch.fail = fail


# Gates of the change, in each channel:
#   event_poison D = old D & !stage_failed_q[5]
# A spare buffer beside stage_failed_q[5] carries its complement (the
# flop's QN) to an AND3 beside event_poison, because the two flops may
# stand tens of microns apart. The AND3's third input repeats the second.
def gate_table():
    gates = []
    for channel in range(len(CHANNELS)):
        gates.append((f"failed{channel}", "buf", [("A", f"{{failed_n:{channel}}}")]))
        gates.append((f"poison{channel}", "and3",
                      [("A", f"{{poison_d:{channel}}}"), ("B", f"failed{channel}"),
                       ("C", f"failed{channel}")]))
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-netlist", required=True, help="final netlist of release 2.1")
    parser.add_argument("--base-def", required=True, help="final DEF of release 2.1")
    parser.add_argument("--eco-netlist", required=True, help="synthesis of the release 2.4 RTL")
    parser.add_argument("--spares", required=True, help="spare list of release 2.1")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reroute", help="nets to route again, one a line, from check-macro-wires")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--seeds", type=int, default=8)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    base = Netlist(read_netlist(args.base_netlist), functions)
    eco = Netlist(read_netlist(args.eco_netlist), functions)
    places = read_def_places(args.base_def)
    spares = read_spares(args.spares)
    seeds = range(1, args.seeds + 1)
    lines = []

    def note(text=""):
        lines.append(text)
        print(text)

    # Registers that differ
    added = sorted(set(eco.registers) - set(base.registers))
    removed = sorted(r for r in set(base.registers) - set(eco.registers) if not r.startswith("spare_"))
    common = sorted(set(eco.registers) & set(base.registers))
    note(f"Registers: {len(common)} in both netlists, {len(added)} new, {len(removed)} gone")
    changed = set()
    for seed in seeds:
        base_value = base.simulate(seed)
        eco_value = eco.simulate(seed)
        for register in common:
            if base_value(base.d_net(register)) != eco_value(eco.d_net(register)):
                changed.add(register)
    note(f"Next state differs at {len(changed)} registers on {len(seeds)} x {eco_patch.PATTERNS} random states")
    for register in sorted(changed):
        note(f"  {register}")
    expected = {f"{unit}.u_merge.event_poison" for unit in CHANNELS}
    if changed != expected or added or removed:
        fail("the difference is not the one the patch covers")

    # Existing nets
    found = {}
    for channel, unit in enumerate(CHANNELS):
        found[f"poison_d:{channel}"] = base.d_net(f"{unit}.u_merge.event_poison")
        found[f"failed_n:{channel}"] = base.qn_net(f"{unit}.u_merge.stage_failed_q[5]")
    for role, net in sorted(found.items()):
        note(f"  {role:<14} {net}")

    def net_place(net):
        if net in base.driver and base.driver[net][0] in places:
            return places[base.driver[net][0]]
        return None

    # Spare choice: the buffer nearest the failed flop, the AND3 nearest the
    # mean of the old D's driver and event_poison
    near = {}
    for channel, unit in enumerate(CHANNELS):
        near[f"failed{channel}"] = [net_place(found[f"failed_n:{channel}"])]
        near[f"poison{channel}"] = [net_place(found[f"poison_d:{channel}"]),
                                    places[base.registers[f"{unit}.u_merge.event_poison"]]]
    free = [spare for spare in spares if spare["state"] == "free"]
    chosen = {}
    gates = gate_table()
    for gate, kind, inputs in gates:
        points = [point for point in near[gate] if point]
        if not points:
            fail(f"no place known for the connections of {gate}")
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        taken = {spare["name"] for spare in chosen.values()}
        options = [spare for spare in free if spare["kind"] == kind and spare["name"] not in taken]
        if not options:
            fail(f"no free spare {kind} for {gate}")
        best = min(options, key=lambda spare: distance((spare["x"], spare["y"]), centre))
        chosen[gate] = dict(best, distance=distance((best["x"], best["y"]), centre))

    connections = []
    for gate, kind, inputs in gates:
        for pin, role in inputs:
            net = found[role.strip("{}")] if role.startswith("{") else f"eco3_{role}"
            connections.append((chosen[gate]["name"], pin, net))
        connections.append((chosen[gate]["name"], "Y", f"eco3_{gate}"))
    for channel, unit in enumerate(CHANNELS):
        connections.append((base.registers[f"{unit}.u_merge.event_poison"], "D", f"eco3_poison{channel}"))

    check_patched(base, eco, functions, connections, seeds, note)

    # Nets over the PHY macros
    reroute = read_reroute(args.reroute, base, "release 2.1")
    note(f"Nets over the PHY macros routed again: {len(reroute)}")

    report_gates(note, gates, chosen, connections)
    write_patch(args.patch, "Spare-cell patch of the release 2.4 change on the release 2.1 layout.",
                "scripts/eco3_patch.py (make eco3-patch)", lines, gates, chosen, connections, reroute)
    print(f"eco3_patch: PASS {len(chosen)} spare cells, {len(reroute)} nets routed again, patch in {args.patch}")


if __name__ == "__main__":
    main()
