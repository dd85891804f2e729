#!/usr/bin/env python3
# ============================================================================
#  eco2_patch.py   Spare-cell patch of the release 2.3 change
# ============================================================================

import argparse
import re
import sys

import eco_patch
from eco_patch import Netlist, check_patched, distance, read_def_places, read_functions, \
    read_netlist, read_reroute, read_spares, report_gates, write_patch

CHANNELS = ("u_channel0", "u_channel1")


def fail(text):
    print(f"eco2_patch: FAIL {text}")
    sys.exit(1)


eco_patch.fail = fail


# The release 2.2 patch: its gates by name, and the nets that its spare
# flops drive, from the table at the head of its patch file
def read_release22_patch(path):
    gates = {}
    pins = {}
    for line in open(path):
        table = re.match(r"^# (\w+)\s+(spare_\S+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+(.*)$", line)
        if table:
            gates[table.group(1)] = table.group(2)
            pins[table.group(1)] = dict(item.split("=", 1) for item in table.group(3).split())
    for gate in ("clear", "next1", "seen0", "seen1", "status_buf"):
        if gate not in gates:
            fail(f"{path} names no gate {gate}")
    return gates, pins


# Gates of the change: name, spare kind, and pins with their nets. A net
# in braces is found in the release 2.2 netlist.
#   event_poison D = old D & !stage_failed_q[5]       (each channel)
#   clear of bit 1 = reset | write_strobe & STATUS & wdata[1]
#   clear of bit 9 = reset | write_strobe & STATUS & wdata[9]
# stage_failed_q[5] stands up to 60 um from event_poison, whose old D
# comes from a NOR2xp33, so a spare buffer beside the failed flop carries
# its complement to an AND3 beside event_poison. The wdata register holds
# only QN, so the address term is inverted once and the two products are
# NOR2s of complements.
def gate_table():
    gates = []
    for channel, unit in enumerate(CHANNELS):
        gates.append((f"failed{channel}", "buf", [("A", f"{{failed_n:{channel}}}")]))
        gates.append((f"poison{channel}", "and3",
                      [("A", f"{{poison_d:{channel}}}"), ("B", f"failed{channel}"),
                       ("C", f"failed{channel}")]))
    gates += [
        ("status_n",  "inv",  [("A", "{status_buf}")]),
        ("status_w1", "nor2", [("A", "status_n"), ("B", "{wdata_n:1}")]),
        ("status_w9", "nor2", [("A", "status_n"), ("B", "{wdata_n:9}")]),
        ("clear9",    "ao22", [("A1", "{reset}"), ("A2", "{reset}"), ("B1", "{write_strobe}"),
                               ("B2", "status_w9")]),
    ]
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-netlist", required=True, help="final netlist of release 2.2")
    parser.add_argument("--base-def", required=True, help="final DEF of release 2.2")
    parser.add_argument("--base-patch", required=True, help="the release 2.2 spare-cell patch")
    parser.add_argument("--eco-netlist", required=True, help="synthesis of the release 2.3 RTL")
    parser.add_argument("--spares", required=True, help="spare list of release 2.2")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reroute", help="nets to route again, one a line, from check-macro-wires")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--seeds", type=int, default=8)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    release22, release22_pins = read_release22_patch(args.base_patch)
    flops = {release22["seen0"]: "u_regs.ue_seen_q[0]", release22["seen1"]: "u_regs.ue_seen_q[1]"}
    instances = {flops.get(name, name): value for name, value in read_netlist(args.base_netlist).items()}
    base = Netlist(instances, functions)
    eco = Netlist(read_netlist(args.eco_netlist), functions)
    places = read_def_places(args.base_def)
    for name, flop in flops.items():
        places[flop] = places[name]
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
    expected = {f"{unit}.u_merge.event_poison" for unit in CHANNELS} | \
               {"u_regs.ue_seen_q[0]", "u_regs.ue_seen_q[1]"}
    if changed != expected or added or removed:
        fail("the difference is not the one the patch covers")

    # Existing nets
    found = {
        "status_buf":   release22_pins["status_buf"]["Y"],
        "reset":        release22_pins["clear"]["A1"],
        "write_strobe": release22_pins["clear"]["B1"],
        "wdata_n:1":    base.qn_net("u_regs.ctrl_wdata_q[1]"),
        "wdata_n:9":    base.qn_net("u_regs.ctrl_wdata_q[4]"),
    }
    for channel, unit in enumerate(CHANNELS):
        found[f"poison_d:{channel}"] = base.d_net(f"{unit}.u_merge.event_poison")
        found[f"failed_n:{channel}"] = base.qn_net(f"{unit}.u_merge.stage_failed_q[5]")
    for role, net in sorted(found.items()):
        note(f"  {role:<14} {net}")

    # Spare choice, nearest to the drivers of the inputs and to the loads
    def net_place(net):
        if net in base.driver and base.driver[net][0] in places:
            return places[base.driver[net][0]]
        return None

    # Each gate is placed nearest the mean of its inputs' drivers and its
    # loads, or of the places named here alone.
    near = {}
    for channel, unit in enumerate(CHANNELS):
        near[f"failed{channel}"] = [net_place(found[f"failed_n:{channel}"])]
        near[f"poison{channel}"] = [net_place(found[f"poison_d:{channel}"]),
                                    places[base.registers[f"{unit}.u_merge.event_poison"]]]
    loads = {}
    loads["status_w1"] = [places[release22["clear"]]]
    loads["clear9"] = [places[release22["next1"]]]
    free = [spare for spare in spares if spare["state"] == "free"]
    chosen = {}
    gates = gate_table()
    for gate, kind, inputs in gates:
        points = list(near.get(gate, []))
        if gate not in near:
            points += loads.get(gate, [])
            for _, role in inputs:
                if role.startswith("{"):
                    points.append(net_place(found[role.strip("{}")]))
                elif role in chosen:
                    points.append((chosen[role]["x"], chosen[role]["y"]))
        points = [point for point in points if point]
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
            net = found[role.strip("{}")] if role.startswith("{") else f"eco2_{role}"
            connections.append((chosen[gate]["name"], pin, net))
        connections.append((chosen[gate]["name"], "Y", f"eco2_{gate}"))
    for channel, unit in enumerate(CHANNELS):
        connections.append((base.registers[f"{unit}.u_merge.event_poison"], "D", f"eco2_poison{channel}"))
    connections.append((release22["clear"], "B2", "eco2_status_w1"))
    connections.append((release22["next1"], "A", "eco2_clear9"))

    check_patched(base, eco, functions, connections, seeds, note)

    # Nets over the PHY macros
    reroute = read_reroute(args.reroute, base, "release 2.2")
    note(f"Nets over the PHY macros routed again: {len(reroute)}")

    report_gates(note, gates, chosen, connections)
    write_patch(args.patch, "Spare-cell patch of the release 2.3 change on the release 2.2 layout.",
                "scripts/eco2_patch.py (make eco2-patch)", lines, gates, chosen, connections, reroute)
    print(f"eco2_patch: PASS {len(chosen)} spare cells, {len(reroute)} nets routed again, patch in {args.patch}")


if __name__ == "__main__":
    main()
