"""Derives a metal-only ECO from two synthesized netlists and maps it onto the spare cells of a routed one.

Random patterns rarely hit the decode of a wide address, so endpoints are compared in three more ways than
in flow/eco_patch.py. A cone of up to PROOF_INPUTS inputs is compared exhaustively. An endpoint whose logic
reads other registers or ports than before is compared exhaustively up to CUT_INPUTS inputs, and beyond
that on every combination of the inputs that only one side reads. Wider cones of the same inputs are
compared on random, sparse and dense patterns.

The changed endpoints are rebuilt as condition ? target : released logic, with the condition found among
the new netlist's nets and the target a constant or a net. The condition is decoded from nets of the routed
netlist, chosen by their arrival in the released layout, where a net is tapped only if its paths keep enough
setup slack once the wire to the spare cells is added. It is applied at nets of the released logic that
decide all of the endpoints (a reset term, say), and an endpoint that those leave undecided is mended at one
early input of the gate that drives it, or else after that gate. The plan whose endpoints are ready first,
and then the one of fewer cells, is mapped onto spare cells, each from the u_csr group while it has one of
its type and otherwise from the nearest group. The patch is proved against the new netlist before it is
written.

The patch file holds one record a line:
  spare INSTANCE              a spare cell put to use, whose inputs leave the group's tie net
  net NAME                    a new net
  connect INST PIN NET        INST's PIN onto NET, a new net or a routed one
"""

import argparse
import itertools
import random
import re
import sys

from eco_patch import PROOF_INPUTS, Simulator, leaf_key, read_functions
from netlist import Netlist, Structure, is_sequential, pin_directions

PATTERN_BITS = 4096
# Exhaustive proofs with the condition as a cut point may take a few more inputs than the search.
CUT_INPUTS = 22
SEED = 20261222
CONDITION_PATTERN_BITS = 1 << 20
# An endpoint that reads other inputs than before is compared on every combination of up to this many of them.
DIFFERENCE_INPUTS = 14

# SPARE CELLS
# Logic types of the spare groups, their pins and their functions on small truth tables.
GATES = {
    "NAND2x1": (("A", "B"), lambda a, b, m: ~(a & b) & m),
    "NOR2x1": (("A", "B"), lambda a, b, m: ~(a | b) & m),
    "AOI21x1": (("A1", "A2", "B"), lambda a1, a2, b, m: ~((a1 & a2) | b) & m),
    "OAI21x1": (("A1", "A2", "B"), lambda a1, a2, b, m: ~((a1 | a2) & b) & m),
    "AOI22x1": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2, m: ~((a1 & a2) | (b1 & b2)) & m),
    "OAI22x1": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2, m: ~((a1 | a2) & (b1 | b2)) & m),
    "INV": (("A",), lambda a, m: ~a & m),
}
BUFFER = {"BUF": (("A",), lambda a, m: a)}
# Input pins that may be swapped without changing the function: a gate is tried once per such order.
SYMMETRIC = {"NAND2x1": [(0, 1)], "NOR2x1": [(0, 1)], "AOI21x1": [(0, 1)], "OAI21x1": [(0, 1)],
             "AOI22x1": [(0, 1), (2, 3)], "OAI22x1": [(0, 1), (2, 3)], "INV": []}
# The changed registers' own spare group.
HOME_GROUP = "u_csr"
SPARE_NAME = re.compile(r"^spare_(.+)_(\d+)_([A-Za-z0-9]+)$")
# Decode choice: the delay of one spare gate at SS, the weight of a cell against time, and how many of the
# earliest factors are tried three at a time (ps).
GATE_DELAY = 45
CELL_WEIGHT = 50
TRIPLE_FACTORS = 40
PLAN_STEP = 50
# A released net of more loads than this is tapped through a spare buffer.
ISOLATE_LOADS = 8
# Delay that a tap adds to a released net: a pin, and a wire to the changed registers (ps, ps per um). A net
# is tapped only if its paths keep TAP_MARGIN ps of setup slack at SS after that.
TAP_PIN_DELAY = 5
TAP_WIRE_DELAY = 1.0
TAP_MARGIN = 30
# A patch net that drives more pins than this gets an INVx2 rather than an INVx1.
STRONG_LOADS = 6


def exhaustive_words(count):
    """Bit-parallel values of count inputs that together take every combination once."""
    size = 1 << count
    mask = (1 << size) - 1
    words = []
    for index in range(count):
        block = 1 << index
        word, width = ((1 << block) - 1) << block, 2 * block
        while width < size:
            word |= word << width
            width *= 2
        words.append(word & mask)
    return words, mask


def popcount(value):
    return value.bit_count()


