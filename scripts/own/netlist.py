# ============================================================================
#  netlist.py   Reader of flat gate-level Verilog netlists
# ============================================================================

import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

PIN = re.compile(r"\.\w+\s*\(")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = re.sub(r"//[^\n]*", "", stream.read())
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            width = int(high) - int(low) + 1 if high else 0
            self.ports[name] = (direction, width)
        if not self.ports:
            raise NetlistError(f"{path}: no ports found")
        for master, name, body in STATEMENT.findall(text):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.strip()
            self.masters[name] = master
            connections = {}
            for pin, net in CONNECTION.findall(body):
                if not net:
                    continue
                net = net.strip()
                connections[pin] = net
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append((name, pin))
            # Cell pins carry one net each, so every pin must have been read.
            if "_ASAP7_75t_" in master and len(PIN.findall(body)) != len(CONNECTION.findall(body)):
                raise NetlistError(f"{path}: connections of {name} ({master}) not understood")
            self.pins[name] = connections
        if not self.masters:
            raise NetlistError(f"{path}: no instances found")

    def instances(self, pattern):
        expression = re.compile(pattern)
        return sorted(name for name, master in self.masters.items() if expression.match(master))


def reference(name):
    # An escaped identifier keeps its backslash and needs the space behind it.
    return f"{name} " if name.startswith("\\") else name
