#!/usr/bin/env python3
# ============================================================================
# kit_update.py : late kit update, don't-use list and wire capacitance
# ============================================================================

import argparse
import fnmatch
import functools
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

CAP_SCALE = 1.10
SCALED_LAYERS = [f"M{n}" for n in range(1, 8)]
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL", "SRAM": "SRAM"}
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIB_NAME = re.compile(r"^asap7sc7p5t_(\w+?)_(LVT|RVT|SLVT|SRAM)_SS_nldm_\d+\.lib(\.gz)?$")
DRIVE = re.compile(r"x(\d*)(?:p(\d+))?([A-Za-z]*)$")


def fail(message):
    print(f"kit_update: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

GROUP = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;")
QUOTED = re.compile(r'"[^"]*"')


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, "r", errors="replace")


def read_cells(path):
    """Cells of one Liberty file: area, pins and storage groups."""
    cells = {}
    stack = []
    cell = None
    pin = None
    storage = None
    with open_text(path) as text:
        for line in text:
            line = line.strip()
            if not line:
                continue
            bare = QUOTED.sub("", line)
            opened = GROUP.match(line)
            if opened:
                kind = opened.group(1)
                name = opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": name, "pins": {}, "storage": [], "attributes": {}}
                    cells[name] = cell
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = {"name": name}
                    cell["pins"][name] = pin
                elif kind in ("ff", "latch", "statetable") and cell is not None and len(stack) == 3:
                    storage = {"kind": kind, "variables": name}
                    cell["storage"].append(storage)
                closes = bare.count("}") - bare.count("{") + 1
            else:
                closes = bare.count("}") - bare.count("{")
                found = ATTRIBUTE.match(line)
                if found and cell is not None:
                    key = found.group(1)
                    value = found.group(2).strip('"')
                    depth = len(stack)
                    if depth == 2:
                        cell["attributes"][key] = value
                    elif depth == 3 and stack[-1] == "pin" and pin is not None:
                        pin[key] = value
                    elif depth == 3 and stack[-1] in ("ff", "latch") and storage is not None:
                        storage[key] = value
            for _ in range(max(closes, 0)):
                if not stack:
                    fail(f"unbalanced braces in {path}")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                elif kind == "pin":
                    pin = None
                elif kind in ("ff", "latch", "statetable"):
                    storage = None
    if not cells:
        fail(f"no cells read from {path}")
    return cells


# ----------------------------------------------------------------------------
# Boolean functions as truth tables
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


def tokenize(expression):
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        found = TOKEN.match(expression, position)
        if not found:
            fail(f"cannot read function '{expression}'")
        tokens.append(found.group(1))
        position = found.end()
    return tokens


def variables(expression):
    return sorted({t for t in tokenize(expression) if re.match(r"[A-Za-z_]", t)})


