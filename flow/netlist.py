"""Flat gate-level netlists: reading, pin directions from the LEF files, and each net's driver and loads."""

import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
STATEMENT_INSTANCE = re.compile(rf"^([A-Za-z][A-Za-z0-9_]*)\s+({NAME})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(rf"^(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)


def plain(name):
    """A Verilog name without the escape and its closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.instances = {}  # name: (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.wires = set()
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = DECLARATION.match(statement)
            if match:
                kind = match.group(1)
                for name in match.group(4).split(","):
                    name = plain(name)
                    bits = [name]
                    if match.group(2):
                        high, low = int(match.group(2)), int(match.group(3))
                        step = 1 if high >= low else -1
                        bits = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                    target = {"input": self.inputs, "output": self.outputs, "wire": self.wires}.get(kind)
                    if target is None:
                        raise SystemExit(f"{path}: inout {name}: not handled")
                    target.update(bits)
                continue
            match = STATEMENT_INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"{path}: unread statement: {statement[:200]}")
            master, name = match.group(1), plain(match.group(2))
            if name in self.instances:
                raise SystemExit(f"{path}: instance {name} twice")
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = plain(net) if net else None
            self.instances[name] = (master, pins)


def pin_directions(lef_paths):
    """{master: {pin: direction}} from LEF MACRO and PIN sections."""
    directions = {}
    for path in lef_paths:
        master = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                    directions[master][pin.split("[")[0]] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


class Structure:
    """The driver and the loads of every net."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}  # net: (instance, pin)
        self.loads = {}  # net: [(instance, pin)]
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                raise SystemExit(f"no LEF for {master} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{master} has no pin {pin} ({name})")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def inputs_of(self, instance):
        master, pins = self.netlist.instances[instance]
        return sorted((pin, net) for pin, net in pins.items()
                      if net is not None and self.directions[master][pin] != "output")

    def endpoints(self):
        """{(instance or 'port', pin or port name): net} for every sequential input and output port."""
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            if not is_sequential(master):
                continue
            for pin, net in pins.items():
                if net is not None and self.directions[master][pin] != "output":
                    points[(name, pin)] = net
        for port in self.netlist.outputs:
            points[("port", port)] = port
        return points


if __name__ == "__main__":
    sys.exit("a module, not a command")
