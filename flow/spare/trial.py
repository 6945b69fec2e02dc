#!/usr/bin/env python3
# ============================================================================
# trial.py : spare-cell rebuild of the STRIPS counter
# ============================================================================
"""Maps the STRIPS counter and its read terms onto free spare cells.

The map step reads release 1.3's final DEF and writes the connections that
swap the rebuilt logic in. The summary step prints the trial's figures.

Test notes: with --damage the map step gives one mapped gate another
function, and its own random comparison of the two cones must then fail.
"""

import argparse
import itertools
import json
import math
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
import logic_patch as patch  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
CUT_SIZE = 4
CUT_LIMIT = 40
PREFIX = "trial_"

# Rough stage delays at SS in ps, LVT, one load of a few fF. They only rank
# the mapper's choices; the routed timing is the judge.
STAGE_DELAY = {
    "INVx1": 9.0, "NAND2x1": 12.0, "NOR2x1": 14.0, "AND2x2": 17.0, "OR2x2": 19.0,
    "XOR2x1": 21.0, "AO21x1": 18.0, "OA21x2": 18.0, "AO22x1": 21.0,
}
INVERTER = "INVx1"


def fail(text):
    print(f"spare trial: FAIL, {text}")
    sys.exit(1)


def short_kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


# ----------------------------------------------------------------------------
# Truth tables
# ----------------------------------------------------------------------------

def table_mask(count):
    return (1 << (1 << count)) - 1


def cell_table(function, pins):
    """Truth table of a Liberty function over the given pin order."""
    compiled = patch.compile_function(function)
    rows = 1 << len(pins)
    values = {pin: 0 for pin in pins}
    for row in range(rows):
        for index, pin in enumerate(pins):
            if row >> index & 1:
                values[pin] |= 1 << row
    result = compiled(values)
    return result & ((1 << rows) - 1)


def depends(table, index, count):
    for row in range(1 << count):
        if not row >> index & 1 and (table >> row & 1) != (table >> (row | 1 << index) & 1):
            return True
    return False


def shrink(table, count, keep):
    """The table over the kept variables, the others being don't-cares."""
    result = 0
    for row in range(1 << len(keep)):
        full = 0
        for position, index in enumerate(keep):
            if row >> position & 1:
                full |= 1 << index
        if table >> full & 1:
            result |= 1 << row
    return result


def expand(table, leaves, into):
    """A table over leaves, rewritten over the larger ordered leaf set."""
    positions = [into.index(leaf) for leaf in leaves]
    result = 0
    for row in range(1 << len(into)):
        small = 0
        for index, position in enumerate(positions):
            if row >> position & 1:
                small |= 1 << index
        if table >> small & 1:
            result |= 1 << row
    return result


# ----------------------------------------------------------------------------
# And-inverter graph
# ----------------------------------------------------------------------------