def truth_table(expression, names):
    """The function as an integer, bit r set where row r (names as bits) is true."""
    rows = 1 << len(names)
    full = (1 << rows) - 1
    columns = {}
    for index, name in enumerate(names):
        column = 0
        for row in range(rows):
            if row >> index & 1:
                column |= 1 << row
        columns[name] = column
    tokens = tokenize(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced parentheses in '{expression}'")
        elif token == "!":
            value = full & ~primary()
        elif token == "0":
            value = 0
        elif token == "1":
            value = full
        elif token in columns:
            value = columns[token]
        else:
            fail(f"unexpected '{token}' in '{expression}'")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def product():
        value = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                value &= primary()
            elif token is not None and token not in ("+", "|", "^", ")"):
                value &= primary()
            else:
                return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    value = either()
    if position != len(tokens):
        fail(f"trailing text in '{expression}'")
    return value


# ----------------------------------------------------------------------------
# Cell classification
# ----------------------------------------------------------------------------

def drive_strength(base):
    found = DRIVE.search(base)
    if not found:
        fail(f"no drive strength in the name {base}")
    whole = int(found.group(1) or 0)
    fraction = float("0." + found.group(2)) if found.group(2) else 0.0
    return whole + fraction


def function_key(cell):
    """What the cell computes, from Liberty alone; None for cells without logic."""
    pins = cell["pins"]
    inputs = sorted(n for n, p in pins.items() if p.get("direction") == "input")
    outputs = sorted(n for n, p in pins.items() if p.get("direction") == "output")
    if not outputs:
        return None
    if cell["storage"] or "clock_gating_integrated_cell" in cell["attributes"]:
        parts = [("inputs", tuple(inputs))]
        for storage in cell["storage"]:
            fields = tuple(sorted((k, v) for k, v in storage.items() if k != "kind"))
            parts.append((storage["kind"], fields))
        parts.append(("gate", cell["attributes"].get("clock_gating_integrated_cell", "")))
        for name in outputs:
            pin = pins[name]
            parts.append((name, pin.get("function", ""), pin.get("state_function", "")))
        return ("sequential", tuple(parts))
    parts = []
    for name in outputs:
        expression = pins[name].get("function")
        if expression is None:
            return None
        parts.append((name, truth_table(expression, inputs)))
    return ("logic", tuple(inputs), tuple(parts))


def monotone(table, count):
    for index in range(count):
        for row in range(1 << count):
            if not row >> index & 1:
                if table >> row & 1 and not table >> (row | 1 << index) & 1:
                    return False
    return True


def minimal_sets(sets):
    return [s for s in sets if not any(other < s for other in sets)]


def groups_of(cell):
    """Input group sizes of an AND-OR or OR-AND cell, inverting or not; None otherwise."""
    key = function_key(cell)
    if key is None or key[0] != "logic" or len(key[2]) != 1:
        return None
    inputs = key[1]
    count = len(inputs)
    table = key[2][0][1]
    full = (1 << (1 << count)) - 1
    if monotone(table, count):
        positive = table
    elif monotone(full & ~table, count):
        positive = full & ~table
    else:
        return None
    rows = range(1 << count)
    true_points = [frozenset(i for i in range(count) if row >> i & 1) for row in rows if positive >> row & 1]
    false_points = [frozenset(i for i in range(count) if not row >> i & 1) for row in rows if not positive >> row & 1]
    everything = set(range(count))
    for terms in (minimal_sets(true_points), minimal_sets(false_points)):
        disjoint = all(not a & b for a, b in itertools.combinations(terms, 2))
        covering = set().union(*terms) == everything if terms else False
        if disjoint and covering and len(terms) >= 2 and max(len(t) for t in terms) >= 2:
            return sorted((len(t) for t in terms), reverse=True)
    return None


# ----------------------------------------------------------------------------
# Replacements of barred cells
# ----------------------------------------------------------------------------

# Each barred gate is rebuilt from allowed gates of its own flavor by simple
# disjoint decomposition: a first gate on a subset of the inputs, whose
# output feeds a second gate with the rest. Where no pair exists, the second
# gate is split again, up to MOST_GATES gates in all.
MOST_GATES = 4
KEPT_CHOICES = 16
DRIVE_SUFFIX = re.compile(r"x\d\w*$|xp\d\w*$")


def cell_area(cell):
    return float(cell["attributes"].get("area", 0))


def single_output(cell):
    """Inputs, output pin and truth table of a one-output logic cell, else None."""
    key = function_key(cell)
    if key is None or key[0] != "logic" or len(key[2]) != 1:
        return None
    return list(key[1]), key[2][0][0], key[2][0][1]


def permuted(table, count, order):
    """Table whose variable i is the old variable order[i]."""
    result = 0
    for row in range(1 << count):
        old = 0
        for index, source in enumerate(order):
            if row >> index & 1:
                old |= 1 << source
        if table >> old & 1:
            result |= 1 << row
    return result


def gate_index(cells, allowed):
    """Allowed one-output gates by flavor, input count and table, under every pin order."""
    index = {}
    for name in sorted(allowed):
        cell = cells[name]
        found = single_output(cell)
        if found is None:
            continue
        inputs, output, table = found
        count = len(inputs)
        if count == 0 or count > 6:
            continue
        for order in itertools.permutations(range(count)):
            # variable i of the key drives pin inputs[order[i]]
            key = (cell["vt"], count, permuted(table, count, order))
            pins = [inputs[order[i]] for i in range(count)]
            choices = index.setdefault(key, {})
            if name not in choices:
                choices[name] = (cell_area(cell), output, pins)
    return index


@functools.lru_cache(maxsize=None)
def columns(table, count, bound):
    """Sub-tables of the free variables, one for each value of the bound ones."""
    free = [i for i in range(count) if i not in bound]
    result = []
    for value in range(1 << len(bound)):
        column = 0
        for free_value in range(1 << len(free)):
            row = 0
            for position, variable in enumerate(bound):
                if value >> position & 1:
                    row |= 1 << variable
            for position, variable in enumerate(free):
                if free_value >> position & 1:
                    row |= 1 << variable
            if table >> row & 1:
                column |= 1 << free_value
        result.append(column)
    return tuple(free), tuple(result)


def form(tree):
    if tree[0] == "cell":
        _, name, output, pins = tree
        base = DRIVE_SUFFIX.sub("", name.rsplit("_ASAP7_75t_", 1)[0])
        return f"{base}{sorted(pins)}"
    _, inner, outer, free = tree
    return f"({form(inner)} {form(outer)} {free})"


def decompositions(vt, table, count, index, budget, memo):
    """Cheapest gate trees for a function, as (gates, area, tree); trees name variables by position."""
    key = (vt, table, count, budget)
    if key in memo:
        return memo[key]
    found = []
    for name, (area, output, pins) in index.get((vt, count, table), {}).items():
        found.append((1, area, ("cell", name, output, list(zip(pins, range(count))))))
    if budget >= 2 and count >= 3:
        for size in range(2, count):
            for bound in itertools.combinations(range(count), size):
                free, parts = columns(table, count, bound)
                values = sorted(set(parts))
                if len(values) != 2:
                    continue
                for low, high in (values, values[::-1]):
                    first = sum(1 << v for v, part in enumerate(parts) if part == high)
                    first_cells = index.get((vt, size, first), {})
                    if not first_cells:
                        continue
                    # the second gate reads the first gate's output as variable 0
                    rest = len(free)
                    second = 0
                    for row in range(1 << (rest + 1)):
                        part = high if row & 1 else low
                        if part >> (row >> 1) & 1:
                            second |= 1 << row
                    for gates, area, tree in decompositions(vt, second, rest + 1, index, budget - 1, memo):
                        for name, (first_area, output, pins) in first_cells.items():
                            inner = ("cell", name, output, list(zip(pins, bound)))
                            found.append((gates + 1, area + first_area, ("split", inner, tree, free)))
    # One choice per form of tree and pin order, at its smallest drives,
    # since the ECO picks among them by slack and the repair sizes later.
    found.sort(key=lambda entry: (entry[0], entry[1]))
    unique = []
    seen = set()
    for entry in found:
        text = form(entry[2])
        if text not in seen:
            seen.add(text)
            unique.append(entry)
        if len(unique) == KEPT_CHOICES:
            break
    memo[key] = unique
    return unique


def gate_list(tree, names):
    """Gates in build order, each (cell, output, {pin: source}); a source is an input pin or @N, gate N's output."""
    gates = []

    def build(node, variables):
        if node[0] == "cell":
            _, name, output, pins = node
            gates.append((name, output, {pin: variables[position] for pin, position in pins}))
            return f"@{len(gates) - 1}"
        _, inner, outer, free = node
        first = build(inner, variables)
        return build(outer, [first] + [variables[v] for v in free])

    build(tree, list(names))
    return gates


def tree_table(cells, gates, inputs):
    """Truth table of a gate tree over the barred cell's inputs, computed afresh from Liberty."""
    count = len(inputs)
    values = {}
    for index, name in enumerate(inputs):
        values[name] = sum(1 << row for row in range(1 << count) if row >> index & 1)
    full = (1 << (1 << count)) - 1
    for number, (cell, output, pins) in enumerate(gates):
        gate_inputs, _, table = single_output(cells[cell])
        result = 0
        for gate_row in range(1 << len(gate_inputs)):
            if not table >> gate_row & 1:
                continue
            term = full
            for position, pin in enumerate(gate_inputs):
                value = values[pins[pin]]
                term &= value if gate_row >> position & 1 else full & ~value
            result |= term
        values[f"@{number}"] = result
    return values[f"@{len(gates) - 1}"]


def replacements(cells, barred, three_input, avoid):
    """Resize choices of barred SLVT cells and gate trees of three-input gates."""
    allowed = [n for n in cells if n not in barred]
    builders = [n for n in allowed if not any(fnmatch.fnmatchcase(n, pattern) for pattern in avoid)]
    index = gate_index(cells, builders)
    resize = {}
    split = {}
    missing = []
    memo = {}
    for name in sorted(barred):
        cell = cells[name]
        if name in three_input:
            inputs, output, table = single_output(cell)
            trees = decompositions(cell["vt"], table, len(inputs), index, MOST_GATES, memo)
            trees = [t for t in trees if t[0] >= 2]
            if not trees:
                missing.append(f"{name}: no decomposition into {MOST_GATES} allowed gates or fewer")
                continue
            for count, area, tree in trees:
                if tree_table(cells, gate_list(tree, inputs), inputs) != table:
                    fail(f"{name}: the gate tree {describe(gate_list(tree, inputs))} computes another function")
            split[name] = {
                "output": output,
                "area": cell_area(cell),
                "choices": [
                    {"gates": gate_list(tree, inputs), "area": round(area, 5)}
                    for count, area, tree in trees
                ],
            }
            continue
        key = function_key(cell)
        base, tag = name.rsplit("_ASAP7_75t_", 1)
        drive = drive_strength(base)
        larger = sorted(
            (drive_strength(n.rsplit("_ASAP7_75t_", 1)[0]), n)
            for n in allowed
            if cells[n]["vt"] == "SL" and function_key(cells[n]) == key
            and drive_strength(n.rsplit("_ASAP7_75t_", 1)[0]) > drive
        )
        twins = []
        for flavor in ("L", "R"):
            twin = f"{base}_ASAP7_75t_{flavor}"
            if twin in cells and function_key(cells[twin]) == key and cell_area(cells[twin]) == cell_area(cell):
                twins.append(twin)
        if not larger and not twins:
            missing.append(f"{name}: no larger SLVT drive and no LVT or RVT twin")
            continue
        resize[name] = {"larger": [n for _, n in larger], "twins": twins}
    return resize, split, missing


def write_replacements(path, resize, split):
    lines = ["# replacements of the barred cells", "", "set kit_resize {"]
    for name, entry in sorted(resize.items()):
        lines.append(f"  {name} {{larger {{{' '.join(entry['larger'])}}} twins {{{' '.join(entry['twins'])}}}}}")
    lines += ["}", "", "set kit_split {"]
    for name, entry in sorted(split.items()):
        lines.append(f"  {name} {{")
        lines.append(f"    output {entry['output']}")
        lines.append("    choices {")
        for choice in entry["choices"]:
            gates = " ".join(
                "{" + f"{cell} {output} {{" + " ".join(f"{pin} {source}" for pin, source in sorted(pins.items())) + "}}"
                for cell, output, pins in choice["gates"]
            )
            lines.append(f"      {{area {choice['area']} gates {{{gates}}}}}")
        lines.append("    }")
        lines.append("  }")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def describe(gates):
    """Gate tree in words, such as AND3x1(A1,A2,A3) -> AO21x1(@0,B1,B2)."""
    words = []
    for cell, output, pins in gates:
        short = cell.rsplit("_ASAP7_75t_", 1)[0]
        words.append(f"{short}({','.join(pins[p] for p in sorted(pins))})")
    return " -> ".join(words)


# ----------------------------------------------------------------------------
# Router and extraction capacitance
# ----------------------------------------------------------------------------

def scale_option(words, option):
    index = words.index(option)
    words[index + 1] = f"{float(words[index + 1]) * CAP_SCALE:.6E}"


def update_layer_rc(source, target):
    changed = []
    lines = [f"# {target.name} : router RC with M1-M7 capacitance raised {CAP_SCALE - 1:.0%}", ""]
    for line in source.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "set_layer_rc" and "-layer" in words and "-capacitance" in words:
            layer = words[words.index("-layer") + 1]
            if layer in SCALED_LAYERS:
                before = words[words.index("-capacitance") + 1]
                scale_option(words, "-capacitance")
                changed.append((layer, before, words[words.index("-capacitance") + 1]))
        elif words[0] == "set_wire_rc" and "-capacitance" in words:
            kind = next(w for w in words if w in ("-signal", "-clock"))
            before = words[words.index("-capacitance") + 1]
            scale_option(words, "-capacitance")
            changed.append((f"wire {kind[1:]}", before, words[words.index("-capacitance") + 1]))
        lines.append(" ".join(words))
    missing = set(SCALED_LAYERS) - {name for name, _, _ in changed}
    if missing:
        fail(f"{source} gives no capacitance for {', '.join(sorted(missing))}")
    target.write_text("\n".join(lines) + "\n")
    return changed


def update_rules(source, target):
    """Coupling and fringe columns of every table of M1-M7 wires, times the scale."""
    scaled_tables = {layer: 0 for layer in SCALED_LAYERS}
    values = 0
    layer = None
    resistance_table = False
    output = []
    for line in source.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "Metal":
            layer = f"M{words[1]}"
            resistance_table = words[2:3] == ["RESOVER"]
        elif words[:1] == ["DIST"] and layer in scaled_tables:
            scaled_tables[layer] += 1
        elif len(words) == 4 and layer in scaled_tables and re.match(r"^[\d.eE+-]+$", words[0]):
            # A resistance table holds two spacings, the fringe and the
            # resistance; the others hold spacing, coupling, fringe, resistance.
            numbers = [float(w) for w in words]
            if not resistance_table:
                numbers[1] *= CAP_SCALE
            numbers[2] *= CAP_SCALE
            line = " ".join(f"{n:.7g}" for n in numbers)
            values += 1
        output.append(line)
    missing = [name for name, count in scaled_tables.items() if count == 0]
    if missing:
        fail(f"{source} has no tables for {', '.join(missing)}")
    target.write_text("\n".join(output) + "\n")
    return scaled_tables, values


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Derive the late kit update from the installed platform.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--avoid", nargs="*", default=[], metavar="PATTERN",
                        help="cells that the layout flow never uses, left out of the gate trees")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    library_dir = platform / "lib" / "NLDM"
    if not library_dir.is_dir():
        fail(f"no Liberty folder {library_dir}")
    out.mkdir(parents=True, exist_ok=True)

    # slow-corner libraries of every Vt
    cells = {}
    files = 0
    families = []
    for path in sorted(library_dir.iterdir()):
        found = LIB_NAME.match(path.name)
        if not found:
            continue
        vt = VT_TAGS[found.group(2)]
        families.append((found.group(1), found.group(2)))
        for name, cell in read_cells(path).items():
            cell["vt"] = vt
            cell["family"] = found.group(1)
            cells[name] = cell
        files += 1
    if not files:
        fail(f"no slow-corner Liberty files in {library_dir}")
    read = {(family, vt) for family, vt in families}
    absent = [f"{family} {vt}" for family in FAMILIES for vt in VT_TAGS if (family, vt) not in read]
    if absent:
        fail(f"no slow-corner Liberty file in {library_dir} for {', '.join(absent)}")

    # smallest SLVT drive of each function
    functions = {}
    for name, cell in cells.items():
        if cell["vt"] != "SL":
            continue
        key = function_key(cell)
        if key is not None:
            functions.setdefault(key, []).append(name)
    smallest_slvt = []
    notes = []
    for members in functions.values():
        drives = {n: drive_strength(n.rsplit("_ASAP7_", 1)[0]) for n in members}
        least = min(drives.values())
        chosen = sorted(n for n in members if drives[n] == least)
        smallest_slvt.extend(chosen)
        loads = {n: max(float(p.get("max_capacitance", 0)) for p in cells[n]["pins"].values()) for n in members}
        for name in chosen:
            if loads[name] > min(loads.values()):
                notes.append(f"{name}: smallest drive by name, but not the smallest output max_capacitance")
    smallest_slvt.sort()

    # AND-OR and OR-AND gates with a three-input group
    three_input = []
    name_mismatch = []
    for name, cell in sorted(cells.items()):
        groups = groups_of(cell)
        named = re.match(r"^(AO|OA)\d", name) or re.match(r"^(AOI|OAI)\d", name)
        if groups is not None and 3 in groups:
            three_input.append(name)
        if (groups is not None) != bool(named):
            name_mismatch.append(name)
    for name in name_mismatch:
        notes.append(f"{name}: the name and the Liberty function disagree on AND-OR or OR-AND form")

    dont_use = sorted(set(smallest_slvt) | set(three_input))
    (out / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    (out / "dont_use.tcl").write_text("set kit_dont_use {\n" + "".join(f"  {n}\n" for n in dont_use) + "}\n")

    # replacements
    resize, split, missing = replacements(cells, set(dont_use), set(three_input), args.avoid)
    if missing:
        fail("barred cells without a replacement:\n  " + "\n  ".join(missing))
    write_replacements(out / "replacements.tcl", resize, split)

    # wire capacitance
    layer_changes = update_layer_rc(platform / "setRC.tcl", out / "layer_rc.tcl")
    rule_tables, rule_values = update_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")

    # report
    by_vt = {}
    for name in three_input:
        by_vt[cells[name]["vt"]] = by_vt.get(cells[name]["vt"], 0) + 1
    report = [
        "Late kit update",
        "",
        f"Liberty files read        {files} (slow corner, every Vt)",
        f"Cells read                {len(cells)}",
        f"SLVT function groups      {len(functions)}",
        f"SLVT smallest drives      {len(smallest_slvt)}",
        f"Three-input AO/OA gates   {len(three_input)} ("
        + ", ".join(f"{vt} {count}" for vt, count in sorted(by_vt.items())) + ")",
        f"Don't-use cells in all    {len(dont_use)}",
        f"Resized or other Vt       {len(resize)}",
        f"Rebuilt as a gate pair    {sum(len(e['choices'][0]['gates']) == 2 for e in split.values())}",
        f"Rebuilt from more gates   {sum(len(e['choices'][0]['gates']) > 2 for e in split.values())}",
        "",
        "SLVT cells at their function's smallest drive:",
    ]
    report += [f"  {n}" for n in smallest_slvt]
    report += ["", "AND-OR and OR-AND gates with a three-input group:"]
    report += [f"  {n:32s} groups {'-'.join(str(g) for g in groups_of(cells[n]))}" for n in three_input]
    report += ["", "SLVT cells at their smallest drive, larger SLVT drives and same-drive twins:"]
    report += [
        f"  {n:28s} {' '.join(e['larger']) or '-'} | {' '.join(e['twins']) or '-'}"
        for n, e in sorted(resize.items())
    ]
    paired = {n: e for n, e in split.items() if len(e["choices"][0]["gates"]) == 2}
    larger = {n: e for n, e in split.items() if n not in paired}
    report += ["", "Three-input gates as a pair of allowed gates, the smallest by area:"]
    report += [f"  {n:28s} {describe(e['choices'][0]['gates'])}" for n, e in sorted(paired.items())]
    report += ["", "Three-input gates with no pair, as the smallest allowed decomposition:"]
    report += [f"  {n:28s} {describe(e['choices'][0]['gates'])}" for n, e in sorted(larger.items())] or ["  none"]
    report += ["", f"Router RC, capacitance times {CAP_SCALE:.2f} (fF/um, before and after):"]
    report += [f"  {name:12s} {before:>14s} {after:>14s}" for name, before, after in layer_changes]
    report += ["", f"Extraction rules, coupling and fringe times {CAP_SCALE:.2f}:"]
    report += [f"  {layer:4s} {count:4d} tables" for layer, count in rule_tables.items()]
    report += [f"  {rule_values} table rows changed"]
    if notes:
        report += ["", "Notes:"] + [f"  {n}" for n in notes]
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:12]))


if __name__ == "__main__":
    main()