# EVALUATION
class Evaluator(Simulator):
    """Values of nets from leaf values, where chosen input pins may read other values than their nets."""

    def values(self, targets, leaf_value, mask, overrides=None, cuts=None):
        structure = self.structure
        netlist = structure.netlist
        overrides = overrides or {}
        cuts = cuts or {}
        values = {}
        stack = list(targets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net in cuts:
                values[net] = cuts[net]
                stack.pop()
                continue
            key = leaf_key(structure, net)
            if key is not None:
                values[net] = leaf_value(key)
                stack.pop()
                continue
            instance, pin = structure.driver[net]
            master, _ = netlist.instances[instance]
            inputs = [(name, source) for name, source in structure.inputs_of(instance)
                      if (instance, name) not in overrides]
            missing = [source for _, source in inputs if source not in values]
            if missing:
                stack.extend(missing)
                continue
            pins = {name: values[source] for name, source in inputs}
            for (owner, name), value in overrides.items():
                if owner == instance:
                    pins[name] = value
            values[net] = self.function(master, pin)(pins, mask)
            stack.pop()
        return values


def supports(structure, index, nets=None):
    """{net: bit set of the leaves that its logic reads}, over a leaf index shared by the netlists."""
    result = {}
    for start in (nets if nets is not None else list(structure.driver) + sorted(structure.netlist.inputs)):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in result:
                stack.pop()
                continue
            key = leaf_key(structure, net)
            if key is not None:
                if key[0] == "const":
                    result[net] = 0
                else:
                    result[net] = 1 << index.setdefault(key, len(index))
                stack.pop()
                continue
            instance, _ = structure.driver[net]
            sources = [source for _, source in structure.inputs_of(instance)]
            missing = [source for source in sources if source not in result]
            if missing:
                stack.extend(missing)
                continue
            bits = 0
            for source in sources:
                bits |= result[source]
            result[net] = bits
            stack.pop()
    return result


def leaf_names(bits, keys):
    names = []
    position = 0
    while bits:
        if bits & 1:
            key = keys[position]
            names.append(key[1] if key[0] == "port" else f"{key[1]}/{key[2]}" if key[0] == "reg" else str(key))
        bits >>= 1
        position += 1
    return names


def bit_keys(bits, keys):
    return [keys[position] for position in range(bits.bit_length()) if bits >> position & 1]


# SMALL LOGIC ON SPARE TYPES
class Network:
    """Spare gates over pool nets: a list of (gate, [inputs]), where an input is a pool index or ('g', k)."""

    def __init__(self, gates, output):
        self.gates = gates
        self.output = output

    @property
    def cost(self):
        return len(self.gates)

    @property
    def depth(self):
        levels = []
        for _, inputs in self.gates:
            levels.append(1 + max([levels[value[1]] for value in inputs if isinstance(value, tuple)], default=0))
        return levels[-1] if levels else 0


def gates_over(sources, mask, gates=GATES):
    """Every gate whose inputs are drawn from sources [(table, id)]: [(table, gate, [ids])]."""
    out = []
    for gate, (pins, function) in gates.items():
        for chosen in itertools.product(range(len(sources)), repeat=len(pins)):
            if any(chosen[a] > chosen[b] for a, b in SYMMETRIC[gate]):
                continue
            if len(pins) > 1 and len(set(chosen)) < len(pins):
                continue
            table = function(*[sources[k][0] for k in chosen], mask)
            out.append((table, gate, [sources[k][1] for k in chosen]))
    return out


PREFERENCE = {"INV": 0, "NAND2x1": 1, "NOR2x1": 1, "AOI21x1": 2, "OAI21x1": 2, "AOI22x1": 3, "OAI22x1": 3}
# Gate types that the home group has run out of weigh this much more, so that a network of the same size
# in other types keeps the patch in the group.
SCARCE_WEIGHT = 10
preference = dict(PREFERENCE)
synthesized = {}


def synthesize(pool_values, target, care, max_cost=3):
    """The cheapest network of spare gates whose output equals target wherever care is set.

    pool_values, target and care are truth tables over the pool's combinations. Networks grow by levels:
    one gate, a gate on a one-gate network, then a small gate on two networks or on a two-gate one. Ties go
    to the more common gates."""
    key = (tuple(pool_values), target, care, max_cost, tuple(sorted(preference.items())))
    if key not in synthesized:
        synthesized[key] = search_network(pool_values, target, care, max_cost)
    return synthesized[key]


def search_network(pool_values, target, care, max_cost):
    size = len(pool_values)
    mask = (1 << (1 << size)) - 1

    def fits(table):
        return (table ^ target) & care == 0

    for index, table in enumerate(pool_values):
        if fits(table):
            return Network([], index)
    best = {}

    def consider(table, cost, weight, steps):
        if table not in best or (cost, weight) < best[table][:2]:
            best[table] = (cost, weight, steps)

    def answer(cost):
        matches = [entry for table, entry in best.items() if entry[0] == cost and fits(table)]
        return build_network(min(matches, key=lambda entry: entry[1])[2]) if matches else None

    def identity(steps):
        return ("n", (steps[-1][0], tuple(steps[-1][1])))

    base = [(table, ("p", index)) for index, table in enumerate(pool_values)]
    for table, gate, inputs in gates_over(base, mask):
        consider(table, 1, preference[gate], [(gate, inputs)])
    found = answer(1)
    if found or max_cost < 2:
        return found
    first = [(table, entry) for table, entry in best.items() if entry[0] == 1]
    for inner, (_, weight, steps) in first:
        for table, gate, inputs in gates_over(base + [(inner, identity(steps))], mask):
            if identity(steps) in inputs:
                consider(table, 2, weight + preference[gate], steps + [(gate, inputs)])
    found = answer(2)
    if found or max_cost < 3:
        return found
    small = {gate: GATES[gate] for gate in ("INV", "NAND2x1", "NOR2x1")}
    second = [(table, entry) for table, entry in best.items() if entry[0] == 2]
    for inner, (_, weight, steps) in second:
        for table, gate, inputs in gates_over(base + [(inner, identity(steps))], mask, small):
            if identity(steps) in inputs:
                consider(table, 3, weight + preference[gate], steps + [(gate, inputs)])
    for (table_a, (_, weight_a, steps_a)), (table_b, (_, weight_b, steps_b)) in itertools.combinations(first, 2):
        for table, gate, inputs in gates_over([(table_a, identity(steps_a)), (table_b, identity(steps_b))], mask, small):
            if len(inputs) == 2:
                consider(table, 3, weight_a + weight_b + preference[gate], steps_a + steps_b + [(gate, inputs)])
    return answer(3)


def build_network(steps):
    """A Network from steps (gate, inputs), each input ('p', pool index) or ('n', an earlier step)."""
    gates = []
    position = {}
    for gate, inputs in steps:
        key = (gate, tuple(inputs))
        if key in position:
            continue
        resolved = [value if kind == "p" else ("g", position[value]) for kind, value in inputs]
        position[key] = len(gates)
        gates.append((gate, resolved))
    return Network(gates, ("g", len(gates) - 1))


# PATCH
class Builder:
    """New logic on spare types, as abstract cells whose inputs are routed nets or earlier patch nets."""

    def __init__(self):
        self.cells = []  # [gate, [input nets], output net, purpose]
        self.values = {}  # patch net: values over the search patterns
        self.count = 0

    def new_net(self, name=None):
        self.count += 1
        return name or f"eco12_n{self.count}"

    def add(self, network, pool, pool_values, mask, purpose, name):
        """Adds a network's gates over pool nets; gives the net of its output."""
        if not isinstance(network.output, tuple):
            return pool[network.output]
        nets = []
        for number, (gate, inputs) in enumerate(network.gates):
            sources = [pool[value] if not isinstance(value, tuple) else nets[value[1]] for value in inputs]
            last = number == len(network.gates) - 1
            output = self.new_net(name if last else None)
            function = {**GATES, **BUFFER}[gate][1]
            self.values[output] = function(*[pool_values[source] for source in sources], mask)
            pool_values[output] = self.values[output]
            self.cells.append([gate, sources, output, purpose])
            nets.append(output)
        return nets[-1]


def pool_tables(pool, values, target, mask, patterns=None):
    """Truth tables of pool nets over their own combinations, the care set (combinations that occur) and the
    target, or None where the target is no function of the pool. Patterns, where given, are the only search
    patterns on which the target counts."""
    size = len(pool)
    tables = [0] * size
    care = 0
    table = 0
    for combo in range(1 << size):
        selected = mask if patterns is None else patterns & mask
        for index, net in enumerate(pool):
            selected &= values[net] if combo >> index & 1 else ~values[net]
        if not selected:
            continue
        care |= 1 << combo
        ones = selected & target
        if ones and ones != selected:
            return None
        if ones:
            table |= 1 << combo
    for index in range(size):
        tables[index] = sum(1 << combo for combo in range(1 << size) if combo >> index & 1)
    return tables, table, care


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout, for places")
    parser.add_argument("--spares", required=True, help="spare group boxes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", help="record of the spare cells used")
    parser.add_argument("--arrivals", help="latest arrival and setup slack of each net of the released layout at SS")
    parser.add_argument("--check", action="store_true",
                        help="prove the given patch file against the new netlist and write nothing")
    parser.add_argument("--swap", help="INSTANCE:PIN:PIN, two inputs whose nets trade places before the proof")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions = pin_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    old = Structure(Netlist(arguments.old), directions)
    new = Structure(Netlist(arguments.new), directions)
    routed = Structure(Netlist(arguments.routed), directions)
    report = []

    try:
        changed, condition = find_changes(old, new, routed, functions, report)
    except SystemExit:
        with open(arguments.report, "w") as out:
            out.write("\n".join(report) + "\n")
        raise
    if arguments.check:
        records = [line.split() for line in open(arguments.patch) if line.strip() and not line.startswith("#")]
        if arguments.swap:
            instance, first, second = arguments.swap.split(":")
            lines = [record for record in records if record[0] == "connect" and record[1] == instance
                     and record[2] in (first, second)]
            if len(lines) != 2:
                raise SystemExit(f"spare_eco: {arguments.swap} names no two connections of the patch")
            lines[0][3], lines[1][3] = lines[1][3], lines[0][3]
    else:
        records, used = build_patch(new, routed, functions, changed, condition, arguments, report)
    try:
        prove(new, routed, functions, changed, condition, records, report)
    except SystemExit:
        print("\n".join(line for line in report if line.startswith("proof") or "DIFFERS" in line))
        if not arguments.check:
            with open(arguments.report, "w") as out:
                out.write("\n".join(report) + "\n")
        raise

    if arguments.check:
        print("\n".join(report[-len(changed) - 1:]))
        return
    with open(arguments.patch, "w") as out:
        out.write("# Generated by flow/spare_eco.py from the two synthesized netlists. Do not edit.\n")
        out.write("\n".join(" ".join(record) for record in records) + "\n")
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    with open(arguments.used, "w") as out:
        out.write("# Generated by flow/spare_eco.py. Do not edit.\n")
        out.write("\n".join(used) + "\n")
    print(f"spare_eco: {len(changed)} endpoints changed, {sum(1 for r in records if r[0] == 'spare')} spare cells used")


# CHANGED ENDPOINTS
def find_changes(old, new, routed, functions, report):
    index = {}
    old_support = supports(old, index)
    new_support = supports(new, index)
    keys = {position: key for key, position in index.items()}
    old_evaluator, new_evaluator = Evaluator(old, functions), Evaluator(new, functions)

    # Random patterns in three biases: each input is 1 with probability 1/2, 1/32 and 31/32.
    generator = random.Random(SEED)
    mask = (1 << PATTERN_BITS) - 1
    pattern_sets = []
    for bias in (None, 5, -5):
        leaf_values = {}

        def random_value(key, leaf_values=leaf_values, bias=bias):
            if key[0] == "const":
                return mask if key[1] == "1" else 0
            if key not in leaf_values:
                if bias is None:
                    word = generator.getrandbits(PATTERN_BITS)
                else:
                    word = mask
                    for _ in range(abs(bias)):
                        word &= generator.getrandbits(PATTERN_BITS)
                    if bias < 0:
                        word = ~word & mask
                leaf_values[key] = word
            return leaf_values[key]
        pattern_sets.append(random_value)

    old_points, new_points = old.endpoints(), new.endpoints()
    wide = [(point, net) for point, net in new_points.items() if point in old_points]
    simulated = []
    for leaf_value in pattern_sets:
        old_values = old_evaluator.values([old_points[point] for point, _ in wide], leaf_value, mask)
        new_values = new_evaluator.values([net for _, net in wide], leaf_value, mask)
        simulated.append((old_values, new_values))

    changed, unproved = [], []
    counts = {"exhaustive": 0, "exhaustive despite other inputs": 0, "random": 0}
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append((point, net, "new"))
            continue
        old_net = old_points[point]
        old_bits, new_bits = old_support.get(old_net, 0), new_support.get(net, 0)
        union = old_bits | new_bits
        width = popcount(union)
        other = old_bits != new_bits
        if width <= (CUT_INPUTS if other else PROOF_INPUTS):
            leaves = bit_keys(union, keys)
            words, full = exhaustive_words(len(leaves))
            value = dict(zip(leaves, words))

            def exhaustive_value(key):
                return (full if key[1] == "1" else 0) if key[0] == "const" else value[key]
            equal = old_evaluator.values([old_net], exhaustive_value, full)[old_net] == \
                new_evaluator.values([net], exhaustive_value, full)[net]
            if equal:
                counts["exhaustive despite other inputs" if other else "exhaustive"] += 1
                continue
            changed.append((point, net, f"differs in an exhaustive comparison of its {width} inputs"))
            continue
        if other:
            # Inputs read by one side alone take every combination, the rest random, sparse and dense.
            gained = bit_keys(new_bits & ~old_bits, keys)
            lost = bit_keys(old_bits & ~new_bits, keys)
            differs = []
            if len(gained) + len(lost) <= DIFFERENCE_INPUTS:
                for bias in (None, 5, -5):
                    leaf_value, full = difference_patterns(gained + lost, bias, generator)
                    if old_evaluator.values([old_net], leaf_value, full)[old_net] != \
                            new_evaluator.values([net], leaf_value, full)[net]:
                        differs.append({None: "random", 5: "sparse", -5: "dense"}[bias])
            names = leaf_names(new_bits & ~old_bits, keys)
            text = f"reads {len(gained)} inputs more and {len(lost)} fewer ({width} in all)"
            if names:
                text += ": " + ", ".join(names[:16]) + (" ..." if len(names) > 16 else "")
            if differs or len(gained) + len(lost) > DIFFERENCE_INPUTS:
                how = f"differs on every combination of them with {' and '.join(differs)} others" if differs \
                    else "too many to combine"
                changed.append((point, net, f"{text}, {how}"))
            else:
                unproved.append((point, f"{text}, equal on every combination of them with random, sparse and "
                                        f"dense others"))
            continue
        differs = [name for name, (old_values, new_values) in zip(("random", "sparse", "dense"), simulated)
                   if old_values[old_net] != new_values[net]]
        if differs:
            changed.append((point, net, f"simulates differently on the {' and '.join(differs)} patterns"))
            continue
        counts["random"] += 1
    dropped = sorted(point for point in old_points if point not in new_points)

    report.append(f"endpoints: {len(new_points)}")
    report.append(f"  proved equal exhaustively (up to {PROOF_INPUTS} inputs): {counts['exhaustive']}")
    report.append(f"  proved equal exhaustively although they read other inputs: "
                  f"{counts['exhaustive despite other inputs']}")
    report.append(f"  equal on {3 * PATTERN_BITS} random, sparse and dense patterns (same inputs, wider cones): "
                  f"{counts['random']}")
    report.append(f"  read other inputs, too wide to prove, equal on patterns that combine those inputs "
                  f"(left to the equivalence check): {len(unproved)}")
    for (instance, pin), reason in unproved:
        report.append(f"    {instance}/{pin}: {reason}")
    report.append(f"endpoints changed: {len(changed)}")
    for (instance, pin), _, reason in changed:
        report.append(f"  {instance}/{pin}: {reason}")
    report.append(f"endpoints of the old netlist that the new one lacks: {len(dropped)}")
    if dropped:
        raise SystemExit("spare_eco: the new netlist lacks endpoints of the old one: not handled")
    if not changed:
        raise SystemExit("spare_eco: no endpoint changed")
    if any(reason == "new" for _, _, reason in changed):
        raise SystemExit("spare_eco: new registers need more than spare logic: not handled")
    for (instance, pin), _, _ in changed:
        if instance == "port" or instance not in routed.netlist.instances:
            raise SystemExit(f"spare_eco: changed endpoint {instance}/{pin} is not a routed register pin")

    condition = find_condition(new, routed, functions, changed, new_support, index, keys, report)
    return changed, condition


def difference_patterns(leaves, bias, generator, repeat=64):
    """Every combination of leaves, repeated over at least PATTERN_BITS patterns; other inputs biased."""
    words, block = exhaustive_words(len(leaves))
    width = block.bit_length()
    repeat = max(repeat, 1, PATTERN_BITS // width)
    size = width * repeat
    mask = (1 << size) - 1
    value = {}
    for key, word in zip(leaves, words):
        tiled = 0
        for _ in range(repeat):
            tiled = tiled << width | word
        value[key] = tiled

    def leaf_value(key):
        if key[0] == "const":
            return mask if key[1] == "1" else 0
        if key not in value:
            word = generator.getrandbits(size)
            if bias is not None:
                for _ in range(abs(bias) - 1):
                    word &= generator.getrandbits(size)
                if bias < 0:
                    word = ~word & mask
            value[key] = word
        return value[key]
    return leaf_value, mask


# CONDITION OF THE CHANGE
class Condition:
    """The new logic of every changed endpoint as condition ? target : released logic."""

    def __init__(self, net, polarity, leaves, targets):
        self.net = net  # net of the new netlist
        self.polarity = polarity  # 1 where the net itself is the condition, 0 where its complement is
        self.leaves = leaves  # leaf keys of the condition, few enough for exhaustive patterns
        self.targets = targets  # {endpoint: ('const', 0 or 1) or ('leaf', key)}


def condition_patterns(condition_leaves, seed, bias=None):
    """Every combination of the condition's inputs, repeated over CONDITION_PATTERN_BITS patterns, the other
    inputs random."""
    leaf_value, mask = difference_patterns(condition_leaves, bias, random.Random(seed),
                                           CONDITION_PATTERN_BITS >> len(condition_leaves))
    return leaf_value, mask


def find_condition(new, routed, functions, changed, new_support, index, keys, report):
    routed_support = supports(routed, index, [routed.netlist.instances[i][1][p] for (i, p), _, _ in changed])
    released = {point: routed.netlist.instances[point[0]][1][point[1]] for point, _, _ in changed}
    gained = 0
    for point, net, _ in changed:
        gained |= new_support[net] & ~routed_support[released[point]]
    if not gained:
        raise SystemExit("spare_eco: the changed endpoints read no new inputs: no condition to find")

    # Candidates: nets inside every changed cone that read some of the gained inputs.
    cones = []
    for _, net, _ in changed:
        cone, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in cone or leaf_key(new, current) is not None:
                continue
            cone.add(current)
            instance, _ = new.driver[current]
            stack.extend(source for _, source in new.inputs_of(instance))
        cones.append(cone)
    candidates = sorted((net for net in set.intersection(*cones)
                         if new_support[net] & gained == gained and popcount(new_support[net]) <= PROOF_INPUTS),
                        key=lambda net: (popcount(new_support[net]), net))

    new_evaluator, routed_evaluator = Evaluator(new, functions), Evaluator(routed, functions)
    for net in candidates:
        leaves = bit_keys(new_support[net], keys)
        leaf_value, mask = condition_patterns(leaves, SEED)
        value = new_evaluator.values([net], leaf_value, mask)[net]
        new_values = new_evaluator.values([n for _, n, _ in changed], leaf_value, mask)
        routed_values = routed_evaluator.values(list(released.values()), leaf_value, mask)
        for polarity in (1, 0):
            active = value if polarity else ~value & mask
            if not active:
                continue
            targets = {}
            for point, new_net, _ in changed:
                if (new_values[new_net] ^ routed_values[released[point]]) & ~active & mask:
                    break
                on = new_values[new_net] & active
                if on == 0:
                    targets[point] = ("const", 0)
                elif on == active:
                    targets[point] = ("const", 1)
                else:
                    found = None
                    for key in bit_keys(new_support[new_net], keys):
                        for invert in (0, 1):
                            word = leaf_value(key) ^ (mask if invert else 0)
                            if (word & active) == on:
                                found = ("leaf", key, invert)
                    if found is None:
                        break
                    targets[point] = found
            else:
                report.append(f"condition: {'' if polarity else 'not '}{net} of the new netlist "
                              f"({len(leaves)} inputs: {', '.join(leaf_names(new_support[net], keys))})")
                for point, _, _ in changed:
                    target = targets[point]
                    text = str(target[1]) if target[0] == "const" else \
                        ("not " if target[2] else "") + leaf_names(1 << index[target[1]], keys)[0]
                    report.append(f"  {point[0]}/{point[1]}: condition ? {text} : released logic")
                return Condition(net, polarity, leaves, targets)
    raise SystemExit("spare_eco: no net of the new netlist gives the condition of the change")


# PATCH SEARCH
def read_arrivals(path):
    """{net: latest arrival in ps} and {net: worst setup slack in ps} from the released layout, or nothing
    without a file. A net that no path constrains has infinite slack."""
    arrival, slack = {}, {}
    if path:
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                net, value, room = line.split()
                arrival[net] = float(value)
                slack[net] = float("inf") if room == "none" else float(room)
    return arrival, slack


def build_patch(new, routed, functions, changed, condition, arguments, report):
    new_evaluator, routed_evaluator = Evaluator(new, functions), Evaluator(routed, functions)
    released = {point: routed.netlist.instances[point[0]][1][point[1]] for point, _, _ in changed}
    spare_nets = {pins.get(pin) for name, (master, pins) in routed.netlist.instances.items()
                  if name.startswith("spare_") for pin in pins}

    # Search patterns: every combination of the condition's inputs, the rest random.
    index = {}
    routed_support = supports(routed, index)
    condition_bits = 0
    for key in condition.leaves:
        condition_bits |= 1 << index.setdefault(key, len(index))
    leaf_value, mask = condition_patterns(condition.leaves, SEED + 1)
    value = new_evaluator.values([condition.net], leaf_value, mask)[condition.net]
    clear = value if condition.polarity else ~value & mask

    # DECODE
    # Routed nets that read only the condition's inputs and are constant wherever it holds are its factors.
    local = [net for net, bits in routed_support.items()
             if bits and bits & ~condition_bits == 0 and net not in spare_nets]
    local_values = routed_evaluator.values(local, leaf_value, mask)
    for net in local:
        key = leaf_key(routed, net)
        if key is not None:
            local_values[net] = leaf_value(key)
    # Ports are left out, because they reach the logic through their own buffers.
    factors = [net for net in local if local_values[net] & clear in (0, clear) and net not in routed.netlist.inputs]
    arrival, slack = read_arrivals(arguments.arrivals)
    latest = max(arrival.values(), default=0.0)

    # A tapped factor gets a pin and a wire to the spare cells, which slow its released paths. Its arrival at
    # the decode counts that wire, and a factor whose paths would keep less than TAP_MARGIN is not tapped.
    points = [point[0] for point, _, _ in changed]
    drivers = {net: routed.driver[net][0] for net in factors if net in routed.driver}
    places, units = read_places(arguments.def_file, points + list(drivers.values()))
    home = [sum(places[name][axis] for name in points if name in places) / max(1, sum(name in places for name in points))
            for axis in (0, 1)]

    def tap_delay(net):
        place = places.get(drivers.get(net))
        if place is None:
            return TAP_PIN_DELAY
        return TAP_PIN_DELAY + TAP_WIRE_DELAY * (abs(place[0] - home[0]) + abs(place[1] - home[1])) / units

    if slack:
        tapped = [net for net in factors if slack.get(net, 0.0) - tap_delay(net) >= TAP_MARGIN]
        report.append(f"decode factors: {len(factors)}, of which {len(factors) - len(tapped)} would keep under "
                      f"{TAP_MARGIN} ps of slack once tapped")
        factors = tapped
    # A factor tapped through a spare buffer (see ISOLATE_LOADS) is ready one gate later, for one more cell.
    isolated = {net for net in factors if len(routed.loads.get(net, [])) > ISOLATE_LOADS}
    arrival = dict(arrival)
    for net in factors:
        arrival[net] = arrival.get(net, latest) + tap_delay(net) + (GATE_DELAY if net in isolated else 0)
    factors.sort(key=lambda net: (arrival.get(net, latest), len(routed.loads.get(net, [])), net))

    # The decode that is ready first wins, each spare cell counting as CELL_WEIGHT ps.
    found = []
    for size in (1, 2, 3):
        for group in itertools.combinations(factors[:TRIPLE_FACTORS] if size == 3 else factors, size):
            tables = pool_tables(list(group), local_values, clear, mask)
            if tables is None:
                continue
            pool_values, target, care = tables
            for polarity_target in (target, ~target & ((1 << (1 << size)) - 1)):
                network = synthesize(pool_values, polarity_target, care, max_cost=2)
                if network is None:
                    continue
                ready = max(arrival.get(net, latest) for net in group) + GATE_DELAY * network.depth
                loads = sum(len(routed.loads.get(net, [])) for net in group)
                cells = network.cost + len(isolated.intersection(group))
                found.append((ready + CELL_WEIGHT * cells, loads, group, network, polarity_target == target,
                              ready))
    # Wider decodes: an AND of factors that are ready by a given time, each taking out the most cases where
    # the condition does not hold, built as a tree of NAND2 and NOR2.
    for deadline in sorted({arrival.get(net, latest) for net in factors}):
        early = [net for net in factors if arrival.get(net, latest) <= deadline]
        chosen = and_cover(early, local_values, clear, mask)
        if chosen is None or len(chosen) < 3:
            continue
        network, positive = and_tree([local_values[net] & clear == clear for net in chosen])
        ready = max(arrival.get(net, latest) for net in chosen) + GATE_DELAY * network.depth
        loads = sum(len(routed.loads.get(net, [])) for net in chosen)
        cells = network.cost + len(isolated.intersection(chosen))
        found.append((ready + CELL_WEIGHT * cells, loads, tuple(chosen), network, positive, ready))
    if not found:
        raise SystemExit("spare_eco: the condition is no function of the routed nets tried")
    found.sort(key=lambda entry: entry[:3])
    report.append("decodes (score, ready at SS, factors):")
    listed = []
    for entry in found:
        if entry[2] not in listed and len(listed) < 6:
            listed.append(entry[2])
            report.append(f"  {entry[0]:6.0f} {entry[5]:6.0f}  {', '.join(entry[2])}")
    decode = found[0]

    # What the home group has left once the decode is built steers the choice between networks of one size.
    left = {}
    for instance, (master, pins) in routed.netlist.instances.items():
        match = SPARE_NAME.match(instance)
        if match and match.group(1) == HOME_GROUP and all(net == f"spare_{HOME_GROUP}_tie_low" for pin, net in pins.items()
                                                          if routed.directions[master][pin] != "output"):
            kind = match.group(3)
            kind = "INV" if kind.startswith("INV") else kind
            left[kind] = left.get(kind, 0) + 1
    for gate, _ in decode[3].gates:
        left[gate] = left.get(gate, 0) - 1
    for gate in PREFERENCE:
        preference[gate] = PREFERENCE[gate] + (SCARCE_WEIGHT if left.get(gate, 0) <= 0 else 0)
    report.append(f"decode: {', '.join(decode[2])} ({decode[3].cost} spare cells"
                  + (f", ready at about {decode[5]:.0f} ps at SS)" if arrival else ")"))

    # Rectification candidates are evaluated on patterns that also vary the released logic's inputs.
    leaf_value, mask = condition_patterns(condition.leaves, SEED + 2)
    value = new_evaluator.values([condition.net], leaf_value, mask)[condition.net]
    clear = value if condition.polarity else ~value & mask

    def routed_value(nets, overrides=None):
        result = routed_evaluator.values(nets, leaf_value, mask, overrides)
        for net in nets:
            key = leaf_key(routed, net)
            if key is not None:
                result[net] = leaf_value(key)
        return result

    def target_value(point):
        target = condition.targets[point]
        if target[0] == "const":
            return mask if target[1] else 0
        return leaf_value(target[1]) ^ (mask if target[2] else 0)

    # Released nets that give each target leaf, so that a target may be wired from the layout.
    target_nets = {}
    for point, target in condition.targets.items():
        if target[0] == "leaf":
            _, key, invert = target
            wanted = leaf_value(key) ^ (mask if invert else 0)
            cone = routed_cone(routed, released[point])
            for net in sorted(cone | {routed.netlist.instances[key[1]][1][key[2]]}):
                if routed_value([net])[net] == wanted:
                    target_nets[point] = net
                    break
            else:
                raise SystemExit(f"spare_eco: no routed net gives the target of {point[0]}/{point[1]}")

    released_values = routed_value(list(released.values()))

    def plan(rectified):
        """Spare cells for a plan: rectified nets as (net, loads, constant), each endpoint fixed otherwise."""
        builder = Builder()
        values = dict(routed_value(list(decode[2])))
        _, _, group, network, positive, _ = decode
        # A tapped net that already drives more than ISOLATE_LOADS pins gives the patch its value through a
        # spare buffer, so that the released paths through it see one short load only.
        pool = []
        for net in group:
            if len(routed.loads.get(net, [])) > ISOLATE_LOADS:
                net = builder.add(Network([("BUF", [0])], ("g", 0)), [net], values, mask, f"{net} isolated", None)
            pool.append(net)
        name = "eco12_clear" if positive else "eco12_clear_n"
        decode_net = builder.add(network, pool, values, mask, "condition" if positive else "condition, inverted",
                                 name)
        values.update(builder.values)
        literals = [decode_net]
        moves = []
        rectified_nets = []
        for net, loads, constant, partner in rectified:
            for subject, value in ((partner, 1 - constant), (net, constant)):
                if subject is None:
                    continue
                for other in (net, partner):
                    if other and other not in values:
                        values[other] = routed_value([other])[other]
                goal = clear * value | (~clear & mask & values[subject])
                pool = [subject] + literals + rectified_nets + [other for other in (net, partner) if other]
                pool = list(dict.fromkeys(pool))[:5]
                # A net of many loads is driven by an inverter, which takes an INVx2.
                heavy = len(loads[subject]) > STRONG_LOADS
                tables = pool_tables(pool, values, ~goal & mask if heavy else goal, mask)
                network = synthesize(*tables) if tables else None
                if network is None:
                    return None
                purpose = f"{subject} held at {value} by the condition"
                name = f"eco12_{subject.strip('_')}"
                output = builder.add(network, pool, values, mask, purpose, None if heavy else name)
                if heavy:
                    output = builder.add(Network([("INV", [0])], ("g", 0)), [output], values, mask, purpose, name)
                rectified_nets.append(output)
                literals = condition_literals(builder, clear, mask)
                if output != subject:
                    for instance, pin in loads[subject]:
                        moves.append((instance, pin, output))
        patched = routed_value(list(released.values()),
                               {(instance, pin): values[output] for instance, pin, output in moves})
        for point, _, _ in changed:
            net = released[point]
            wanted = target_value(point)
            goal = clear & wanted | (~clear & mask & released_values[net])
            if patched[net] == goal:
                continue
            if fix_at_driver(point, net, goal, builder, values, moves, literals):
                continue
            values[net] = patched[net]
            pool = [net] + literals + ([target_nets[point]] if point in target_nets else [])
            if point in target_nets:
                values[target_nets[point]] = routed_value([target_nets[point]])[target_nets[point]]
            tables = pool_tables(pool, values, goal, mask)
            network = synthesize(*tables) if tables else None
            if network is None:
                return None
            output = builder.add(network, pool, values, mask, f"{point[0]}/{point[1]} under the condition",
                                 f"eco12_{point[0].split('$')[0].replace('.', '_').replace('[', '_').replace(']', '')}")
            moves.append((point[0], point[1], output))
        return builder, moves

    def fix_at_driver(point, net, goal, builder, values, moves, literals):
        """Rectifies one input pin of the gate that drives a changed endpoint, rather than adding gates after
        it, so that the released paths through that gate keep their length. The gate's other pins read their
        released nets again where the plan moved them. Only a pin whose new logic is ready before the gate's
        latest other input is taken. Gives whether the endpoint was fixed so."""
        if net not in routed.driver or len(routed.loads.get(net, [])) != 1:
            return False
        driver, _ = routed.driver[net]
        master, _ = routed.netlist.instances[driver]
        if is_sequential(master) or driver.startswith("spare_"):
            return False
        inputs = routed.inputs_of(driver)
        kept = [move for move in moves if move[0] != driver]
        base = {(instance, pin): values[output] for instance, pin, output in kept}
        extra = [target_nets[point]] if point in target_nets else []
        for other in extra:
            values.setdefault(other, routed_value([other])[other])
        best = None
        for pin, source in inputs:
            outputs = []
            for constant in (0, mask):
                overrides = dict(base)
                overrides[(driver, pin)] = constant
                outputs.append(routed_value([net], overrides)[net])
            low, high = outputs
            if (low ^ goal) & (high ^ goal):
                continue
            patterns = low ^ high
            required = ~(high ^ goal) & mask
            values.setdefault(source, routed_value([source])[source])
            pool = list(dict.fromkeys([source] + literals + extra))[:5]
            tables = pool_tables(pool, values, required, mask, patterns)
            network = synthesize(*tables) if tables else None
            if network is None or not isinstance(network.output, tuple):
                continue
            inputs_ready = [decode[5] if net_name in builder.values else arrival.get(net_name, latest)
                            for net_name in pool]
            ready = max(inputs_ready) + GATE_DELAY * network.depth
            others = max((arrival.get(other, latest) for other_pin, other in inputs if other_pin != pin),
                         default=0.0)
            if ready > others:
                continue
            if best is None or (network.cost, ready) < best[:2]:
                best = (network.cost, ready, pin, pool, network)
        if best is None:
            return False
        _, _, pin, pool, network = best
        output = builder.add(network, pool, values, mask, f"{driver}/{pin} for {point[0]}/{point[1]} under the condition",
                             f"eco12_{point[0].split('$')[0].replace('.', '_').replace('[', '_').replace(']', '')}_{pin}")
        moves[:] = kept + [(driver, pin, output)]
        return True

    plans = [("at each endpoint", plan([]))]

    # Shared nets of the released logic: a net, or a net and its complement, that every changed endpoint
    # reads, whose loads feed changed endpoints alone, and which decides the endpoints when held constant.
    union = set()
    for net in released.values():
        union |= routed_cone(routed, net)
    changed_points = {point for point, _, _ in changed}
    reaches = {}
    for net in sorted(union):
        loads = []
        for instance, pin in routed.loads.get(net, []):
            output = first_output(routed, instance)
            inside = output is not None and routed.netlist.instances[instance][1].get(output) in union
            if (instance, pin) in changed_points or (inside and not is_sequential(routed.netlist.instances[instance][0])):
                loads.append((instance, pin))
        sequential = [instance for instance, _ in loads if is_sequential(routed.netlist.instances[instance][0])]
        logic = [instance for instance, _ in loads if instance not in sequential]
        if loads and all(only_changed(routed, instance, changed_points) for instance in logic):
            reaches[net] = loads
    values_union = routed_value(sorted(reaches))
    entries = []
    for net in sorted(reaches):
        if leaf_key(routed, net) is not None:
            continue
        partners = [None] + [other for other in sorted(reaches) if other != net
                             and values_union[other] == ~values_union[net] & mask]
        for partner in partners[:2]:
            for constant in (0, 1):
                overrides = {pin: (mask if constant else 0) for pin in reaches[net]}
                if partner:
                    overrides.update({pin: (0 if constant else mask) for pin in reaches[partner]})
                loads = {net: reaches[net]}
                if partner:
                    loads[partner] = reaches[partner]
                entries.append(((net, loads, constant, partner), overrides))

    # One net, a net and its complement, or two such pairs, held by the condition at the loads that lead to the
    # changed endpoints alone.
    def name_of(entry):
        net, _, constant, partner = entry
        return f"{net}" + (f" and {partner}" if partner else "") + f" held at {constant}" + \
            (f" and {1 - constant}" if partner else "")
    paired = [entry for entry in entries if entry[0][3]]
    combinations = [[entry] for entry in entries] + \
        [[first, second] for first, second in itertools.combinations(paired, 2)
         if not {first[0][0], first[0][3]} & {second[0][0], second[0][3]}]
    for combination in combinations:
        overrides = {}
        for _, pins in combination:
            overrides.update(pins)
        forced = routed_value(list(released.values()), overrides)
        decided = [point for point in released if forced[released[point]] & clear == target_value(point) & clear]
        if len(decided) < 2:
            continue
        result = plan([entry for entry, _ in combination])
        if result is not None:
            plans.append(("at " + ", ".join(name_of(entry) for entry, _ in combination), result))
    plans = [(name, result) for name, result in plans if result is not None]
    if not plans:
        raise SystemExit("spare_eco: no plan maps onto spare cells")

    # The plan whose endpoints are ready first wins, in steps of PLAN_STEP ps, then the one of fewer cells.
    ready = {}
    for name, (builder, moves) in plans:
        ready[name] = estimate_ready(routed, builder, moves, released, arrival, latest, decode[5])
    plans.sort(key=lambda entry: (int(ready[entry[0]] // PLAN_STEP), len(entry[1][0].cells), len(entry[1][1])))
    report.append("plans (spare cells, pins moved, estimated latest endpoint arrival at SS):")
    for name, (builder, moves) in plans[:10]:
        report.append(f"  {len(builder.cells):3d} {len(moves):3d} {ready[name]:7.0f}  {name}")
    name, (builder, moves) = plans[0]
    report.append(f"chosen: {name}")
    return assign_spares(routed, builder, moves, decode, arguments, report)


def and_cover(factors, values, clear, mask):
    """Factors whose literals AND to the condition, each chosen to take out the most cases left, or None."""
    current, chosen = mask, []
    while current != clear:
        best, best_left = None, current
        for net in factors:
            literal = values[net] if values[net] & clear == clear else ~values[net] & mask
            left = current & literal
            if popcount(left) < popcount(best_left):
                best, best_left = net, left
        if best is None:
            return None
        chosen.append(best)
        current = best_left
    return chosen


def and_tree(positive):
    """A network of NAND2 and NOR2 that ANDs pool literals, where positive[k] says whether pool net k is the
    literal or its complement. Gives the network and whether its output is the AND (else its complement)."""
    gates = []
    # Each entry: (input, polarity), polarity 1 where the entry carries the literal itself.
    level = [(index, 1 if sign else 0) for index, sign in enumerate(positive)]
    while len(level) > 1:
        ones = [entry for entry in level if entry[1]]
        zeros = [entry for entry in level if not entry[1]]
        following = []
        for group, gate in ((ones, "NAND2x1"), (zeros, "NOR2x1")):
            while len(group) >= 2:
                first, second = group.pop(0), group.pop(0)
                gates.append((gate, [first[0], second[0]]))
                following.append((("g", len(gates) - 1), 0 if gate == "NAND2x1" else 1))
            if group:
                following.append(group.pop())
        if len(following) == len(level):
            # One literal of each polarity is left: invert the complement.
            entry = [item for item in following if not item[1]][0]
            gates.append(("INV", [entry[0]]))
            following.remove(entry)
            following.append((("g", len(gates) - 1), 1))
        level = following
    output, polarity = level[0]
    return Network(gates, output), bool(polarity)


def estimate_ready(routed, builder, moves, released, arrival, latest, decode_ready):
    """The latest arrival at a changed endpoint, from the released arrivals, GATE_DELAY for each spare gate
    and each released gate between a moved pin and its endpoint."""
    ready = {}
    for gate, inputs, output, purpose in builder.cells:
        if purpose.startswith("condition"):
            ready[output] = decode_ready
            continue
        ready[output] = GATE_DELAY + max(ready.get(net, arrival.get(net, latest)) for net in inputs)
    endpoints = set(released.values())
    levels = {}

    def levels_to_endpoint(instance):
        if instance in levels:
            return levels[instance]
        levels[instance] = 0
        master, pins = routed.netlist.instances[instance]
        if is_sequential(master):
            return 0
        deepest = 0
        for pin, net in pins.items():
            if net is None or routed.directions[master].get(pin) != "output":
                continue
            for load, _ in routed.loads.get(net, []):
                if not is_sequential(routed.netlist.instances[load][0]):
                    deepest = max(deepest, levels_to_endpoint(load))
        levels[instance] = deepest + 1
        return levels[instance]
    latest_ready = max((arrival.get(net, 0.0) for net in endpoints), default=0.0)
    for instance, _, net in moves:
        latest_ready = max(latest_ready, ready.get(net, latest) + GATE_DELAY * levels_to_endpoint(instance))
    return latest_ready


def condition_literals(builder, clear, mask):
    """Patch nets that carry the condition or its complement."""
    return [net for net, value in builder.values.items() if value in (clear, ~clear & mask)]


def first_output(structure, instance):
    master, pins = structure.netlist.instances[instance]
    for pin in pins:
        if structure.directions[master].get(pin) == "output":
            return pin
    return None


def routed_cone(structure, net):
    cone, stack = set(), [net]
    while stack:
        current = stack.pop()
        if current in cone:
            continue
        cone.add(current)
        if leaf_key(structure, current) is not None:
            continue
        instance, _ = structure.driver[current]
        stack.extend(source for _, source in structure.inputs_of(instance))
    return cone


def only_changed(structure, instance, changed_points):
    """Whether every endpoint that an instance's output reaches is a changed one."""
    stack, seen = [instance], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        master, pins = structure.netlist.instances[current]
        if is_sequential(master):
            continue
        for pin, net in pins.items():
            if net is None or structure.directions[master].get(pin) != "output":
                continue
            if net in structure.netlist.outputs:
                return False
            for load, load_pin in structure.loads.get(net, []):
                if is_sequential(structure.netlist.instances[load][0]):
                    if (load, load_pin) not in changed_points:
                        return False
                else:
                    stack.append(load)
    return True


# SPARE ASSIGNMENT
def read_places(path, names):
    """{instance: (x, y)} in DEF units for the named instances, and the units per um."""
    places, units = {}, 1000
    wanted = set(names)
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    places[name] = (int(match.group(2)), int(match.group(3)))
    return places, units


def assign_spares(routed, builder, moves, decode, arguments, report):
    groups = {}
    for line in open(arguments.spares):
        if line.startswith("#") or not line.strip():
            continue
        name, _, x_min, y_min, x_max, y_max = line.split()
        tag = name.replace("[", "_").replace("]", "").replace(".", "_")
        groups[tag] = (name, (float(x_min) + float(x_max)) / 2, (float(y_min) + float(y_max)) / 2)

    # Spares still free: every input on the group's tie net and no output used.
    free = {}
    for instance, (master, pins) in sorted(routed.netlist.instances.items()):
        match = SPARE_NAME.match(instance)
        if not match or match.group(1) not in groups:
            continue
        tag, _, cell = match.groups()
        inputs = [net for pin, net in pins.items() if routed.directions[master][pin] != "output"]
        outputs = [net for pin, net in pins.items() if routed.directions[master][pin] == "output" and net]
        if outputs or any(net != f"spare_{tag}_tie_low" for net in inputs):
            continue
        free.setdefault(tag, {}).setdefault(cell, []).append(instance)
    before = {tag: {cell: len(names) for cell, names in cells.items()} for tag, cells in free.items()}

    # Each cell's place is the mean of the released pins it connects to, then of its patch neighbours.
    loads = {}
    for gate, inputs, output, _ in builder.cells:
        for net in inputs:
            loads.setdefault(net, []).append(output)
    for instance, pin, net in moves:
        loads.setdefault(net, []).append(instance)
    neighbours = set()
    for gate, inputs, output, _ in builder.cells:
        for net in inputs:
            if net in routed.driver:
                neighbours.add(routed.driver[net][0])
    neighbours.update(instance for instance, _, _ in moves)
    places, units = read_places(arguments.def_file, neighbours)
    position = {}
    for _ in range(4):
        for gate, inputs, output, _ in builder.cells:
            points = []
            for net in inputs:
                if net in routed.driver and routed.driver[net][0] in places:
                    points.append(places[routed.driver[net][0]])
                elif net in position:
                    points.append(position[net])
            for load in loads.get(output, []):
                if load in places:
                    points.append(places[load])
                elif load in position:
                    points.append(position[load])
            if points:
                position[output] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    home = HOME_GROUP

    records, used = [], []
    used.append("# instance group function inputs output loads")
    assigned = {}
    notes = []
    for gate, inputs, output, purpose in builder.cells:
        load_count = len(loads.get(output, []))
        if gate == "INV":
            kinds = ["INVx2", "INVx1"] if load_count > STRONG_LOADS else ["INVx1", "INVx2"]
        elif gate == "BUF":
            kinds = ["BUFx2"]
        else:
            kinds = [gate]
        x, y = position.get(output, (0, 0))
        x, y = x / units, y / units
        ranked = sorted(groups, key=lambda tag: (tag != home, abs(groups[tag][1] - x) + abs(groups[tag][2] - y)))
        choice = None
        for tag in ranked:
            for kind in kinds:
                if free.get(tag, {}).get(kind):
                    choice = (tag, kind, free[tag][kind].pop(0))
                    break
            if choice:
                break
        if choice is None:
            raise SystemExit(f"spare_eco: no spare {kinds[0]} left for {output}")
        tag, kind, instance = choice
        if tag != home:
            taken = [name for name, (t, k) in assigned.items() if t == home and k == kind]
            reason = f"{groups[home][0]} has no {kind} left" + (f" ({', '.join(taken)} taken)" if taken else "")
            notes.append(f"{instance}: {reason}")
        assigned[instance] = (tag, kind)
        pins = {**GATES, **BUFFER}[gate][0]
        output_pin = "Y"
        records.append(("spare", instance))
        records.append(("net", output))
        for pin, net in zip(pins, inputs):
            records.append(("connect", instance, pin, net))
        records.append(("connect", instance, output_pin, output))
        function = f"{gate.replace('x1', '')}({', '.join(inputs)})"
        used.append(f"{instance} {groups[tag][0]} {output}={function} {','.join(inputs)} {output} {load_count}")
        report.append(f"spare {instance} ({groups[tag][0]}): {output} = {function}, {purpose}")
    for instance, pin, net in moves:
        records.append(("connect", instance, pin, net))
    used.append("# cells taken from another group than u_csr, and why")
    used.extend(f"#   {note}" for note in notes) if notes else used.append("#   none")
    used.append("# spares left after the patch: group NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 INVx1 INVx2 "
                "BUFx2 TIEHIx1 TIELOx1 SDFHx1")
    kinds = ["NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AOI22x1", "OAI22x1", "INVx1", "INVx2", "BUFx2",
             "TIEHIx1", "TIELOx1", "SDFHx1"]
    for tag, (name, _, _) in groups.items():
        counts = [len(free.get(tag, {}).get(kind, [])) for kind in kinds]
        used.append(f"#   {name:14s} " + " ".join(f"{count:d}" for count in counts))
    report.append(f"pins moved onto patch nets: {len(moves)}")
    return [list(record) for record in records], used


# PROOF
def apply_records(routed, records):
    """A copy of the routed netlist with the patch applied."""
    netlist = Netlist.__new__(Netlist)
    netlist.inputs, netlist.outputs, netlist.wires = routed.netlist.inputs, routed.netlist.outputs, set()
    netlist.instances = dict(routed.netlist.instances)
    for record in records:
        if record[0] == "connect":
            _, instance, pin, net = record
            if instance not in netlist.instances:
                raise SystemExit(f"spare_eco: no instance {instance}")
            master, pins = netlist.instances[instance]
            if pin not in routed.directions[master]:
                raise SystemExit(f"spare_eco: {instance} has no pin {pin}")
            pins = dict(pins)
            pins[pin] = net
            netlist.instances[instance] = (master, pins)
        elif record[0] not in ("net", "spare"):
            raise SystemExit(f"spare_eco: unread patch record {' '.join(record)}")
    return Structure(netlist, routed.directions)


def prove(new, routed, functions, changed, condition, records, report):
    patched = apply_records(routed, records)
    new_evaluator, patched_evaluator = Evaluator(new, functions), Evaluator(patched, functions)

    # Nets that equal the condition or its complement, proved over every combination of its inputs.
    words, full = exhaustive_words(len(condition.leaves))
    by_key = dict(zip(condition.leaves, words))

    def condition_value(key):
        if key[0] == "const":
            return full if key[1] == "1" else 0
        return by_key.get(key, None)
    clear = new_evaluator.values([condition.net], condition_value, full)[condition.net]
    if not condition.polarity:
        clear = ~clear & full

    def equal_cuts(structure, evaluator, nets):
        cuts = {}
        for net in nets:
            if net in structure.driver and leaf_key(structure, net) is None:
                leaves = collect_leaves(structure, net)
                if leaves and all(key in by_key for key in leaves):
                    value = evaluator.values([net], condition_value, full)[net]
                    if value == clear:
                        cuts[net] = 1
                    elif value == ~clear & full:
                        cuts[net] = 0
        return cuts

    new_cone = set()
    for _, net, _ in changed:
        new_cone |= routed_cone(new, net)
    new_cuts = equal_cuts(new, new_evaluator, sorted(new_cone))
    patch_nets = {record[1] for record in records if record[0] == "net"}
    patched_cuts = equal_cuts(patched, patched_evaluator, sorted(patch_nets))

    # Endpoints to prove: the changed ones, and every other one that a patch net or moved pin reaches.
    points = {point: net for point, net, _ in changed}
    reached = set()
    for record in records:
        if record[0] != "connect":
            continue
        instance, pin = record[1], record[2]
        if is_sequential(patched.netlist.instances[instance][0]):
            reached.add((instance, pin))
        else:
            reached |= reached_endpoints(patched, instance)
    for point in sorted(reached - set(points)):
        points[point] = routed.netlist.instances[point[0]][1][point[1]]
    reference = {point: (new, new_evaluator, net, new_cuts) if point in {p for p, _, _ in changed}
                 else (routed, Evaluator(routed, functions), net, {}) for point, net in points.items()}

    report.append(f"proof of {len(points)} endpoints ({len(changed)} changed, {len(points) - len(changed)} "
                  f"others that the patch reaches):")
    failed = []
    for point in sorted(points):
        structure, evaluator, net, cuts = reference[point]
        patched_net = patched.netlist.instances[point[0]][1][point[1]]
        method, equal = prove_one(structure, evaluator, net, cuts, patched, patched_evaluator, patched_net,
                                  patched_cuts, condition)
        report.append(f"  {point[0]}/{point[1]}: {'equal' if equal else 'DIFFERS'}, {method}")
        if not equal:
            failed.append(point)
    if failed:
        raise SystemExit(f"spare_eco: proof failed at {len(failed)} endpoints: "
                         + ", ".join(f"{i}/{p}" for i, p in failed[:4]))


def collect_leaves(structure, net, cuts=()):
    leaves, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in cuts:
            leaves.add(("cut",))
            continue
        key = leaf_key(structure, current)
        if key is not None:
            if key[0] != "const":
                leaves.add(key)
            continue
        instance, _ = structure.driver[current]
        stack.extend(source for _, source in structure.inputs_of(instance))
    return leaves


def reached_endpoints(structure, instance):
    points, stack, seen = set(), [instance], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        master, pins = structure.netlist.instances[current]
        for pin, net in pins.items():
            if net is None or structure.directions[master].get(pin) != "output":
                continue
            for load, load_pin in structure.loads.get(net, []):
                if is_sequential(structure.netlist.instances[load][0]):
                    points.add((load, load_pin))
                else:
                    stack.append(load)
    return points


def prove_one(reference, reference_evaluator, net, reference_cuts, patched, patched_evaluator, patched_net,
              patched_cuts, condition):
    """(method, equal) for one endpoint."""
    leaves = sorted(collect_leaves(reference, net) | collect_leaves(patched, patched_net))
    if len(leaves) <= PROOF_INPUTS:
        words, full = exhaustive_words(len(leaves))
        value = dict(zip(leaves, words))

        def leaf_value(key):
            return (full if key[1] == "1" else 0) if key[0] == "const" else value[key]
        equal = reference_evaluator.values([net], leaf_value, full)[net] == \
            patched_evaluator.values([patched_net], leaf_value, full)[patched_net]
        return f"exhaustive over {len(leaves)} inputs", equal

    # The condition as a free input: both sides read it only through nets proved equal to it.
    cut_leaves = sorted(collect_leaves(reference, net, reference_cuts) |
                        collect_leaves(patched, patched_net, patched_cuts))
    if reference_cuts and patched_cuts and len(cut_leaves) <= CUT_INPUTS:
        words, full = exhaustive_words(len(cut_leaves))
        value = dict(zip(cut_leaves, words))
        free = value.get(("cut",), 0)

        def leaf_value(key):
            return (full if key[1] == "1" else 0) if key[0] == "const" else value[key]
        reference_value = reference_evaluator.values(
            [net], leaf_value, full, cuts={n: free if p else ~free & full for n, p in reference_cuts.items()})[net]
        patched_value = patched_evaluator.values(
            [patched_net], leaf_value, full, cuts={n: free if p else ~free & full for n, p in patched_cuts.items()})[patched_net]
        return f"exhaustive over {len(cut_leaves)} inputs with the condition as a cut point", \
            reference_value == patched_value

    # Too wide: every combination of the condition's inputs with random, sparse and dense others.
    equal = True
    for number, bias in enumerate((None, 5, -5)):
        leaf_value, mask = condition_patterns(condition.leaves, SEED + 10 + number, bias)
        equal &= reference_evaluator.values([net], leaf_value, mask)[net] == \
            patched_evaluator.values([patched_net], leaf_value, mask)[patched_net]
    return f"{len(leaves)} inputs: every combination of the condition's inputs with random, sparse and dense " \
           f"others ({3 * CONDITION_PATTERN_BITS} patterns), not exhaustive", equal


if __name__ == "__main__":
    main()