class Graph:
    """Literals are 2 * node + complement; node 0 is the constant 0."""

    def __init__(self):
        self.nodes = [("const", None, None)]
        self.hashed = {}
        self.inputs = {}

    def input(self, name):
        if name not in self.inputs:
            self.nodes.append(("input", name, None))
            self.inputs[name] = 2 * (len(self.nodes) - 1)
        return self.inputs[name]

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        key = (a, b)
        if key not in self.hashed:
            self.nodes.append(("and", a, b))
            self.hashed[key] = 2 * (len(self.nodes) - 1)
        return self.hashed[key]

    def disjoin(self, a, b):
        return self.conjoin(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjoin(self.conjoin(a, b ^ 1), self.conjoin(a ^ 1, b))

    def build(self, table, literals):
        """A factored form of the table: read-once splits, else Shannon."""
        count = len(literals)
        mask = table_mask(count)
        table &= mask
        if table == 0:
            return 0
        if table == mask:
            return 1
        support = [index for index in range(count) if depends(table, index, count)]
        if len(support) < count:
            return self.build(shrink(table, count, support), [literals[index] for index in support])
        if count == 1:
            return literals[0] if table == 0b10 else literals[0] ^ 1
        split = read_once_split(table, count)
        if split:
            kind, left, right, left_table, right_table = split
            a = self.build(left_table, [literals[index] for index in left])
            b = self.build(right_table, [literals[index] for index in right])
            return {"and": self.conjoin, "or": self.disjoin, "xor": self.exclusive}[kind](a, b)
        rest = list(range(1, count))
        high = shrink(cofactor(table, count, 0, 1), count, rest)
        low = shrink(cofactor(table, count, 0, 0), count, rest)
        others = literals[1:]
        return self.disjoin(self.conjoin(literals[0], self.build(high, others)),
                            self.conjoin(literals[0] ^ 1, self.build(low, others)))


def cofactor(table, count, index, value):
    result = 0
    for row in range(1 << count):
        source = row | 1 << index if value else row & ~(1 << index)
        if table >> source & 1:
            result |= 1 << row
    return result


def read_once_split(table, count):
    """Finds f = g(S) op h(T) over disjoint S and T, op AND, OR or XOR."""
    everything = list(range(count))
    for size in range(1, count):
        for left in itertools.combinations(everything, size):
            if 0 not in left:
                continue
            right = [index for index in everything if index not in left]
            rows = {}
            for row in range(1 << count):
                s = sum(1 << k for k, index in enumerate(left) if row >> index & 1)
                t = sum(1 << k for k, index in enumerate(right) if row >> index & 1)
                rows[(s, t)] = table >> row & 1
            s_range = range(1 << len(left))
            t_range = range(1 << len(right))
            g_or = [max(rows[(s, t)] for t in t_range) for s in s_range]
            h_or = [max(rows[(s, t)] for s in s_range) for t in t_range]
            if all(rows[(s, t)] == (g_or[s] & h_or[t]) for s in s_range for t in t_range):
                return "and", list(left), right, pack(g_or), pack(h_or)
            g_and = [min(rows[(s, t)] for t in t_range) for s in s_range]
            h_and = [min(rows[(s, t)] for s in s_range) for t in t_range]
            if all(rows[(s, t)] == (g_and[s] | h_and[t]) for s in s_range for t in t_range):
                return "or", list(left), right, pack(g_and), pack(h_and)
            g_xor = [rows[(s, 0)] for s in s_range]
            h_xor = [rows[(0, t)] ^ rows[(0, 0)] for t in t_range]
            if all(rows[(s, t)] == (g_xor[s] ^ h_xor[t]) for s in s_range for t in t_range):
                return "xor", list(left), right, pack(g_xor), pack(h_xor)
    return None


def pack(bits):
    return sum(bit << index for index, bit in enumerate(bits))


# ----------------------------------------------------------------------------
# Mapping onto the spare kinds
# ----------------------------------------------------------------------------

def kind_matches(cells, kinds):
    """(inputs, table) -> [(kind, pins, leaf order, negated inputs)]."""
    matches = defaultdict(list)
    for master in kinds:
        cell = cells[master]
        pins = sorted(pin for pin, entry in cell["pins"].items() if entry["direction"] == "input")
        outputs = [entry for entry in cell["pins"].values() if entry["direction"] == "output"]
        if len(outputs) != 1 or outputs[0]["function"] is None or not 1 <= len(pins) <= CUT_SIZE:
            continue
        base = cell_table(outputs[0]["function"], pins)
        count = len(pins)
        seen = set()
        for order in itertools.permutations(range(count)):
            for negated in range(1 << count):
                table = 0
                for row in range(1 << count):
                    cell_row = 0
                    for pin_index in range(count):
                        bit = row >> order[pin_index] & 1
                        bit ^= negated >> pin_index & 1
                        cell_row |= bit << pin_index
                    if base >> cell_row & 1:
                        table |= 1 << row
                key = (count, table, tuple(order), negated)
                if key in seen:
                    continue
                seen.add(key)
                matches[(count, table)].append((master, pins, order, negated))
    return matches


def enumerate_cuts(graph, order):
    cuts = {}
    for node in order:
        kind, a, b = graph.nodes[node]
        trivial = ((node,), 0b10)
        if kind != "and":
            cuts[node] = [trivial]
            continue
        found = {}
        for cut_a in cuts[a >> 1]:
            for cut_b in cuts[b >> 1]:
                leaves = tuple(sorted(set(cut_a[0]) | set(cut_b[0])))
                if len(leaves) > CUT_SIZE:
                    continue
                mask = table_mask(len(leaves))
                table_a = expand(cut_a[1], cut_a[0], leaves) ^ (mask if a & 1 else 0)
                table_b = expand(cut_b[1], cut_b[0], leaves) ^ (mask if b & 1 else 0)
                table = table_a & table_b
                keep = [index for index in range(len(leaves)) if depends(table, index, len(leaves))]
                if len(keep) < len(leaves):
                    table = shrink(table, len(leaves), keep)
                    leaves = tuple(leaves[index] for index in keep)
                found.setdefault(leaves, table)
        ranked = sorted(found.items(), key=lambda item: (len(item[0]), item[0]))
        kept = []
        for leaves, table in ranked:
            if any(set(other).issubset(leaves) for other, _ in kept):
                continue
            kept.append((leaves, table))
            if len(kept) >= CUT_LIMIT:
                break
        cuts[node] = [trivial] + kept
    return cuts


def topological(graph, roots):
    order = []
    seen = set()
    stack = [(root, False) for root in roots]
    while stack:
        node, done = stack.pop()
        if done:
            order.append(node)
            continue
        if node in seen:
            continue
        seen.add(node)
        stack.append((node, True))
        kind, a, b = graph.nodes[node]
        if kind == "and":
            stack.append((a >> 1, False))
            stack.append((b >> 1, False))
    return order


def prepare(graph, outputs, arrivals):
    roots = sorted({literal >> 1 for literal in outputs.values()})
    order = topological(graph, roots)
    references = Counter()
    for node in order:
        kind, a, b = graph.nodes[node]
        if kind == "and":
            references[a >> 1] += 1
            references[b >> 1] += 1
    for literal in outputs.values():
        references[literal >> 1] += 1
    return order, enumerate_cuts(graph, order), references, arrivals


def map_graph(graph, prepared, matches, cost, required=None):
    """A cover of every node phase: the earliest, or, where required times
    are given, the smallest area flow that meets them."""
    order, cuts, references, arrivals = prepared
    inverter = next(master for master in cost if short_kind(master) == INVERTER)
    inverter_delay = STAGE_DELAY[INVERTER]

    def better(candidate, choice, limit):
        if choice is None:
            return True
        if required is None:
            return candidate[:2] < choice[:2]
        meets, met = candidate[0] <= limit, choice[0] <= limit
        if meets != met:
            return meets
        if not meets:
            return candidate[:2] < choice[:2]
        return (candidate[1], candidate[0]) < (choice[1], choice[0])

    best = {}
    for node in order:
        kind, a, b = graph.nodes[node]
        if kind in ("input", "const"):
            start = arrivals.get(a, 0.0) if kind == "input" else 0.0
            best[(node, 0)] = (start, 0.0, ("leaf",))
            best[(node, 1)] = (start + inverter_delay, cost[inverter], ("invert",))
            continue
        limits = {phase: math.inf if required is None else required.get((node, phase), math.inf) for phase in (0, 1)}
        for phase in (0, 1):
            choice = None
            for leaves, table in cuts[node][1:]:
                wanted = table ^ (table_mask(len(leaves)) if phase else 0)
                for master, pins, leaf_order, negated in matches.get((len(leaves), wanted), ()):
                    arrival = 0.0
                    flow = cost[master]
                    inputs = []
                    for pin_index, pin in enumerate(pins):
                        leaf = leaves[leaf_order[pin_index]]
                        leaf_phase = negated >> pin_index & 1
                        leaf_arrival, leaf_flow, _ = best[(leaf, leaf_phase)]
                        arrival = max(arrival, leaf_arrival)
                        flow += leaf_flow / max(1, references[leaf])
                        inputs.append((pin, leaf, leaf_phase))
                    arrival += STAGE_DELAY[short_kind(master)]
                    candidate = (round(arrival, 3), flow, ("gate", master, tuple(inputs)))
                    if better(candidate, choice, limits[phase]):
                        choice = candidate
            best[(node, phase)] = choice or (math.inf, math.inf, None)
        for phase in (0, 1):
            other = best[(node, 1 - phase)]
            if other[2] in (None, ("invert",)):
                continue
            inverted = (round(other[0] + inverter_delay, 3), other[1] + cost[inverter], ("invert",))
            if best[(node, phase)][2] is None or better(inverted, best[(node, phase)], limits[phase]):
                best[(node, phase)] = inverted
        if best[(node, 0)][2] is None or best[(node, 1)][2] is None:
            fail(f"no spare kind covers graph node {node}")
    return best, inverter


def required_times(graph, best, outputs, target):
    """Required arrival of every node phase that the cover uses."""
    required = {}
    stack = [((literal >> 1, literal & 1), target) for literal in outputs.values()]
    while stack:
        key, time = stack.pop()
        if key in required and required[key] <= time:
            continue
        required[key] = time
        choice = best[key][2]
        if choice[0] == "invert":
            stack.append(((key[0], 1 - key[1]), time - STAGE_DELAY[INVERTER]))
        elif choice[0] == "gate":
            for pin, leaf, phase in choice[2]:
                stack.append(((leaf, phase), time - STAGE_DELAY[short_kind(choice[1])]))
    return required


def cover_area(graph, best, outputs, inverter):
    used = Counter()
    seen = set()
    stack = [(literal >> 1, literal & 1) for literal in outputs.values()]
    while stack:
        key = stack.pop()
        if key in seen:
            continue
        seen.add(key)
        choice = best[key][2]
        if choice[0] == "invert":
            used[inverter] += 1
            stack.append((key[0], 1 - key[1]))
        elif choice[0] == "gate":
            used[choice[1]] += 1
            stack.extend((leaf, phase) for pin, leaf, phase in choice[2])
    return used


class Cover:
    """Gates of the chosen cover, one net per node phase."""

    def __init__(self, graph, best, inverter):
        self.graph = graph
        self.best = best
        self.inverter = inverter
        self.nets = {}
        self.gates = []
        self.count = 0

    def net(self, node, phase):
        key = (node, phase)
        if key in self.nets:
            return self.nets[key]
        kind, name, _ = self.graph.nodes[node]
        choice = self.best[key][2]
        if choice[0] == "leaf":
            if kind == "const":
                self.nets[key] = ("const", 0)
            else:
                self.nets[key] = ("net", name)
            return self.nets[key]
        if kind == "const":
            self.nets[key] = ("const", phase)
            return self.nets[key]
        output = self.new_net()
        self.nets[key] = output
        if choice[0] == "invert":
            source = self.net(node, 1 - phase)
            self.gates.append({"master": self.inverter, "pins": {"A": source}, "output": ("Y", output),
                               "arrival": self.best[key][0]})
        else:
            _, master, inputs = choice
            pins = {pin: self.net(leaf, leaf_phase) for pin, leaf, leaf_phase in inputs}
            self.gates.append({"master": master, "pins": pins, "output": ("Y", output),
                               "arrival": self.best[key][0]})
        return output

    def new_net(self):
        self.count += 1
        return ("new", self.count)


# ----------------------------------------------------------------------------
# Cone of the counter and its read terms
# ----------------------------------------------------------------------------

def pin_nets(netlist, cells, inst, direction):
    master = netlist.masters[inst]
    return [(pin, net) for pin, net in netlist.pins[inst].items()
            if patch.pin_direction(cells, master, pin) == direction]


def find_cone(netlist, cells, simulator, registers, readers):
    """Cells between the registers' outputs and the registers' and readers'
    D pins, with the cells whose every load lies in that set (buffers
    aside, so that a repair buffer's local net is read as it is)."""
    def logic(inst):
        return inst in netlist.masters and not simulator.is_boundary(inst)

    forward = set()
    stack = [netlist.pins[register]["QN"] for register in registers]
    while stack:
        net = stack.pop()
        for inst, pin in netlist.nets[net]:
            if inst == "PIN" or not logic(inst) or inst in forward:
                continue
            if patch.pin_direction(cells, netlist.masters[inst], pin) != "input":
                continue
            forward.add(inst)
            stack.extend(net for pin, net in pin_nets(netlist, cells, inst, "output"))

    def backward(nets):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            source = simulator.driver.get(net)
            if not source or source[0] == "PIN" or not logic(source[0]) or source[0] in found:
                continue
            found.add(source[0])
            stack.extend(net for pin, net in pin_nets(netlist, cells, source[0], "input"))
        return found

    ends = [netlist.pins[inst]["D"] for inst in registers + readers]
    behind = backward(ends)
    cone = forward & behind
    register_set = set(registers)
    grown = True
    while grown:
        grown = False
        for inst in sorted(behind - cone):
            if netlist.masters[inst].startswith(("BUF", "HB")):
                continue
            loads = [(other, pin) for pin, net in pin_nets(netlist, cells, inst, "output")
                     for other, pin in netlist.nets[net] if other != inst]
            loads = [(other, pin) for other, pin in loads
                     if other == "PIN" or patch.pin_direction(cells, netlist.masters[other], pin) == "input"]
            if loads and all(other in cone or (other in register_set and pin == "D") for other, pin in loads):
                cone.add(inst)
                grown = True
    return cone


def cone_order(netlist, cells, simulator, cone):
    order = []
    state = {}

    def visit(inst):
        if state.get(inst) == 2:
            return
        if state.get(inst) == 1:
            fail(f"combinational loop through {inst}")
        state[inst] = 1
        for pin, net in pin_nets(netlist, cells, inst, "input"):
            source = simulator.driver.get(net)
            if source and source[0] in cone:
                visit(source[0])
        state[inst] = 2
        order.append(inst)

    for inst in sorted(cone):
        visit(inst)
    return order


# ----------------------------------------------------------------------------
# Random comparison
# ----------------------------------------------------------------------------

def random_word(key):
    return random.Random(key).getrandbits(WIDTH)


def evaluate(gates, values, cells, functions):
    for gate in gates:
        master = gate["master"]
        pin, output = gate["output"]
        key = (master, pin)
        if key not in functions:
            functions[key] = patch.compile_function(cells[master]["pins"][pin]["function"])
        inputs = {name: values[net] for name, net in gate["pins"].items()}
        values[output] = functions[key](inputs)


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, master, group, x, y, orient = line.split()
        spares.append({"name": name, "master": master, "group": group, "x": float(x), "y": float(y)})
    return spares


def free_spares(spares, netlist, cells):
    """Spares whose output is open and whose inputs sit on their ties."""
    free = []
    for spare in spares:
        name = spare["name"]
        if name not in netlist.masters or spare["master"].startswith("TIE"):
            continue
        busy = False
        for pin, net in netlist.pins[name].items():
            direction = patch.pin_direction(cells, spare["master"], pin)
            if direction == "output" or not re.match(rf"spare_\w+_{re.escape(spare['group'])}_(low|high)$", net):
                busy = True
        if not busy:
            free.append(spare)
    return free


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


def gap(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Map step
# ----------------------------------------------------------------------------

def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} gives no distance units")


def cone_boundary(netlist, cells, simulator, cone, order, registers):
    """Nets read from outside the cone, and nets that leave it with their
    loads outside, the old registers' D pins aside."""
    register_set = set(registers)
    register_d = {netlist.pins[register]["D"] for register in registers}
    inputs = set()
    outputs = {}
    for inst in order:
        for pin, net in pin_nets(netlist, cells, inst, "input"):
            source = simulator.driver.get(net)
            if not source or source[0] not in cone:
                inputs.add(net)
        for pin, net in pin_nets(netlist, cells, inst, "output"):
            loads = []
            for other, other_pin in netlist.nets[net]:
                if other == inst:
                    continue
                if other == "PIN":
                    fail(f"cone net {net} reaches port {other_pin}")
                if other in cone or patch.pin_direction(cells, netlist.masters[other], other_pin) != "input":
                    continue
                if other in register_set and other_pin == "D":
                    continue
                loads.append((other, other_pin))
            if loads or net in register_d:
                outputs[net] = loads
    missing = sorted(register_d - set(outputs))
    if missing:
        fail(f"register D nets {missing} are not driven from the cone")
    return inputs, outputs


def build_graph(netlist, cells, order, inputs, outputs):
    graph = Graph()
    literal = {}
    for net in sorted(inputs):
        literal[net] = graph.input(net)
    for inst in order:
        master = netlist.masters[inst]
        pins = sorted(pin for pin, net in pin_nets(netlist, cells, inst, "input"))
        for pin, net in pin_nets(netlist, cells, inst, "output"):
            table = cell_table(cells[master]["pins"][pin]["function"], pins)
            literal[net] = graph.build(table, [literal[netlist.pins[inst][name]] for name in pins])
    return graph, {net: literal[net] for net in outputs}


def read_arrivals(path, inputs):
    arrivals = {}
    if path:
        for line in open(path):
            if not line.startswith("#") and line.strip():
                net, value = line.split()
                arrivals[patch.canonical(net)] = float(value)
        unknown = sorted(net for net in inputs if net not in arrivals)
        if unknown:
            fail(f"{len(unknown)} cone inputs have no arrival, such as {unknown[0]}")
    return arrivals


def choose_cover(graph, wanted, arrivals, cells, kinds, preferred, args):
    """Kinds that the preferred block runs short of grow dearer round by
    round, as in negotiated routing, and the cover with the least overflow
    is kept."""
    matches = kind_matches(cells, kinds)
    prepared = prepare(graph, wanted, arrivals)
    history = Counter()
    kept = None
    for attempt in range(args.rounds):
        cost = {master: 1.0 + args.history * history[master] for master in kinds}
        best, inverter = map_graph(graph, prepared, matches, cost)
        target = max(best[(lit >> 1, lit & 1)][0] for lit in wanted.values()) + args.delay_slack
        for _ in range(3):
            best, inverter = map_graph(graph, prepared, matches, cost, required_times(graph, best, wanted, target))
        used = cover_area(graph, best, wanted, inverter)
        over = {master: count - preferred[master] for master, count in used.items() if count > preferred[master]}
        latest = max(best[(lit >> 1, lit & 1)][0] for lit in wanted.values())
        score = (sum(over.values()), round(latest), sum(used.values()))
        if kept is None or score < kept[0]:
            kept = (score, best, inverter)
        if not over:
            break
        for master, count in over.items():
            history[master] += count / max(1, preferred[master])
    score, best, inverter = kept
    cover = Cover(graph, best, inverter)
    output_nets = {net: cover.net(lit >> 1, lit & 1) for net, lit in sorted(wanted.items())}
    return cover, output_nets, score, attempt + 1


def compare_cones(netlist, cells, order, inputs, cover, output_nets):
    """Outputs whose values differ between the old cone and the new."""
    functions = {}
    old_values = {}
    new_values = {("const", 0): 0, ("const", 1): MASK}
    for net in inputs:
        old_values[net] = random_word(f"input {net}")
        new_values[("net", net)] = old_values[net]
    old_gates = []
    for inst in order:
        for pin, net in pin_nets(netlist, cells, inst, "output"):
            old_gates.append({"master": netlist.masters[inst], "output": (pin, net),
                              "pins": dict(pin_nets(netlist, cells, inst, "input"))})
    evaluate(old_gates, old_values, cells, functions)
    evaluate(cover.gates, new_values, cells, functions)
    return [net for net, new in output_nets.items() if old_values[net] != new_values[new]]


def gate_targets(cover, fixed, start, register_q):
    """Each gate's place as the mean of what it connects to, in rounds."""
    position = {index: start for index in range(len(cover.gates))}
    drivers = {gate["output"][1]: index for index, gate in enumerate(cover.gates)}
    readers = defaultdict(list)
    for index, gate in enumerate(cover.gates):
        for net in gate["pins"].values():
            readers[net].append(index)
    for _ in range(20):
        for index, gate in enumerate(cover.gates):
            points = []
            for net in list(gate["pins"].values()) + [gate["output"][1]]:
                points.extend(fixed.get(relabel(net, register_q), ()))
                if net in drivers and drivers[net] != index:
                    points.append(position[drivers[net]])
                points.extend(position[other] for other in readers.get(net, ()) if other != index)
            position[index] = centroid(points) or start
    return position


def relabel(net, register_q):
    if net[0] == "net" and net[1] in register_q:
        return ("q", register_q[net[1]])
    return net


def map_step(args):
    cells = patch.read_liberty(args.lib)
    netlist = patch.read_def(args.def_path)
    scale = 1.0 / def_units(args.def_path)
    simulator = patch.Simulator(netlist, cells)
    registers = [f"{args.register}[{bit}]$_DFFE_PP_" for bit in range(args.bits)]
    missing = [register for register in registers if register not in netlist.masters]
    if missing:
        fail(f"no register {missing[0]} in {args.def_path}")
    readers = sorted(inst for inst in netlist.masters if inst.startswith(args.reader + "["))
    if not readers:
        fail(f"no reader register {args.reader}[*] in {args.def_path}")

    def place(inst):
        point = netlist.places.get(inst)
        return None if point is None else (point[0] * scale, point[1] * scale)

    # cone and its boundary
    cone = find_cone(netlist, cells, simulator, registers, readers)
    order = cone_order(netlist, cells, simulator, cone)
    inputs, outputs = cone_boundary(netlist, cells, simulator, cone, order, registers)
    register_q = {netlist.pins[register]["QN"]: bit for bit, register in enumerate(registers)}
    register_d = {netlist.pins[register]["D"]: bit for bit, register in enumerate(registers)}
    print(f"spare trial: cone of {len(cone)} cells, {len(inputs)} input nets "
          f"({len(register_q)} register outputs), {len(outputs)} output nets")
    for master, count in sorted(Counter(netlist.masters[inst] for inst in cone).items()):
        print(f"  old: {master:28s} {count}")
    for inst in order:
        x, y = place(inst)
        print(f"  cell: {inst} {netlist.masters[inst]} ({x:.2f}, {y:.2f})")

    # free spares
    free = free_spares(read_spares(args.spares), netlist, cells)
    kinds = sorted({spare["master"] for spare in free if short_kind(spare["master"]) in STAGE_DELAY})
    flops = sorted({spare["master"] for spare in free if cells[spare["master"]]["sequential"]})
    if len(flops) != 1:
        fail(f"the free spares hold {len(flops)} kinds of flip-flop")
    preferred = Counter(spare["master"] for spare in free if spare["group"] == args.prefer)
    if not preferred:
        fail(f"block {args.prefer} has no free spare")
    ties = {}
    for spare in free:
        if spare["group"] == args.prefer:
            for net in netlist.pins[spare["name"]].values():
                ties[net.rsplit("_", 1)[1]] = netlist.odb_names[("net", net)]
    if "low" not in ties:
        fail(f"block {args.prefer} has no low tie net")

    # cover
    graph, wanted = build_graph(netlist, cells, order, inputs, outputs)
    arrivals = read_arrivals(args.arrivals, inputs)
    cover, output_nets, score, rounds = choose_cover(graph, wanted, arrivals, cells, kinds, preferred, args)
    used = Counter(gate["master"] for gate in cover.gates)
    print(f"spare trial: mapped to {len(cover.gates)} gates in {rounds} rounds, {score[0]} beyond block "
          f"{args.prefer}, latest output at {score[1]} ps by the mapper's estimate")
    for master, count in sorted(used.items()):
        print(f"  new: {master:28s} {count:3d}, {preferred[master]} free in block {args.prefer}")

    if args.damage:
        gate = cover.gates[0]
        for other in kinds:
            pins = sorted(pin for pin, entry in cells[other]["pins"].items() if entry["direction"] == "input")
            if other != gate["master"] and pins == sorted(gate["pins"]):
                print(f"spare trial: damaged on purpose, a {short_kind(gate['master'])} mapped as {short_kind(other)}")
                gate["master"] = other
                break

    # random comparison of the two cones
    differ = compare_cones(netlist, cells, order, inputs, cover, output_nets)
    print(f"spare trial: new cone against the old one, {len(output_nets)} outputs on {WIDTH} random values, "
          f"{len(differ)} differ")
    for net in differ[:10]:
        print(f"  differs: {net}")
    if differ:
        fail(f"{len(differ)} outputs of the new cone differ from the old one")

    # targets, the registers at their old twin's place
    old_places = [place(inst) for inst in cone]
    register_places = [place(register) for register in registers]
    fixed = defaultdict(list)
    for net in inputs:
        source = simulator.driver.get(net)
        if net not in register_q and source and source[0] != "PIN":
            fixed[("net", net)].append(place(source[0]))
    for net, loads in outputs.items():
        fixed[output_nets[net]].extend(place(inst) for inst, pin in loads)
    for bit, point in enumerate(register_places):
        fixed[("q", bit)].append(point)
    for net, bit in register_d.items():
        fixed[output_nets[net]].append(register_places[bit])
    position = gate_targets(cover, fixed, centroid(old_places), register_q)

    # spares, the nearest free one of each kind, the preferred block first
    pool = defaultdict(list)
    for spare in free:
        pool[spare["master"]].append(spare)

    def take(master, target):
        candidates = pool[master]
        if not candidates:
            fail(f"no free spare {master} is left")
        inside = [spare for spare in candidates if spare["group"] == args.prefer]
        chosen = min(inside or candidates, key=lambda spare: (gap((spare["x"], spare["y"]), target), spare["name"]))
        candidates.remove(chosen)
        return chosen

    register_spares = {bit: take(flops[0], register_places[bit]) for bit in range(len(registers))}
    assigned = {}
    for index in sorted(range(len(cover.gates)), key=lambda index: (-cover.gates[index]["arrival"], index)):
        assigned[index] = take(cover.gates[index]["master"], position[index])

    # connections
    names = {}

    def net_name(net):
        net = relabel(net, register_q)
        if net[0] == "net":
            return netlist.odb_names[("net", net[1])]
        if net[0] == "const":
            return ties["high" if net[1] else "low"]
        if net not in names:
            label = f"q{net[1]}" if net[0] == "q" else f"n{net[1]}"
            names[net] = f"{PREFIX}{args.name}_{label}"
        return names[net]

    # Each new register takes its old twin's leaf of the clock tree. Its SE
    # and SI stay on the low tie, so it is on no chain in the trial, and the
    # old registers keep their places on the chains.
    nets = []
    connections = []
    records = []
    for bit, spare in register_spares.items():
        d_net = next(net for net, other in register_d.items() if other == bit)
        nets.append(net_name(("q", bit)))
        connections.append(f"{spare['name']} QN {net_name(('q', bit))}")
        connections.append(f"{spare['name']} CLK {netlist.odb_names[('net', netlist.pins[registers[bit]]['CLK'])]}")
        connections.append(f"{spare['name']} D {net_name(output_nets[d_net])}")
        records.append((spare, "register", netlist.odb_names[registers[bit]],
                        gap((spare["x"], spare["y"]), register_places[bit])))
    for index, gate in enumerate(cover.gates):
        spare = assigned[index]
        pin, output = gate["output"]
        nets.append(net_name(output))
        connections.append(f"{spare['name']} {pin} {net_name(output)}")
        for input_pin, net in sorted(gate["pins"].items()):
            connections.append(f"{spare['name']} {input_pin} {net_name(net)}")
        nearest = min(gap(point, (spare["x"], spare["y"])) for point in old_places)
        records.append((spare, "gate", short_kind(gate["master"]), nearest))
    for net, loads in sorted(outputs.items()):
        for inst, pin in sorted(loads):
            connections.append(f"{netlist.odb_names[inst]} {pin} {net_name(output_nets[net])}")

    # The old cells drive nothing now. With --unload their inputs leave the
    # nets that they shared with the new cells for the block's low tie, so
    # that those nets carry no more load than before the trial.
    unloaded = 0
    if args.unload:
        for inst in order:
            for pin, net in pin_nets(netlist, cells, inst, "input"):
                if net in inputs:
                    connections.append(f"{netlist.odb_names[inst]} {pin} {ties['low']}")
                    unloaded += 1

    # files
    with open(args.out, "w") as handle:
        handle.write("# generated by flow/spare/trial.py: new nets, then pins that leave their net for another\n")
        handle.writelines(f"net {net}\n" for net in nets)
        handle.writelines(f"conn {line}\n" for line in connections)
    with open(args.used, "w") as handle:
        handle.write("# generated by flow/spare/trial.py: spare, master, group, role, replaces, distance in um\n")
        for spare, role, what, distance in records:
            handle.write(f"{spare['name']} {spare['master']} {spare['group']} {role} {what} {distance:.1f}\n")
    with open(args.except_out, "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(spare["name"] for spare in register_spares.values()))

    by_group = defaultdict(list)
    for spare, role, what, distance in records:
        by_group[(short_kind(spare["master"]), spare["group"])].append(distance)
    print(f"spare trial: {len(records)} spares taken, {len(nets)} new nets, {len(connections)} pins moved, "
          f"{unloaded} of them old inputs tied")
    for (kind, group), distances in sorted(by_group.items()):
        print(f"  spare: {kind:8s} {group:8s} {len(distances):3d}, {sum(distances) / len(distances):5.1f} um mean, "
              f"{max(distances):5.1f} um at most from the old cells")
    print("spare trial: map pass")


# ----------------------------------------------------------------------------
# Summary step
# ----------------------------------------------------------------------------

def timing_line(path):
    text = Path(path).read_text() if Path(path).exists() else ""
    match = re.search(r"^eco timing \S+ \S+ (\S+) (\S+): setup wns (\S+) ps, .*hold wns (\S+) ps", text, re.M)
    return match.groups() if match else None


def summary_step(args):
    failed = []
    log = Path(args.route_log).read_text() if Path(args.route_log).exists() else ""
    mapping = Path(args.map_log).read_text() if Path(args.map_log).exists() else ""

    # spares
    match = re.search(r"^spare trial: cone of (\d+) cells.*$", mapping, re.M)
    mapped = re.search(r"^spare trial: mapped to (\d+) gates", mapping, re.M)
    rows = defaultdict(list)
    for line in open(args.used):
        if line.startswith("#"):
            continue
        name, master, group, role, what, distance = line.split()
        rows[(short_kind(master), group)].append(float(distance))
    taken = sum(len(distances) for distances in rows.values())
    inside = sum(len(distances) for (kind, group), distances in rows.items() if group == args.prefer)
    if match and mapped:
        print(f"spare trial: {match.group(1)} old cells rebuilt as {mapped.group(1)} gates and "
              f"{len(rows.get(('SDFHx1', args.prefer), []))} flip-flops, {taken} spares taken, {inside} of them "
              f"in block {args.prefer}")
    print("spare trial: spares taken by kind and group, with distance in um from the cells they replace")
    print(f"  {'kind':8s} {'group':8s} {'count':>5s} {'mean':>6s} {'max':>6s}")
    for (kind, group), distances in sorted(rows.items()):
        print(f"  {kind:8s} {group:8s} {len(distances):5d} {sum(distances) / len(distances):6.1f} {max(distances):6.1f}")
    short = Counter()
    for (kind, group), distances in rows.items():
        if group != args.prefer:
            short[kind] += len(distances)
    if short:
        farthest = max(max(distances) for (kind, group), distances in rows.items() if group != args.prefer)
        print(f"spare trial: block {args.prefer} was short of "
              f"{', '.join(f'{count} {kind}' for kind, count in sorted(short.items()))}, "
              f"taken from other groups at most {farthest:.1f} um away")

    # layout
    for pattern, label in ((r"^trial nets rerouted: (.*)$", "nets rerouted"), (r"^trial: (.*)$", "cells"),
                           (r"^trial through the spares: (.*)$", "paths through the spares")):
        match = re.search(pattern, log, re.M)
        if match:
            print(f"spare trial: {label}, {match.group(1)}")
        else:
            failed.append(f"no record of the {label}")

    # timing
    print("spare trial: worst slack in ps, release 1.3 and the trial")
    print(f"  {'mode':6s} {'corner':6s} {'setup 1.3':>10s} {'trial':>8s} {'hold 1.3':>9s} {'trial':>8s}")
    for case in args.cases:
        mode, corner = case.split("_")
        before = timing_line(f"{args.timing}/release13_{case}.log")
        after = timing_line(f"{args.timing}/trial_{case}.log")
        if not before or not after:
            failed.append(f"no timing of {case}")
            continue
        print(f"  {mode:6s} {corner:6s} {float(before[2]):10.1f} {float(after[2]):8.1f} "
              f"{float(before[3]):9.1f} {float(after[3]):8.1f}")
        for label, value in (("setup", after[2]), ("hold", after[3])):
            if float(value) < 0:
                failed.append(f"{label} at {mode} {corner} misses by {-float(value):.1f} ps")
        missed = [line for line in Path(f"{args.timing}/trial_{case}.log").read_text().splitlines()
                  if line.endswith("(VIOLATED)")]
        for line in missed[:10]:
            print(f"    missed at {mode} {corner}: {line}")

    # sign-off command's checks
    for label, path, name in (("bench on the trial's netlist", args.bench, "gatesim"),
                              ("frozen base layers", args.frozen, "frozen")):
        if not Path(path).exists():
            print(f"spare trial: {label}, not run ({path} is missing)")
            failed.append(f"{label} not run")
            continue
        check = json.loads(Path(path).read_text()).get("checks", {}).get(name)
        if not check:
            print(f"spare trial: {label}, no {name} result")
            failed.append(f"{label} gave no result")
            continue
        bad = [item for item in check["items"] if item["status"] not in ("pass", "n/a")]
        figures = check.get("figures", {})
        rerouted = f", {figures['nets_rerouted']['value']} nets rerouted" if "nets_rerouted" in figures else ""
        print(f"spare trial: {label}, {check['status']}, {len(check['items']) - len(bad)} of "
              f"{len(check['items'])} items pass{rerouted}")
        for item in bad[:10]:
            print(f"  {item['name']}: {item['text']}")
        if check["status"] != "pass":
            failed.append(f"{label} {check['status']}")

    if failed:
        print(f"spare trial: FAIL, {'; '.join(failed)}")
        sys.exit(1)
    print("spare trial: pass")


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    mapping = steps.add_parser("map")
    mapping.add_argument("--def", dest="def_path", required=True)
    mapping.add_argument("--spares", required=True)
    mapping.add_argument("--lib", nargs="+", required=True)
    mapping.add_argument("--register", default="u_regs.strips")
    mapping.add_argument("--bits", type=int, default=8)
    mapping.add_argument("--reader", default="u_regs.access_rdata")
    mapping.add_argument("--prefer", default="regs")
    mapping.add_argument("--name", default="strips")
    mapping.add_argument("--delay-slack", type=float, default=0.0)
    mapping.add_argument("--rounds", type=int, default=40)
    mapping.add_argument("--history", type=float, default=0.5)
    mapping.add_argument("--arrivals")
    mapping.add_argument("--out", required=True)
    mapping.add_argument("--used", required=True)
    mapping.add_argument("--except-out", required=True)
    mapping.add_argument("--unload", action="store_true")
    mapping.add_argument("--damage", action="store_true")

    summary = steps.add_parser("summary")
    summary.add_argument("--used", required=True)
    summary.add_argument("--map-log", required=True)
    summary.add_argument("--prefer", default="regs")
    summary.add_argument("--route-log", required=True)
    summary.add_argument("--timing", required=True)
    summary.add_argument("--cases", nargs="+", required=True)
    summary.add_argument("--bench", required=True)
    summary.add_argument("--frozen", required=True)

    args = parser.parse_args()
    if args.step == "map":
        map_step(args)
    else:
        summary_step(args)


if __name__ == "__main__":
    main()
