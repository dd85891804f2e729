#!/usr/bin/env python3
# ============================================================================
#  eco_patch.py   Spare-cell patch of the release 2.2 change
# ============================================================================

import argparse
import gzip
import glob
import hashlib
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
REGISTER_PREFIXES = ("DFF", "SDFH", "ASYNC")
SOURCE_PREFIXES = REGISTER_PREFIXES + ("ICG", "fakeregfile", "phy_dfi_dp")
CONTROL_REGISTERS = [f"u_regs.addr_q[{bit}]" for bit in range(8)] + \
                    ["u_regs.transfer_q", "u_regs.write_q", "reset_regs_q"]


def fail(text):
    print(f"eco_patch: FAIL {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
#  Netlists, Liberty and DEF
# ----------------------------------------------------------------------------

def clean(name):
    return name.strip().lstrip("\\").strip()


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        instances[clean(name)] = (master, pins)
    if len(instances) < 1000:
        fail(f"{path} holds {len(instances)} instances")
    return instances


def read_functions(patterns):
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            text = opener(path, "rt").read()
            for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
                end = text.find("\n  cell (", cell.end())
                body = text[cell.end():end if end > 0 else len(text)]
                outputs = {}
                for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", body, re.S):
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                    if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                        expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                        outputs[pin.group(1)] = expression
                if outputs:
                    functions[cell.group(1)] = outputs
    if not functions:
        fail("no cell functions read from Liberty")
    return functions


def read_def_places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    body = text[start:text.index("END COMPONENTS", start)]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        group, kind, master, x, y, orient, state = line.split()
        spares.append({"group": group, "kind": kind, "master": master, "x": float(x), "y": float(y),
                       "state": state, "name": f"{group}_{kind}"})
    return spares


# ----------------------------------------------------------------------------
#  Simulation on random register states
# ----------------------------------------------------------------------------

class Netlist:

    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {register_name(name): name for name, (master, _) in instances.items()
                          if master.startswith(REGISTER_PREFIXES)}
        self.compiled = {}

    def simulate(self, seed, fixed=None, pin_values=None):
        fixed = fixed or {}
        pin_values = pin_values or {}
        values = {"1'b0": 0, "1'b1": MASK}

        def source(key):
            if key in fixed:
                return fixed[key]
            digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
            return random.Random(digest).getrandbits(PATTERNS)

        def net_value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver:
                    values[current] = source(("port", current))
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                if master.startswith(REGISTER_PREFIXES):
                    values[current] = ~source(("register", register_name(name))) & MASK
                    stack.pop()
                    continue
                if master.startswith(SOURCE_PREFIXES) or master not in self.functions:
                    values[current] = source(("output", name, pin))
                    stack.pop()
                    continue
                missing = [pins[p] for p in pins if p not in OUTPUT_PINS and (name, p) not in pin_values
                           and pins[p] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                expression = self.functions[master][pin]
                if expression in ("0", "1"):
                    values[current] = 0 if expression == "0" else MASK
                else:
                    key = (master, pin)
                    if key not in self.compiled:
                        self.compiled[key] = compile(expression, key[0], "eval")
                    environment = {p: pin_values.get((name, p), values.get(pins[p]))
                                   for p in pins if p not in OUTPUT_PINS}
                    values[current] = eval(self.compiled[key], {}, environment) & MASK
                stack.pop()
            return values[net]

        return net_value

    def d_net(self, register):
        if register not in self.registers:
            fail(f"no register {register}")
        return self.instances[self.registers[register]][1]["D"]

    def qn_net(self, register):
        return self.instances[self.registers[register]][1]["QN"]

    def endpoints(self, name):
        seen, ends, stack = set(), set(), [name]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, net in self.instances[current][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                if not self.loads.get(net):
                    ends.add(("net", net))
                for load, load_pin in self.loads[net]:
                    if self.instances[load][0].startswith(SOURCE_PREFIXES):
                        ends.add((load, load_pin))
                    else:
                        stack.append(load)
        return ends


# Every state of the control registers, repeated over the patterns
def control_patterns():
    variables = {}
    for index, register in enumerate(CONTROL_REGISTERS):
        value = 0
        for pattern in range(PATTERNS):
            if pattern >> index & 1:
                value |= 1 << pattern
        variables[("register", register)] = value
    return variables


def control_function(predicate):
    value = 0
    for pattern in range(PATTERNS):
        bits = [pattern >> index & 1 for index in range(len(CONTROL_REGISTERS))]
        address = sum(bits[index] << index for index in range(8))
        if predicate(address, bits[8], bits[9], bits[10]):
            value |= 1 << pattern
    return value


# ----------------------------------------------------------------------------
#  Patch
# ----------------------------------------------------------------------------

# Each channel's summary bit is a spare flop whose QN holds its complement:
#   clear   = reset | write_strobe & addr == 0x03          (shared)
#   D       = !clear & (seen | ING_UE | DRN_UE | RD_UE | MRG_UE)
# The read data registers of bits 1 and 9 take the bit in a STATUS read, and
# bit 1 the new ID bit, through an AO22 on a tap: an input of their next-state
# logic that forces the register to 1 when high, so that the new term is
# ORed into it. The old ID bit 0 goes by tying one input of an OR term of
# bit 0 high. The address decode of STATUS comes from a NOR2xp33, so a
# spare buffer beside it drives the new loads.
GATES = [
    # name           kind    inputs
    ("status_buf",   "buf",  [("A", "status_address")]),
    ("read1",        "ao22", [("A1", "tap:1"), ("A2", "tap:1"), ("B1", "read_load"), ("B2", "id_or_seen0")]),
    ("read9",        "ao22", [("A1", "tap:9"), ("A2", "tap:9"), ("B1", "status_seen1"), ("B2", "status_seen1")]),
    ("seen0",        "flop", [("D", "next0")]),
    ("seen1",        "flop", [("D", "next1")]),
    ("clear",        "ao22", [("A1", "reset"), ("A2", "reset"), ("B1", "write_strobe"), ("B2", "status_buf")]),
    ("events0",      "and3", [("A", "event:0:0"), ("B", "event:0:2"), ("C", "event:0:4")]),
    ("quiet0",       "and3", [("A", "events0"), ("B", "event:0:6"), ("C", "seen0_n")]),
    ("next0",        "nor2", [("A", "clear"), ("B", "quiet0")]),
    ("events1",      "and3", [("A", "event:1:0"), ("B", "event:1:2"), ("C", "event:1:4")]),
    ("quiet1",       "and3", [("A", "events1"), ("B", "event:1:6"), ("C", "seen1_n")]),
    ("next1",        "nor2", [("A", "clear"), ("B", "quiet1")]),
    ("seen0_true",   "inv",  [("A", "seen0_n")]),
    ("status_n0",    "nand2", [("A", "status_buf"), ("B", "seen0_true")]),
    ("id_or_seen0",  "nand2", [("A", "id_read_n"), ("B", "status_n0")]),
    ("seen1_true",   "inv",  [("A", "seen1_n")]),
    ("status_seen1", "and3", [("A", "read_load"), ("B", "status_buf"), ("C", "seen1_true")]),
    ("id_bit0_high", "inv",  []),
]

# Existing nets by their function of the control registers
CONTROL_NETS = {
    "status_address": lambda address, transfer, write, reset: address == 0x03,
    "read_load":      lambda address, transfer, write, reset: transfer and not write and not reset,
    "write_strobe":   lambda address, transfer, write, reset: transfer and write,
    "reset":          lambda address, transfer, write, reset: reset,
    "id_read_n":      lambda address, transfer, write, reset: not (transfer and not write and not reset
                                                                  and address == 0x00),
}


# Inputs of gates in a register's next-state logic whose outputs reach
# nothing but that register
def exclusive_cone(netlist, register):
    flop = netlist.registers[register]
    cone, stack, visited = [], [netlist.d_net(register)], set()
    while stack:
        net = stack.pop()
        if net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        master, pins = netlist.instances[name]
        if name in visited or master.startswith(SOURCE_PREFIXES):
            continue
        visited.add(name)
        if netlist.endpoints(name) == {(flop, "D")}:
            cone.extend((name, pin) for pin in sorted(pins) if pin not in OUTPUT_PINS)
        stack.extend(net for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS)
    return cone


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
#  Check, report and file of a later release's patch
# ----------------------------------------------------------------------------

def check_patched(base, eco, functions, connections, seeds, note):
    patched = {name: (master, dict(pins)) for name, (master, pins) in base.instances.items()}
    for name, pin, net in connections:
        if name not in patched:
            fail(f"no instance {name} to connect")
        patched[name][1][pin] = net
    patched_netlist = Netlist(patched, functions)
    mismatches = []
    for seed in seeds:
        patched_value = patched_netlist.simulate(seed)
        eco_value = eco.simulate(seed)
        for register in sorted(eco.registers):
            if patched_value(patched_netlist.d_net(register)) != eco_value(eco.d_net(register)):
                mismatches.append((seed, register))
    note(f"Patched netlist against the resynthesised RTL: {len(eco.registers)} registers, "
         f"{len(seeds)} x {PATTERNS} random states, {len(mismatches)} mismatches")
    if mismatches:
        for seed, register in mismatches[:10]:
            note(f"  seed {seed}: {register}")
        fail("the patch does not give the new next-state functions")


def read_reroute(path, base, release):
    if not path:
        return []
    reroute = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    missing = [net for net in reroute if net not in base.driver and net not in base.loads]
    if missing:
        fail(f"no net {missing[0]} in the {release} netlist")
    return reroute


def report_gates(note, gates, chosen, connections):
    note("")
    note(f"{'Gate':<10} {'Spare cell':<24} {'x':>7} {'y':>7} {'Distance':>8}  Pins")
    for gate, kind, inputs in gates:
        spare = chosen[gate]
        pins = " ".join(f"{pin}={net}" for name, pin, net in connections if name == spare["name"])
        note(f"{gate:<10} {spare['name']:<24} {spare['x']:7.2f} {spare['y']:7.2f} {spare['distance']:8.1f}  {pins}")
    groups = sorted({spare["group"] for spare in chosen.values()})
    note(f"Spare cells used: {len(chosen)} in {len(groups)} groups ({', '.join(groups)})")


def write_patch(path, title, generator, lines, gates, chosen, connections, reroute):
    with open(path, "w") as stream:
        stream.write(f"# {title}\n")
        stream.write(f"# Generated by {generator}; do not edit.\n")
        stream.write("#\n")
        for line in lines:
            stream.write(f"# {line}\n" if line else "#\n")
        stream.write("#\n")
        stream.write("# use     SPARE\n# connect INSTANCE PIN NET  (the pin leaves its net; the net is made if new)\n")
        stream.write("# reroute NET               (its wires are removed and routed again)\n")
        for gate, kind, inputs in gates:
            stream.write(f"use     {chosen[gate]['name']}\n")
        for name, pin, net in connections:
            stream.write(f"connect {name} {pin} {net}\n")
        for net in reroute:
            stream.write(f"reroute {net}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-netlist", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--taps", help="write the candidate taps of bits 1 and 9 and stop")
    parser.add_argument("--tap-slacks", help="setup slack at each candidate tap on the release 2.0 layout")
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
    removed = sorted(set(base.registers) - set(eco.registers) - {r for r in base.registers if r.startswith("spare_")})
    common = sorted(set(eco.registers) & set(base.registers))
    note(f"Registers: {len(common)} in both netlists, {len(added)} new, {len(removed)} gone")
    for register in added:
        note(f"  new   {register}")
    for register in removed:
        note(f"  gone  {register}")
    changed = set()
    for seed in seeds:
        base_value = base.simulate(seed)
        eco_value = eco.simulate(seed)
        for register in common:
            if base_value(base.d_net(register)) != eco_value(eco.d_net(register)):
                changed.add(register)
    note(f"Next state differs at {len(changed)} registers on {len(seeds)} x {PATTERNS} random states")
    for register in sorted(changed):
        note(f"  {register}")
    expected = {"u_regs.reg_rdata[0]", "u_regs.reg_rdata[1]", "u_regs.reg_rdata[9]"}
    if changed != expected or added != ["u_regs.ue_seen_q[0]", "u_regs.ue_seen_q[1]"] or removed:
        fail("the difference is not the one the patch covers")

    # Existing nets by function
    control = control_patterns()
    targets = {control_function(predicate): role for role, predicate in CONTROL_NETS.items()}
    found = {}
    candidates = defaultdict(list)
    for seed in (101, 102):
        value = base.simulate(seed, fixed=control)
        for net in base.driver:
            if not (net.startswith("u_regs.") or net.startswith("net") or net.startswith("_")):
                continue
            role = targets.get(value(net))
            if role:
                candidates[(role, seed)].append(net)
    for role in CONTROL_NETS:
        both = sorted(set(candidates[(role, 101)]) & set(candidates[(role, 102)]))
        if not both:
            fail(f"no existing net for {role}")
        found[role] = both
    for channel in (0, 1):
        for event in (0, 2, 4, 6):
            found[f"event:{channel}:{event}"] = [base.qn_net(f"u_regs.event_q[{channel}][{event}]")]

    # Taps of bits 1 and 9: inputs, in logic that drives nothing else, that
    # force the register's next state to 1 when high
    taps = {}
    for bit in (1, 9):
        register = f"u_regs.reg_rdata[{bit}]"
        taps[bit] = []
        for name, pin in exclusive_cone(base, register):
            if all(base.simulate(seed, pin_values={(name, pin): MASK})(base.d_net(register)) == MASK
                   for seed in seeds):
                taps[bit].append((name, pin))
        if not taps[bit]:
            fail(f"no tap for bit {bit}")
    if args.taps:
        with open(args.taps, "w") as stream:
            for bit in (1, 9):
                for name, pin in taps[bit]:
                    stream.write(f"{bit} {name} {pin} {base.instances[name][1][pin]}\n")
        print(f"eco_patch: {sum(len(t) for t in taps.values())} candidate taps in {args.taps}")
        return
    if not args.patch or not args.tap_slacks:
        fail("--patch and --tap-slacks are needed")
    slacks = {}
    for line in open(args.tap_slacks):
        if line.startswith("#") or not line.strip():
            continue
        bit, name, pin, net, slack = line.split()
        slacks[(name, pin)] = float(slack)
    tap_pins = {}
    for bit in (1, 9):
        missing = [tap for tap in taps[bit] if tap not in slacks]
        if missing:
            fail(f"no slack for the tap {missing[0][0]}/{missing[0][1]}")
        name, pin = max(taps[bit], key=lambda tap: slacks[tap])
        tap_pins[bit] = (name, pin)
        found[f"tap:{bit}"] = [base.instances[name][1][pin]]
        note(f"Bit {bit}: tap {name}/{pin} (net {base.instances[name][1][pin]}, setup slack "
             f"{slacks[(name, pin)]:.1f} ps in release 2.0) of {len(taps[bit])} candidates")

    # The input of bit 0 to tie high
    target_register = "u_regs.reg_rdata[0]"
    tie_pin = None
    cone = exclusive_cone(base, target_register)
    wanted = {seed: eco.simulate(seed)(eco.d_net(target_register)) for seed in seeds}
    for name, pin in sorted(cone):
        if all(base.simulate(seed, pin_values={(name, pin): MASK})(base.d_net(target_register)) ==
               wanted[seed] for seed in seeds):
            tie_pin = (name, pin)
            break
    if tie_pin is None:
        fail("no input of bit 0 gives the new ID bit when tied high")
    note(f"ID bit 0: {tie_pin[0]}/{tie_pin[1]} (net {base.instances[tie_pin[0]][1][tie_pin[1]]}) tied high")

    # Spare choice
    def net_place(net):
        if net in base.driver:
            name = base.driver[net][0]
            if name in places:
                return places[name]
        return None

    free = [spare for spare in spares if spare["state"] == "free"]
    chosen = {}
    new_nets = {gate: f"eco_{gate}" for gate, _, _ in GATES}
    new_nets["seen0_n"] = "eco_seen0_n"
    new_nets["seen1_n"] = "eco_seen1_n"
    loads_of = {"read1": [places[tap_pins[1][0]]],
                "read9": [places[tap_pins[9][0]]],
                "id_bit0_high": [places[tie_pin[0]]]}

    def role_place(role):
        gate = role[:-2] if role.endswith("_n") and role[:-2] in chosen else role
        if gate in chosen:
            return (chosen[gate]["x"], chosen[gate]["y"])
        if role in found:
            return net_place(found[role][0])
        return None

    for gate, kind, inputs in GATES:
        points = [p for p in (role_place(role) for _, role in inputs) if p] + loads_of.get(gate, [])
        if gate.startswith("seen") and gate[4:].isdigit():
            channel = int(gate[4])
            points += [net_place(found[f"event:{channel}:{event}"][0]) for event in (0, 2, 4, 6)]
        if not points:
            fail(f"no place known for the connections of {gate}")
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        options = [spare for spare in free if spare["kind"] == kind and spare["name"] not in
                   {c["name"] for c in chosen.values()}]
        if not options:
            fail(f"no free spare {kind} for {gate}")
        best = min(options, key=lambda spare: distance((spare["x"], spare["y"]), centre))
        chosen[gate] = dict(best, centre=centre, distance=distance((best["x"], best["y"]), centre))

    # Nets picked nearest to the spare that reads them, and the clock leaf
    # net whose buffer is nearest to each flop, among the leaves that clock
    # registers only (the others feed clock gates, a tree level earlier)
    leaf_nets = [net for net in base.driver if net.startswith("clknet_leaf_") and net_place(net)
                 and base.loads[net] and all(base.instances[load][0].startswith(REGISTER_PREFIXES)
                                             for load, _ in base.loads[net])]
    if not leaf_nets:
        fail("no leaf net of the clock tree")
    connections = []
    for gate, kind, inputs in GATES:
        spare = chosen[gate]
        for pin, role in inputs:
            if role in new_nets and role not in found:
                net = new_nets[role]
            else:
                net = min(found[role], key=lambda n: distance(net_place(n) or (1e9, 1e9), (spare["x"], spare["y"])))
            connections.append((spare["name"], pin, net))
        if kind == "flop":
            leaf = min(leaf_nets, key=lambda n: distance(net_place(n), (spare["x"], spare["y"])))
            connections.append((spare["name"], "CLK", leaf))
        output = "QN" if kind == "flop" else "Y"
        output_net = new_nets[f"{gate}_n"] if kind == "flop" else new_nets[gate]
        connections.append((spare["name"], output, output_net))

    # Check of the patch on the netlist
    patched = {name: (master, dict(pins)) for name, (master, pins) in base.instances.items()}
    for name, pin, net in connections:
        patched[name][1][pin] = net
    patched[tap_pins[1][0]][1][tap_pins[1][1]] = new_nets["read1"]
    patched[tap_pins[9][0]][1][tap_pins[9][1]] = new_nets["read9"]
    patched[tie_pin[0]][1][tie_pin[1]] = new_nets["id_bit0_high"]
    renamed = {chosen["seen0"]["name"]: "u_regs.ue_seen_q[0]", chosen["seen1"]["name"]: "u_regs.ue_seen_q[1]"}
    patched = {renamed.get(name, name): value for name, value in patched.items()}
    patched_netlist = Netlist(patched, functions)
    mismatches = []
    for seed in seeds:
        patched_value = patched_netlist.simulate(seed)
        eco_value = eco.simulate(seed)
        for register in sorted(set(eco.registers)):
            if patched_value(patched_netlist.d_net(register)) != eco_value(eco.d_net(register)):
                mismatches.append((seed, register))
    note(f"Patched netlist against the resynthesised RTL: {len(set(eco.registers))} registers, "
         f"{len(seeds)} x {PATTERNS} random states, {len(mismatches)} mismatches")
    if mismatches:
        for seed, register in mismatches[:10]:
            note(f"  seed {seed}: {register}")
        fail("the patch does not give the new next-state functions")

    # Report
    note("")
    note(f"{'Gate':<14} {'Spare cell':<24} {'x':>7} {'y':>7} {'Distance':>8}  Inputs")
    for gate, kind, inputs in GATES:
        spare = chosen[gate]
        pins = " ".join(f"{pin}={net}" for name, pin, net in connections if name == spare["name"])
        note(f"{gate:<14} {spare['name']:<24} {spare['x']:7.2f} {spare['y']:7.2f} {spare['distance']:8.1f}  {pins}")
    groups = sorted({spare["group"] for spare in chosen.values()})
    note(f"Spare cells used: {len(chosen)} in {len(groups)} groups ({', '.join(groups)})")

    with open(args.patch, "w") as stream:
        stream.write("# Spare-cell patch of the release 2.2 change on the release 2.0 layout.\n")
        stream.write("# Generated by scripts/eco_patch.py (make eco-patch); do not edit.\n")
        stream.write("#\n")
        for line in lines:
            stream.write(f"# {line}\n" if line else "#\n")
        stream.write("#\n")
        stream.write("# use     SPARE\n# connect INSTANCE PIN NET  (the pin leaves its net; the net is made if new)\n")
        for gate, kind, inputs in GATES:
            stream.write(f"use     {chosen[gate]['name']}\n")
        for name, pin, net in connections:
            stream.write(f"connect {name} {pin} {net}\n")
        stream.write(f"connect {tap_pins[1][0]} {tap_pins[1][1]} {new_nets['read1']}\n")
        stream.write(f"connect {tap_pins[9][0]} {tap_pins[9][1]} {new_nets['read9']}\n")
        stream.write(f"connect {tie_pin[0]} {tie_pin[1]} {new_nets['id_bit0_high']}\n")
    print(f"eco_patch: PASS {len(chosen)} spare cells, patch in {args.patch}")


if __name__ == "__main__":
    main()
