"""Derives a functional ECO from two synthesized netlists and applies it, as a patch file, to a routed one.

Every register, macro and clock-gate input and every output port of the new netlist is an endpoint. One
changes when it is new, when its logic reads a register that the old netlist lacks, or when random
simulation from the same register and port values gives it other values than in the old netlist. Each
changed endpoint gets the new netlist's logic back to registers and ports, except where a net of that logic
equals a net of the routed netlist: that net is used in its place. Such a match is found by random
simulation and then proved by simulating every input combination, which is done only for logic of up to
PROOF_INPUTS inputs. The routed netlist is searched, not the old synthesized one, because repair in the
layout rebuilt some cones under their old cell names. Cells of the routed netlist that lose their loads
stay.

The patch file holds one record a line:
  cell MASTER NAME            a new combinational cell
  flop MASTER NAME CLOCK      a new register, scan twin already chosen, on the clock port CLOCK, which the
                              layout connects to a leaf of its tree
  net NAME                    a new net
  connect INST PIN NET        INST's PIN onto NET, which is a new net, a routed net or port:NAME
"""

import argparse
import gzip
import random
import re
import sys

from netlist import Netlist, Structure, is_sequential, pin_directions, plain

PATTERN_BITS = 4096
PROOF_INPUTS = 20
# A routed net is used in place of new logic only while its loads and the new netlist's loads of that
# logic stay within this count, so that the patch does not slow the released paths through it.
REUSE_LOADS = 12


# LIBERTY FUNCTIONS
def read_functions(paths):
    """{master: {output pin: expression}} from the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(expression):
    """A Liberty boolean expression as a Python function of a dict of pin values and a mask."""
    text = expression.replace("(", " ( ").replace(")", " ) ").replace("!", " ! ").replace("*", " & ") \
        .replace("+", " | ").replace("^", " ^ ")
    tokens = []
    for token in text.split():
        if token in ("(", ")", "!", "&", "|", "^"):
            tokens.append({"!": "~"}.get(token, token))
        elif token == "0":
            tokens.append("0")
        elif token == "1":
            tokens.append("mask")
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            tokens.append(f"v[{token!r}]")
        else:
            raise SystemExit(f"unread function: {expression}")
    # Python's integers complement as if infinitely wide, so ~ needs only the final mask.
    code = " ".join(tokens)
    return eval(f"lambda v, mask: ({code}) & mask")


class Simulator:
    """Bit-parallel values of every net, from values given to ports and register outputs."""

    def __init__(self, structure, functions):
        self.structure = structure
        self.functions = functions
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if master not in self.functions or pin not in self.functions[master]:
                raise SystemExit(f"no function for {master}/{pin}")
            self.compiled[key] = compile_function(self.functions[master][pin])
        return self.compiled[key]

    def run(self, leaf_value, mask, nets=None):
        """Values of nets (all driven nets by default). leaf_value(key) gives a leaf's value."""
        netlist = self.structure.netlist
        values = {}
        stack = list(nets if nets is not None else self.structure.driver)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            key = leaf_key(self.structure, net)
            if key is not None:
                values[net] = leaf_value(key)
                stack.pop()
                continue
            instance, pin = self.structure.driver[net]
            master, pins = netlist.instances[instance]
            inputs = self.structure.inputs_of(instance)
            missing = [source for _, source in inputs if source not in values]
            if missing:
                stack.extend(missing)
                continue
            values[net] = self.function(master, pin)({name: values[source] for name, source in inputs}, mask)
            stack.pop()
        return values


def leaf_key(structure, net):
    """The name by which a net is matched across netlists when logic does not drive it, else None."""
    if net in ("1'b0", "1'h0"):
        return ("const", "0")
    if net in ("1'b1", "1'h1"):
        return ("const", "1")
    if net in structure.netlist.inputs:
        return ("port", net)
    if net not in structure.driver:
        return ("undriven", net)
    instance, pin = structure.driver[net]
    if is_sequential(structure.netlist.instances[instance][0]):
        return ("reg", instance, pin)
    return None


def support(structure, net, limit):
    """The leaf keys that a net's logic reads, or None past limit."""
    seen, leaves, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = leaf_key(structure, current)
        if key is not None:
            if key[0] != "const":
                leaves.add(key)
                if len(leaves) > limit:
                    return None
            continue
        instance, _ = structure.driver[current]
        stack.extend(source for _, source in structure.inputs_of(instance))
    return leaves


