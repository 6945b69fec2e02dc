#!/usr/bin/env python3
# ============================================================================
# logic_patch.py : functional ECO patch from a reference netlist
# ============================================================================
"""Derives the cells that turn a routed database into a reference netlist.

Test notes: with --damage the patch leaves out one of the cells that it
copies, and the script's own comparison of every end point must then fail.
Under --free-cell it also leaves out one free cell, preferably one that
nothing reads, and the check that every free cell is added must fail too.
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
MIN_ONES = 256


def fail(text):
    print(f"logic patch: FAIL, {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = -1
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)\s*\{", text)
                if match:
                    cell = {"pins": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match_pin = re.match(r"(pin|bus)\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)\s*\{", text)
                if cell is not None and match_pin:
                    pin = {"direction": None, "function": None, "bus": match_pin.group(1) == "bus"}
                    cell["pins"][match_pin.group(2)] = pin
                    pin_depth = depth
                if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", text):
                    cell["sequential"] = True
                if pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        pin["function"] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def pin_direction(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        fail(f"no Liberty cell {master}")
    entry = cell["pins"].get(pin)
    if entry is None:
        entry = cell["pins"].get(pin.split("[")[0])
    if entry is None or entry["direction"] is None:
        fail(f"no direction for {master}/{pin}")
    return entry["direction"]


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|").replace("^", "^")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.nets = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.places = {}

    def connect(self, inst, pin, net):
        self.pins[inst][pin] = net
        self.nets[net].append((inst, pin))


def canonical(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "assign")):
            if statement.startswith("assign"):
                fail(f"{path}: assign statements are not read")
            continue
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        if match:
            for name in match.group(5).split(","):
                name = canonical(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (netlist.inputs if match.group(1) == "input" else netlist.outputs).update(bits)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: statement not read: {statement[:80]}")
        master, inst, body = match.group(1), canonical(match.group(2)), match.group(3)
        netlist.masters[inst] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                connections = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                connections = [(pin, net)]
            for pin_name, bit in connections:
                if re.match(r"\d+'b[01]$", bit):
                    bit = "1'b0" if bit.endswith("0") else "1'b1"
                netlist.connect(inst, pin_name, canonical(bit))
    for port in netlist.inputs | netlist.outputs:
        netlist.nets[port].append(("PIN", port))
    return netlist


def read_def(path):
    netlist = Netlist()
    section = None
    current = None
    odb_names = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("PINS "):
                section = "pins"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                inst = canonical(words[1])
                odb_names[inst] = words[1]
                netlist.masters[inst] = words[2]
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    netlist.places[inst] = (int(match.group(2)), int(match.group(3)))
            elif section == "pins" and text.startswith("- "):
                words = text.split()
                match = re.search(r"\+ DIRECTION (\w+)", text)
                direction = match.group(1) if match else None
                current = (canonical(words[1]), direction)
                if direction:
                    (netlist.inputs if direction == "INPUT" else netlist.outputs).add(current[0])
            elif section == "pins" and current and "+ DIRECTION" in text:
                direction = re.search(r"\+ DIRECTION (\w+)", text).group(1)
                (netlist.inputs if direction == "INPUT" else netlist.outputs).add(current[0])
            elif section == "nets":
                if text.startswith("- "):
                    words = text.split()
                    current = canonical(words[1])
                    odb_names[("net", current)] = words[1]
                    rest = text[len(words[0]) + len(words[1]) + 2:]
                elif text.startswith("+") or text.startswith("NEW") or current is None:
                    if text.startswith("+"):
                        current = None
                    continue
                else:
                    rest = text
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]):
                    if inst == "PIN":
                        netlist.nets[current].append(("PIN", canonical(pin)))
                    else:
                        netlist.connect(canonical(inst), pin, current)
                if "+" in rest:
                    current = None
    netlist.odb_names = odb_names
    return netlist


# ----------------------------------------------------------------------------
# Simulation on random values
# ----------------------------------------------------------------------------

def odb_escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def random_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Simulator:
    """Evaluates every net on the same random values at the shared boundary."""

    def __init__(self, netlist, cells, free=()):
        self.netlist = netlist
        self.cells = cells
        self.free = set(free)
        self.values = {}
        self.functions = {}
        self.visiting = set()
        self.driver = {}
        for net, pins in netlist.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if pin in netlist.inputs:
                        self.driver[net] = ("PIN", pin)
                    continue
                if pin_direction(cells, netlist.masters[inst], pin) == "output":
                    self.driver[net] = (inst, pin)

    def is_boundary(self, inst):
        if inst in self.free:
            return True
        cell = self.cells[self.netlist.masters[inst]]
        return cell["sequential"] or all(entry["function"] is None for entry in cell["pins"].values()
                                         if entry["direction"] == "output")

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.visiting:
            fail(f"combinational loop through net {net}")
        self.visiting.add(net)
        self.values[net] = self.evaluate(net)
        self.visiting.discard(net)
        return self.values[net]

    def evaluate(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        source = self.driver.get(net)
        if source is None:
            return random_value(f"undriven {net}")
        inst, pin = source
        if inst == "PIN":
            return random_value(f"port {pin}")
        if self.is_boundary(inst):
            return random_value(f"output {inst}/{pin}")
        master = self.netlist.masters[inst]
        function = self.cells[master]["pins"][pin]["function"]
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(function)
        values = {}
        for name in set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)):
            connected = self.netlist.pins[inst].get(name)
            values[name] = self.value(connected) if connected else random_value(f"open {inst}/{name}")
        return self.functions[key](values)


# ----------------------------------------------------------------------------
# End points
# ----------------------------------------------------------------------------

def end_points(netlist, cells, skipped_ports=()):
    """Data inputs of registers and macros, and output ports."""
    points = {}
    for inst, master in netlist.masters.items():
        cell = cells.get(master)
        if cell is None:
            continue
        boundary = cell["sequential"] or all(entry["function"] is None for entry in cell["pins"].values()
                                             if entry["direction"] == "output")
        if not boundary:
            continue
        for pin, net in netlist.pins[inst].items():
            if pin_direction(cells, master, pin) == "input":
                points[(inst, pin)] = net
    for port in netlist.outputs:
        if not any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), port)
                   for pattern in skipped_ports):
            points[("PIN", port)] = port
    return points


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--skip-port", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--except-out")
    parser.add_argument("--free-cell", action="append", default=[])
    parser.add_argument("--prefix", default="status_")
    parser.add_argument("--same-support", action="store_true")
    parser.add_argument("--damage", action="store_true")
    parser.add_argument("--flavor", choices=["R", "L"],
                        help="threshold flavor of the copied gates, where the library has it")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    reference = read_verilog(args.reference)
    database = read_def(args.def_path)
    print(f"logic patch: reference {len(reference.masters)} cells, database {len(database.masters)} components")

    # Cells matched by --free-cell (master or instance name) drive values of
    # their own, drawn by instance name in both netlists, so that a tie cell
    # counts as a signal and not as its constant.
    def free_cells(netlist):
        return {inst for inst, master in netlist.masters.items()
                if any(fnmatch.fnmatchcase(inst, pattern) or fnmatch.fnmatchcase(master, pattern)
                       for pattern in args.free_cell)}

    free_ref = free_cells(reference)
    free_db = free_cells(database)
    ref_sim = Simulator(reference, cells, free_ref)
    db_sim = Simulator(database, cells, free_db)

    # Pins that only scan and the layout add are not compared.
    skipped_pins = {"SI", "SE", "CLK"}
    ref_points = end_points(reference, cells, args.skip_port)
    db_points = end_points(database, cells, args.skip_port)

    new_registers = sorted(inst for inst in reference.masters
                           if inst not in database.masters and cells[reference.masters[inst]]["sequential"])
    changed = []
    compared = 0
    for key, net in sorted(ref_points.items()):
        inst, pin = key
        if pin in skipped_pins or inst in new_registers:
            continue
        if key not in db_points:
            fail(f"end point {inst}/{pin} of the reference is not in the database")
        compared += 1
        if ref_sim.value(net) != db_sim.value(db_points[key]):
            changed.append(key)
    print(f"logic patch: {compared} end points compared, {len(changed)} changed, {len(new_registers)} new registers")
    for inst, pin in changed:
        print(f"  changed: {inst}/{pin}")
    for inst in new_registers:
        print(f"  new register: {inst} ({reference.masters[inst]})")

    # database nets by value, with their driver's place
    twins = defaultdict(list)
    for net in list(db_sim.driver):
        if net in args.clock:
            continue
        twins[db_sim.value(net)].append(net)

    def place_of(net):
        source = db_sim.driver.get(net)
        if source and source[0] in database.places:
            return database.places[source[0]]
        return None

    def nearest(candidates, target):
        if target is None:
            return sorted(candidates)[0]
        def distance(net):
            place = place_of(net)
            if place is None:
                return (1 << 62, net)
            return (abs(place[0] - target[0]) + abs(place[1] - target[1]), net)
        return min(candidates, key=distance)

    edits = []
    added = {}
    realized = {}
    new_nets = set()

    def new_net(ref_net):
        name = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", ref_net).strip("_")
        while name in new_nets or ("net", name) in database.odb_names:
            name += "_"
        new_nets.add(name)
        edits.append(f"net {name}")
        return name

    # A net that reads a new register has no twin in the database, and a net
    # that is nearly constant on the random values can equal an unrelated
    # one (an address decode is 1 on one value in 65,536), so neither is
    # matched by value. Such nets are copied from the reference.
    tainted = {}

    def reads_new_register(ref_net):
        if ref_net in tainted:
            return tainted[ref_net]
        tainted[ref_net] = False
        source = ref_sim.driver.get(ref_net)
        if source is None or source[0] == "PIN":
            return False
        if source[0] in new_registers:
            tainted[ref_net] = True
        elif not ref_sim.is_boundary(source[0]):
            tainted[ref_net] = any(reads_new_register(net) for pin, net in reference.pins[source[0]].items()
                                   if pin != source[1])
        return tainted[ref_net]

    # free cells behind a reference net
    sources = {}

    def free_sources(ref_net):
        if ref_net in sources:
            return sources[ref_net]
        sources[ref_net] = set()
        source = ref_sim.driver.get(ref_net)
        if source is None or source[0] == "PIN":
            return sources[ref_net]
        if source[0] in free_ref:
            sources[ref_net] = {source[0]}
        elif not ref_sim.is_boundary(source[0]):
            sources[ref_net] = set().union(*[free_sources(net) for pin, net in reference.pins[source[0]].items()
                                             if pin != source[1]])
        return sources[ref_net]

    # Registers, macros, ports and free cells that a net depends on, by name.
    # Under --same-support a twin must depend on exactly those of its
    # reference net, because two nets of a few inputs each can agree on
    # every random value and still differ on a rare one, such as a reset
    # and a reset that one register address also asserts.
    supports = ({}, {})

    def support(simulator, netlist, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        source = simulator.driver.get(net)
        if source is None:
            found = frozenset({("undriven", net)})
        elif source[0] == "PIN":
            found = frozenset({("port", source[1])})
        elif simulator.is_boundary(source[0]):
            found = frozenset({("cell", source[0])})
        else:
            found = frozenset().union(*[support(simulator, netlist, other, memo)
                                        for pin, other in netlist.pins[source[0]].items()
                                        if pin != source[1] and pin_direction(cells, netlist.masters[source[0]], pin) == "input"])
        memo[net] = found
        return found

    def same_support(ref_net, candidates):
        if not args.same_support:
            return candidates
        wanted = support(ref_sim, reference, ref_net, supports[0])
        return [net for net in candidates if support(db_sim, database, net, supports[1]) == wanted]

    def matchable(ref_net, value):
        ones = bin(value).count("1")
        return not reads_new_register(ref_net) and MIN_ONES <= ones <= WIDTH - MIN_ONES

    def realize(ref_net, target):
        if ref_net in realized:
            return realized[ref_net]
        value = ref_sim.value(ref_net)
        source = ref_sim.driver.get(ref_net)
        if source and source[0] in new_registers:
            net = new_net(ref_net)
            realized[ref_net] = net
            return net
        boundary = source is None or source[0] == "PIN" or ref_sim.is_boundary(source[0])
        candidates = same_support(ref_net, twins[value]) if value in twins else []
        if candidates and (boundary or matchable(ref_net, value)):
            net = nearest(candidates, target)
            realized[ref_net] = ("db", net)
            return realized[ref_net]
        if source and source[0] in free_ref and source[0] not in database.masters:
            add_free(source[0], target)
            return realized[ref_net]
        if source is None or source[0] == "PIN" or ref_sim.is_boundary(source[0]):
            fail(f"reference net {ref_net} has no twin in the database and no cell to copy")
        inst, pin = source
        master = reference.masters[inst]
        if args.flavor:
            flavored = re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_" + args.flavor, master)
            if flavored in cells:
                master = flavored
        name = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", inst).strip("_")
        while name in database.masters:
            name += "_"
        net = new_net(ref_net)
        realized[ref_net] = net
        added[name] = (master, inst)
        edits.append(f"inst {name} {master}")
        edits.append(f"conn {name} {pin} {net}")
        for input_pin, input_net in sorted(reference.pins[inst].items()):
            if input_pin == pin:
                continue
            connect(name, input_pin, realize(input_net, target))
        return net

    # A free cell keeps its reference name, so that a later patch finds it
    # in the database by name.
    free_added = {}

    def add_free(inst, target):
        master = reference.masters[inst]
        name = odb_escape(inst)
        free_added[name] = inst
        added[name] = (master, inst)
        outputs = sorted((pin, net) for pin, net in reference.pins[inst].items()
                         if pin_direction(cells, master, pin) == "output")
        for pin, ref_net in outputs:
            net = new_net(ref_net)
            realized[ref_net] = net
            if pin == outputs[0][0]:
                edits.append(f"inst {name} {master}")
            edits.append(f"conn {name} {pin} {net}")
        if not outputs:
            edits.append(f"inst {name} {master}")
        for pin, ref_net in sorted(reference.pins[inst].items()):
            if pin_direction(cells, master, pin) == "input":
                connect(name, pin, realize(ref_net, target))

    def connect(inst, pin, net):
        if isinstance(net, tuple):
            edits.append(f"conn {inst} {pin} =db {database.odb_names[('net', net[1])]}")
        else:
            edits.append(f"conn {inst} {pin} {net}")

    # new registers take their scan twin; the layout script gives clock and scan
    for inst in new_registers:
        master = reference.masters[inst]
        match = re.match(r"DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$", master)
        if not match:
            fail(f"new register {inst} is a {master}, which has no scan twin here")
        twin = f"SDF{match.group(1)}{match.group(2)}_{match.group(3)}"
        edits.append(f"register {odb_escape(inst)} {twin}")
        added[inst] = (twin, inst)

    consumers = [database.places[other] for other, other_pin in changed if other in database.places]
    register_target = consumers[0] if consumers else None
    for inst in new_registers:
        for pin, ref_net in sorted(reference.pins[inst].items()):
            if pin == "QN":
                connect(odb_escape(inst), pin, realize(ref_net, None))
        for pin, ref_net in sorted(reference.pins[inst].items()):
            if pin == "D":
                connect(odb_escape(inst), pin, realize(ref_net, register_target))

    # changed end points take the reference's function
    dropped = []
    for inst, pin in changed:
        if inst == "PIN":
            fail(f"output port {pin} changed, which the change does not allow")
        target = database.places.get(inst)
        net = realize(ref_points[(inst, pin)], target)
        old = db_points[(inst, pin)]
        edits.append(f"disconnect {database.odb_names[inst]} {pin}")
        if isinstance(net, tuple):
            edits.append(f"conn ={database.odb_names[inst]} {pin} =db {database.odb_names[('net', net[1])]}")
        else:
            edits.append(f"conn ={database.odb_names[inst]} {pin} {net}")
        dropped.append((old, inst, pin))

    # free cells that no changed end point reads, such as the unread cell of
    # a pair of ties, are added all the same
    unread_free = []
    for inst in sorted(free_ref):
        if inst not in database.masters and odb_escape(inst) not in free_added:
            add_free(inst, None)
            unread_free.append(odb_escape(inst))

    if args.damage and added:
        copies = sorted(name for name in added if name not in new_registers and name not in free_added)
        victims = copies[:1] + (unread_free or sorted(free_added))[:1]
        for victim in victims:
            edits = [line for line in edits if not re.match(rf"(inst|conn) {re.escape(victim)} ", line)]
            print(f"logic patch: damaged on purpose, {victim} left out")

    # loads of the database after the edits
    loads = defaultdict(set)
    for net, pins in database.nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin_direction(cells, database.masters[inst], pin) == "input":
                loads[net].add((inst, pin))
            elif inst == "PIN" and pin in database.outputs:
                loads[net].add(("PIN", pin))
    for old, inst, pin in dropped:
        loads[old].discard((inst, pin))
    for line in edits:
        words = line.split()
        if words[0] == "conn" and words[3] == "=db" and words[2] not in ("QN", "Y", "CON", "SN"):
            loads[canonical(words[4])].add((words[1], words[2]))

    # cells of the database that drive nothing once the change is made
    removed = []
    queue = [(old, f"{inst}/{pin}") for old, inst, pin in dropped]
    while queue:
        net, origin = queue.pop()
        if loads[net]:
            continue
        source = db_sim.driver.get(net)
        if source is None or source[0] == "PIN" or db_sim.is_boundary(source[0]):
            continue
        inst = source[0]
        if any(loads[other] for other_pin, other in database.pins[inst].items()
               if pin_direction(cells, database.masters[inst], other_pin) == "output"):
            continue
        if inst in [entry[0] for entry in removed]:
            continue
        reason = f"drove only the replaced next state of {origin}"
        removed.append((inst, reason))
        for other_pin, other in database.pins[inst].items():
            if pin_direction(cells, database.masters[inst], other_pin) == "input":
                loads[other].discard((inst, other_pin))
                queue.append((other, origin))
    for inst, reason in removed:
        edits.append(f"remove {database.odb_names[inst]} {reason}")

    # the patched database against the reference, at every end point
    patched = Netlist()
    patched.masters = dict(database.masters)
    patched.inputs, patched.outputs = database.inputs, database.outputs
    for inst, pins in database.pins.items():
        for pin, net in pins.items():
            patched.connect(inst, pin, net)
    for net, pins in database.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                patched.nets[net].append((inst, pin))
    removed_names = {inst for inst, reason in removed}
    for line in edits:
        words = line.split()
        if words[0] in ("inst", "register"):
            patched.masters[canonical(words[1])] = words[2]
        elif words[0] == "disconnect":
            inst = canonical(words[1])
            net = patched.pins[inst].pop(words[2])
            patched.nets[net].remove((inst, words[2]))
        elif words[0] == "conn":
            inst = canonical(words[1].lstrip("="))
            net = canonical(words[4]) if words[3] == "=db" else words[3]
            patched.connect(inst, words[2], net)
    for inst in removed_names:
        for pin, net in patched.pins.pop(inst).items():
            patched.nets[net].remove((inst, pin))
        del patched.masters[inst]
    patched_sim = Simulator(patched, cells, free_cells(patched))
    patched_points = end_points(patched, cells, args.skip_port)
    differ = []
    for key, net in sorted(ref_points.items()):
        if key[1] in skipped_pins:
            continue
        if key not in patched_points or ref_sim.value(net) != patched_sim.value(patched_points[key]):
            differ.append(key)
    print(f"logic patch: patched database against the reference, {len(ref_points)} end points, {len(differ)} differ")
    for inst, pin in differ[:20]:
        print(f"  differs: {inst}/{pin}")

    # every free cell of the reference must stand in the patched database,
    # read or not, and each changed end point names the free cells it reads
    missing_free = []
    if args.free_cell:
        missing_free = sorted(inst for inst in free_ref if patched.masters.get(inst) != reference.masters[inst])
        readers = defaultdict(list)
        for inst, pin in changed:
            for free in sorted(free_sources(ref_points[(inst, pin)])):
                readers[free].append(f"{inst}/{pin}")
        reading = sum(1 for inst, pin in changed if free_sources(ref_points[(inst, pin)]))
        print(f"logic patch: free cells, {len(free_ref)} in the reference, {len(free_ref & set(database.masters))} "
              f"in the database, {len(free_added)} added, {len(missing_free)} missing")
        print(f"logic patch: {reading} of {len(changed)} changed end points read free cells")
        for inst in sorted(free_ref):
            if inst in database.masters:
                state = "in the database"
            else:
                state = "MISSING" if inst in missing_free else "added"
            print(f"  free: {inst} ({reference.masters[inst]}), {state}, read by {', '.join(readers[inst]) or 'nothing'}")

    banned = []
    counts = defaultdict(int)
    for name, (master, source) in sorted(added.items()):
        counts[master] += 1
    print(f"logic patch: {len(added)} cells added, {len(removed)} removed")
    for master, count in sorted(counts.items()):
        print(f"  added: {master:30s} {count}")
    for inst, reason in removed:
        print(f"  removed: {inst} ({database.masters[inst]}), {reason}")

    with open(args.out, "w") as handle:
        handle.write("# generated by flow/eco/logic_patch.py\n")
        handle.write("\n".join(edits) + "\n")
    # names that the sign-off's frozen check prints for the change: new
    # registers on the clock tree and removed cells
    if args.except_out:
        with open(args.except_out, "w") as handle:
            for name in new_registers + [inst for inst, reason in removed]:
                handle.write(f"{name}\n")
    if differ:
        fail(f"{len(differ)} end points differ from the reference")
    if missing_free:
        fail(f"{len(missing_free)} free cells of the reference are not in the patched database")
    print("logic patch: pass")


if __name__ == "__main__":
    main()