class Patch:
    def __init__(self, old, new, routed, simulators):
        self.old, self.new, self.routed = old, new, routed
        self.routed_simulator, self.new_simulator = simulators
        self.records = []
        self.mapped = {}  # new-netlist net: net of the patched layout
        self.cells = 0
        self.reused = 0
        self.proofs = {"proved": 0, "differ": 0, "too_wide": 0}

    def routed_net_of(self, instance, pin):
        """The routed netlist's net on a pin of an old instance, or None if the instance is gone."""
        cell = self.routed.netlist.instances.get(instance)
        if cell is None:
            return None
        return cell[1].get(pin)

    def prove_equal(self, new_net, old_net):
        new_leaves = support(self.new, new_net, PROOF_INPUTS)
        old_leaves = support(self.routed, old_net, PROOF_INPUTS)
        if new_leaves is None or old_leaves is None or len(new_leaves | old_leaves) > PROOF_INPUTS:
            self.proofs["too_wide"] += 1
            return False
        leaves = sorted(new_leaves | old_leaves)
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        patterns = {}
        for index, key in enumerate(leaves):
            block = 1 << index
            unit = ((1 << block) - 1) << block
            word, width = unit, 2 * block
            while width < size:
                word |= word << width
                width *= 2
            patterns[key] = word & mask

        def value(key):
            if key[0] == "const":
                return mask if key[1] == "1" else 0
            return patterns[key]

        equal = self.new_simulator.run(value, mask, [new_net])[new_net] == \
            self.routed_simulator.run(value, mask, [old_net])[old_net]
        self.proofs["proved" if equal else "differ"] += 1
        return equal

    def map_net(self, net, candidates, tainted):
        """The patched layout's net that carries the new netlist's net, building cells as needed."""
        if net in self.mapped:
            return self.mapped[net]
        key = leaf_key(self.new, net)
        if key is not None and key[0] == "port":
            for routed_net in candidates.get(self.new_values_of_port(net), [])[:8]:
                if self.light(net, routed_net) and self.prove_equal(net, routed_net):
                    self.reused += 1
                    self.mapped[net] = routed_net
                    return routed_net
        if key is not None:
            if key[0] == "port":
                result = f"port:{net}"
            elif key[0] == "const":
                raise SystemExit(f"constant {net} on a changed path: not handled")
            elif key[0] == "undriven":
                raise SystemExit(f"undriven net {net} on a changed path")
            else:
                _, instance, pin = key
                if instance in self.old.netlist.instances:
                    result = self.routed_net_of(instance, pin)
                    if result is None:
                        raise SystemExit(f"register {instance} is not in the routed netlist")
                else:
                    result = self.new_net_name(net)
            self.mapped[net] = result
            return result
        if net not in tainted:
            for routed_net in candidates.get(self.new_values[net], [])[:8]:
                if self.light(net, routed_net) and self.prove_equal(net, routed_net):
                    self.reused += 1
                    self.mapped[net] = routed_net
                    return routed_net
        instance, pin = self.new.driver[net]
        master, pins = self.new.netlist.instances[instance]
        result = self.new_net_name(net)
        self.mapped[net] = result
        name = f"eco_{instance}"
        self.records.append(f"cell {master} {name}")
        self.cells += 1
        self.records.append(f"connect {name} {pin} {result}")
        for input_pin, source in self.new.inputs_of(instance):
            self.records.append(f"connect {name} {input_pin} {self.map_net(source, candidates, tainted)}")
        return result

    def light(self, new_net, routed_net):
        return len(self.routed.loads.get(routed_net, [])) + len(self.new.loads.get(new_net, [])) <= REUSE_LOADS

    def new_net_name(self, net):
        name = f"eco_{net}"
        self.records.append(f"net {name}")
        return name


def scan_twin(master):
    match = re.fullmatch(r"DFF([HL])QNx([123])_(ASAP7_75t_\w+)", master)
    if not match:
        raise SystemExit(f"new register of {master}, which has no scan twin")
    return f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions = pin_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    old = Structure(Netlist(arguments.old), directions)
    new = Structure(Netlist(arguments.new), directions)
    routed = Structure(Netlist(arguments.routed), directions)

    # RANDOM SIMULATION
    generator = random.Random(20261221)
    mask = (1 << PATTERN_BITS) - 1
    leaf_values = {}

    def random_value(key):
        if key[0] == "const":
            return mask if key[1] == "1" else 0
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(PATTERN_BITS)
        return leaf_values[key]

    old_simulator, new_simulator = Simulator(old, functions), Simulator(new, functions)
    old_values = old_simulator.run(random_value, mask)
    new_values = new_simulator.run(random_value, mask)

    # NETS THAT READ NEW REGISTERS
    tainted, clean = set(), set()
    for net in new.driver:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in tainted or current in clean:
                stack.pop()
                continue
            key = leaf_key(new, current)
            if key is not None:
                is_new = key[0] == "reg" and key[1] not in old.netlist.instances
                (tainted if is_new else clean).add(current)
                stack.pop()
                continue
            instance, _ = new.driver[current]
            sources = [source for _, source in new.inputs_of(instance)]
            pending = [source for source in sources if source not in tainted and source not in clean]
            if pending:
                stack.extend(pending)
                continue
            (tainted if any(source in tainted for source in sources) else clean).add(current)
            stack.pop()

    # CHANGED ENDPOINTS
    def simulated(structure, values, net):
        return values[net] if net in values else random_value(leaf_key(structure, net))

    old_points, new_points = old.endpoints(), new.endpoints()
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            reason = "new"
        elif net in tainted:
            reason = "reads a new register"
        elif simulated(new, new_values, net) != simulated(old, old_values, old_points[point]):
            reason = "simulates differently"
        else:
            continue
        changed.append((point, net, reason))
    dropped = sorted(point for point in old_points if point not in new_points)

    # PATCH
    # Candidates are the routed netlist's nets that logic drives, buffers on the ports among them.
    routed_simulator = Simulator(routed, functions)
    routed_values = routed_simulator.run(random_value, mask)
    candidates = {}
    for net in routed.driver:
        if leaf_key(routed, net) is None:
            candidates.setdefault(routed_values[net], []).append(net)
    patch = Patch(old, new, routed, (routed_simulator, new_simulator))
    patch.new_values = new_values
    patch.new_values_of_port = lambda net: random_value(("port", net))
    new_flops = []
    for instance, (master, pins) in sorted(new.netlist.instances.items()):
        if is_sequential(master) and instance not in old.netlist.instances:
            if not master.startswith("DFF"):
                raise SystemExit(f"new sequential cell {instance} ({master}): not handled")
            clock = pins.get("CLK")
            if clock not in new.netlist.inputs:
                raise SystemExit(f"new register {instance} is clocked by {clock}, not a clock port")
            patch.records.append(f"flop {scan_twin(master)} {instance} {clock}")
            new_flops.append(instance)
            output = pins["QN"]
            patch.mapped[output] = patch.new_net_name(output)
            patch.records.append(f"connect {instance} QN {patch.mapped[output]}")
    for (instance, pin), net, reason in changed:
        if instance in new_flops and pin == "CLK":
            continue
        target = patch.map_net(net, candidates, tainted)
        if instance == "port":
            raise SystemExit(f"output port {pin} changed: not handled")
        patch.records.append(f"connect {instance} {pin} {target}")

    with open(arguments.patch, "w") as out:
        out.write("# Generated by flow/eco_patch.py from the two synthesized netlists. Do not edit.\n")
        out.write("\n".join(patch.records) + "\n")
    with open(arguments.report, "w") as out:
        out.write(f"endpoints changed: {len(changed)}\n")
        for (instance, pin), net, reason in changed:
            out.write(f"  {instance}/{pin}: {reason}\n")
        out.write(f"endpoints of the old netlist that the new one lacks: {len(dropped)}\n")
        for instance, pin in dropped:
            out.write(f"  {instance}/{pin}\n")
        out.write(f"new registers: {len(new_flops)}\n")
        out.write(f"new logic cells: {patch.cells}\n")
        out.write(f"old nets used in place of new logic: {patch.reused}\n")
        out.write("proofs: " + ", ".join(f"{key} {value}" for key, value in patch.proofs.items()) + "\n")
    print(open(arguments.report).read().split("\n  ")[0])
    print(f"eco_patch: {len(changed)} endpoints, {len(new_flops)} registers, {patch.cells} cells, "
          f"{patch.reused} nets reused")
    if dropped:
        raise SystemExit("eco_patch: the new netlist lacks endpoints of the old one: not handled")


if __name__ == "__main__":
    main()
