#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare cells of a routed level against the plan
# ============================================================================

# Test notes: make check-spare-bad writes six damaged copies of release
# 1.3's final lane with spare_bad.py into build/checks-spare/bad/CASE/ and
# runs the check on each, as make check-spare-ars_lane does with
# SPARE_CHECK_DEF_ars_lane=build/checks-spare/bad/CASE/final.def and
# SPARE_CHECK_LIST_ars_lane=build/checks-spare/bad/CASE/spares.txt. Each
# copy fails on its own rule, first with the line given here.
#
#   missing   spare_lane_g00_01_0 left out of the DEF alone, placement:
#             spare_lane_g00_01_0 (line 78) is missing from the DEF
#   moved     spare_lane_g00_01_1 a site east in the DEF alone, placement:
#             spare_lane_g00_01_1 moved from (15.390, 46.170) FS to
#             (15.444, 46.170) FS
#   untied    the CLK of spare_lane_g00_01_0 off its tie net, ties:
#             spare_lane_g00_01_0 CLK is on no net, not on
#             spare_lane_g00_01_low
#   gap       grid group g02_02 out of both files, grid:
#             tile g02_02 is live (95.3% rows) and holds no group
#   keepout   spare_lane_g04_03_14 into the halo of bank 0 in both files,
#             keep-outs: spare_lane_g04_03_14 at (9.940, 22.104) is over
#             the halo of u_line_buffer.g_bank\[0\].u_sram.u_ram
#   block     spare_lane_ctrl_60, one of block ctrl's two BUFx2, onto grid
#             group g04_01 in both files, blocks: block ctrl: 1
#             BUFx2_ASAP7_75t_L within 20 um of its registers, the plan
#             has 2
#
# A coordinate of spares.txt written x27 fails as a line that cannot be
# parsed, and so does a plan line "halo one".

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict

SHORT = {"ars_lane": "lane", "ars_top": "top"}
HIGH_INPUTS = re.compile(r"^(NOR2|OR2|OA21)x")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
GRID_GROUP = re.compile(r"^g(\d\d)_(\d\d)$")
PORT_BUFFER = "port_buffer*"
ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
          "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
TURNED = {"E", "W", "FE", "FW"}
EPSILON = 1e-6
PLACE_TOLERANCE = 0.0005
GAP_FACTOR = 1.5
SHOWN = 6


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def kind_counts(words, where):
    if len(words) % 2:
        raise Unreadable(f"{where}: kinds do not pair with counts")
    kinds = {}
    for master, count in zip(words[::2], words[1::2]):
        if not count.isdigit() or master in kinds:
            raise Unreadable(f"{where}: cannot read kind {master} {count}")
        kinds[master] = int(count)
    return kinds


def plan_lines(path):
    """Lines of the plan with their continuations, and where each starts."""
    start = None
    joined = ""
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if start is None:
                start = number
            if line.endswith("\\"):
                joined += line[:-1] + " "
                continue
            yield start, joined + line
            start = None
            joined = ""
    if start is not None:
        raise Unreadable(f"{path} ends inside a continued line")


def read_plan(path, level):
    plan = {"blocks": []}
    numbers = ("pitch", "tile_live", "halo", "channel", "port_band")
    for number, line in plan_lines(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{path} line {number}"
        key = words[0]
        try:
            if key in numbers and len(words) == 2:
                plan[key] = float(words[1])
            elif key in ("tie_low", "tie_high") and len(words) == 2:
                plan[key] = words[1]
            elif key == "grid_kinds":
                plan[key] = kind_counts(words[1:], where)
            elif key == "block" and ":" in words:
                colon = words.index(":")
                block_level, name, distance = words[1:4]
                anchors = words[4:colon]
                if not anchors:
                    raise Unreadable(f"{where}: block {name} has no anchor pattern")
                if block_level == level:
                    plan["blocks"].append({"name": name, "distance": float(distance), "anchors": anchors,
                                           "kinds": kind_counts(words[colon + 1:], where)})
            else:
                raise Unreadable(f"{where} cannot be parsed: {line.strip()}")
        except ValueError:
            raise Unreadable(f"{where} cannot be parsed: {line.strip()}")
    missing = [key for key in numbers + ("tie_low", "tie_high", "grid_kinds") if key not in plan]
    if missing:
        raise Unreadable(f"{path} gives no {', '.join(missing)}")
    return plan


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    sites = {}
    masters = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": None, "pins": {}}
                elif words[0] == "SIZE" and (site or macro):
                    size = (float(words[1]), float(words[3]))
                    if site:
                        sites[site] = size
                    else:
                        masters[macro]["size"] = size
                elif macro is None:
                    if words[:2] == ["END", site]:
                        site = None
                elif words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin:
                    masters[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sites, masters


def is_standard(master):
    return master["class"].startswith("CORE")


def statements(text, first):
    """Statements of one DEF section, as token lists, the first line given."""
    tokens = []
    for line in text:
        words = line.split()
        if words[:2] == ["END", first]:
            if tokens:
                raise Unreadable(f"section {first} ends inside a statement")
            return
        tokens.extend(words)
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    raise Unreadable(f"section {first} has no end")


def read_def(path, sites, masters):
    design = {"units": None, "rows": [], "cells": {}, "nets": {}}
    filler = {name for name, master in masters.items()
              if master["class"].endswith(("SPACER", "WELLTAP"))}
    sections = set()
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "ROW":
                design["rows"].append(read_row(words, sites, design["units"]))
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for tokens in statements(text, "COMPONENTS"):
                    read_component(tokens, design, filler)
            elif words[0] == "NETS":
                sections.add("NETS")
                for tokens in net_statements(text):
                    read_net(tokens, design)
    if design["units"] is None or not design["rows"] or sections != {"COMPONENTS", "NETS"}:
        raise Unreadable(f"{path} lacks units, rows, components or nets")
    return design


def read_row(words, sites, units):
    if units is None or len(words) < 7 or words[2] not in sites:
        raise Unreadable(f"row {' '.join(words[:3])} cannot be read")
    width, height = sites[words[2]]
    x, y = int(words[3]) / units, int(words[4]) / units
    across = up = 1
    step_x = step_y = 0.0
    if "DO" in words:
        index = words.index("DO")
        across, up = int(words[index + 1]), int(words[index + 3])
    if "STEP" in words:
        index = words.index("STEP")
        step_x, step_y = int(words[index + 1]) / units, int(words[index + 2]) / units
    return (x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height)


def read_component(tokens, design, filler):
    if tokens[0] != "-" or len(tokens) < 3:
        raise Unreadable(f"component {' '.join(tokens[:3])} cannot be read")
    name, master = tokens[1], tokens[2]
    if master in filler:
        return
    cell = {"master": master, "status": None, "place": None, "orient": None}
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            units = design["units"]
            cell["status"] = token
            cell["place"] = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units)
            cell["orient"] = tokens[index + 5]
    design["cells"][name] = cell


def net_statements(text):
    """Name and connections of every net, leaving out its wiring."""
    name = None
    connections = []
    listing = False
    for line in text:
        words = line.split()
        if words[:2] == ["END", "NETS"]:
            return
        if not words:
            continue
        if name is None:
            if words[0] != "-" or len(words) < 2:
                raise Unreadable(f"net line cannot be read: {line.strip()}")
            name = words[1]
            words = words[2:]
            listing = True
        if listing:
            if "+" in words:
                connections.extend(words[:words.index("+")])
                listing = False
            else:
                connections.extend(word for word in words if word != ";")
        if words and words[-1] == ";":
            yield name, connections
            name = None
            connections = []
    raise Unreadable("section NETS has no end")


def read_net(statement, design):
    name, tokens = statement
    pins = []
    for index in range(0, len(tokens) - 3, 4):
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise Unreadable(f"net {name}: connections cannot be read")
        pins.append((tokens[index + 1], tokens[index + 2]))
    if len(tokens) % 4:
        raise Unreadable(f"net {name}: connections cannot be read")
    if name.startswith("spare_") or any(owner.startswith("spare_") for owner, _ in pins):
        design["nets"][name] = pins


def read_spare_list(path):
    listed = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                name, master, group, x, y, orient = words
                entry = {"master": master, "group": group, "place": (float(x), float(y)),
                         "orient": ORIENT.get(orient, orient), "line": number}
            except ValueError:
                raise Unreadable(f"{path} line {number} cannot be parsed: {line.strip()}")
            if name in listed:
                raise Unreadable(f"{path} line {number}: {name} is listed twice")
            listed[name] = entry
    return listed


def read_chains(path):
    chain_of = {}
    chain = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 4:
                    raise Unreadable(f"{path} line {number} cannot be parsed: {line.strip()}")
                chain = words[1]
            elif chain is None or len(words) != 1:
                raise Unreadable(f"{path} line {number} cannot be parsed: {line.strip()}")
            else:
                chain_of[words[0]] = chain
    if chain is None:
        raise Unreadable(f"{path} holds no chain")
    return chain_of


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box_of(cell, masters):
    width, height = masters[cell["master"]]["size"]
    if cell["orient"] in TURNED:
        width, height = height, width
    x, y = cell["place"]
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON
            and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def inside(box, frame):
    return (box[0] >= frame[0] - EPSILON and box[1] >= frame[1] - EPSILON
            and box[2] <= frame[2] + EPSILON and box[3] <= frame[3] + EPSILON)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def area_outside(box, covers):
    """Area of a box that none of the covering boxes reaches."""
    covers = [clip(cover, box) for cover in covers]
    covers = [c for c in covers if c[2] > c[0] + EPSILON and c[3] > c[1] + EPSILON]
    total = (box[2] - box[0]) * (box[3] - box[1])
    if not covers:
        return total
    edges = sorted({box[1], box[3]} | {c[1] for c in covers} | {c[3] for c in covers})
    for low, high in zip(edges, edges[1:]):
        spans = sorted((c[0], c[2]) for c in covers if c[1] <= low + EPSILON and c[3] >= high - EPSILON)
        covered = 0.0
        reach = None
        for start, end in spans:
            if reach is None or start > reach:
                covered += end - start
                reach = end
            elif end > reach:
                covered += end - reach
                reach = end
        total -= covered * (high - low)
    return total


def keep_outs(design, masters, plan, level):
    """Keep-out boxes, each with what it keeps out."""
    macros = []
    bands = []
    for name, cell in design["cells"].items():
        if cell["place"] is None:
            continue
        if not is_standard(masters[cell["master"]]):
            macros.append((name, box_of(cell, masters)))
        elif level == "ars_top" and fnmatch.fnmatchcase(name, PORT_BUFFER):
            bands.append((f"the port band of {name}", grow(box_of(cell, masters), plan["port_band"])))
    boxes = [(f"the halo of {name}", grow(box, plan["halo"])) for name, box in macros]

    # channels between facing macro edges
    channels = []
    for first, first_box in macros:
        for second, second_box in macros:
            gap_x = second_box[0] - first_box[2]
            gap_y = second_box[1] - first_box[3]
            low_y, high_y = max(first_box[1], second_box[1]), min(first_box[3], second_box[3])
            low_x, high_x = max(first_box[0], second_box[0]), min(first_box[2], second_box[2])
            if EPSILON < gap_x <= plan["channel"] + EPSILON and high_y > low_y:
                channels.append((f"the channel between {first} and {second}",
                                 (first_box[2], low_y, second_box[0], high_y)))
            if EPSILON < gap_y <= plan["channel"] + EPSILON and high_x > low_x:
                channels.append((f"the channel between {first} and {second}",
                                 (low_x, first_box[3], high_x, second_box[1])))
    return {"macros": len(macros), "channels": len(channels), "bands": len(bands),
            "boxes": boxes + channels + bands}


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def spare_groups(design, masters, plan, level):
    """Spares of the DEF by group, with the names that cannot be read."""
    short = SHORT[level]
    blocks = "|".join(re.escape(block["name"]) for block in plan["blocks"])
    pattern = re.compile(rf"^spare_{short}_(g\d\d_\d\d{'|' + blocks if blocks else ''})_(\d+|tielo|tiehi)$")
    groups = defaultdict(dict)
    unread = []
    for name, cell in design["cells"].items():
        if not name.startswith("spare_"):
            continue
        if cell["master"] not in masters or masters[cell["master"]]["size"] is None:
            raise Unreadable(f"no LEF size for {cell['master']} of {name}")
        found = pattern.match(name)
        if found:
            groups[found.group(1)][name] = dict(cell, role=found.group(2))
        else:
            unread.append(name)
    return groups, unread


def pins_of(master, masters, direction):
    return [pin for pin, way in masters[master]["pins"].items() if way == direction]


class Rule:
    def __init__(self, name):
        self.name = name
        self.items = []
        self.figures = ""

    def miss(self, text):
        self.items.append(text)

    def lines(self, level):
        verdict = "FAIL" if self.items else "pass"
        yield f"spare {level}, {self.name}: {verdict}, {self.figures}"
        for item in self.items[:SHOWN]:
            yield f"    {item}"
        if len(self.items) > SHOWN:
            yield f"    and {len(self.items) - SHOWN} more"


def check_count(rule, groups, unread, plan):
    for name in unread:
        rule.miss(f"{name}: the name gives no level, group and index")
    grid = sorted(group for group in groups if GRID_GROUP.match(group))
    blocks = {block["name"]: block for block in plan["blocks"]}
    for group, cells in sorted(groups.items()):
        kinds = Counter(cell["master"] for cell in cells.values() if cell["role"].isdigit())
        for role, tie in (("tielo", plan["tie_low"]), ("tiehi", plan["tie_high"])):
            found = [cell["master"] for cell in cells.values() if cell["role"] == role]
            if found != [tie]:
                rule.miss(f"group {group}: {role} is {' '.join(found) or 'missing'}, the plan has {tie}")
        if group in blocks:
            for kind, count in blocks[group]["kinds"].items():
                if kinds[kind] < count:
                    rule.miss(f"block {group}: {kinds[kind]} {kind}, the plan has at least {count}")
        elif kinds != Counter(plan["grid_kinds"]):
            wrong = sorted(set(kinds) | set(plan["grid_kinds"]))
            rule.miss(f"grid group {group} holds " + ", ".join(
                f"{kinds[kind]} {kind} for {plan['grid_kinds'].get(kind, 0)}"
                for kind in wrong if kinds[kind] != plan["grid_kinds"].get(kind, 0)))
    for name in blocks:
        if name not in groups:
            rule.miss(f"block {name} holds no spare")
    cells = sum(len(groups[group]) for group in grid)
    figures = [f"{len(grid)} grid groups of {sum(plan['grid_kinds'].values())} spares and 2 ties "
               f"planned, {cells} cells"]
    for name in blocks:
        spares = sum(1 for cell in groups.get(name, {}).values() if cell["role"].isdigit())
        figures.append(f"block {name} {spares} spares and {len(groups.get(name, {})) - spares} ties")
    rule.figures = ", ".join(figures)


def check_placement(rule, groups, listed, list_path):
    placed = {}
    for group, cells in groups.items():
        for name, cell in cells.items():
            placed[name] = dict(cell, group=group)
    missing = moved = 0
    for name, entry in sorted(listed.items(), key=lambda item: item[1]["line"]):
        cell = placed.get(name)
        if cell is None:
            missing += 1
            rule.miss(f"{name} (line {entry['line']}) is missing from the DEF")
            continue
        if cell["master"] != entry["master"]:
            rule.miss(f"{name} is {cell['master']} in the DEF, {entry['master']} in the list")
        if cell["group"] != entry["group"]:
            rule.miss(f"{name} is listed in group {entry['group']}, its name gives {cell['group']}")
        if cell["place"] is None:
            moved += 1
            rule.miss(f"{name} is not placed in the DEF")
        elif (abs(cell["place"][0] - entry["place"][0]) > PLACE_TOLERANCE
              or abs(cell["place"][1] - entry["place"][1]) > PLACE_TOLERANCE
              or cell["orient"] != entry["orient"]):
            moved += 1
            rule.miss(f"{name} moved from ({entry['place'][0]:.3f}, {entry['place'][1]:.3f}) {entry['orient']} "
                      f"to ({cell['place'][0]:.3f}, {cell['place'][1]:.3f}) {cell['orient']}")
    unlisted = sorted(set(placed) - set(listed))
    for name in unlisted:
        rule.miss(f"{name} is in the DEF, not in {list_path}")
    rule.figures = (f"{len(listed)} listed, {len(listed) - missing - moved} in place, {missing} missing, "
                    f"{moved} moved, {len(unlisted)} not listed")


def check_ties(rule, design, masters, groups, plan, short):
    pin_net = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            pin_net[pin] = net
    inputs = tied = outputs = unconnected = 0
    tie_nets = 0
    for group, cells in sorted(groups.items()):
        nets = {"low": f"spare_{short}_{group}_low", "high": f"spare_{short}_{group}_high"}

        # tie nets and their drivers
        for role, level in (("tielo", "low"), ("tiehi", "high")):
            tie = f"spare_{short}_{group}_{role}"
            net = nets[level]
            if net not in design["nets"]:
                rule.miss(f"net {net} is missing")
                continue
            tie_nets += 1
            drivers = []
            for owner, pin in design["nets"][net]:
                if owner == "PIN":
                    drivers.append(f"port {pin}")
                elif owner not in design["cells"] or design["cells"][owner]["master"] not in masters:
                    drivers.append(f"{owner} {pin} (no such cell)")
                elif masters[design["cells"][owner]["master"]]["pins"].get(pin) != "INPUT":
                    drivers.append(f"{owner} {pin}")
            if tie not in cells or len(drivers) != 1 or not drivers[0].startswith(f"{tie} "):
                rule.miss(f"net {net} is driven by {', '.join(drivers) or 'nothing'}, not {tie} alone")

        # spare inputs and outputs
        for name, cell in sorted(cells.items()):
            master = cell["master"]
            if cell["role"].isdigit():
                wanted = nets["high"] if HIGH_INPUTS.match(master) else nets["low"]
                for pin in pins_of(master, masters, "INPUT"):
                    inputs += 1
                    net = pin_net.get((name, pin))
                    if net == wanted:
                        tied += 1
                    else:
                        rule.miss(f"{name} {pin} is on {net or 'no net'}, not on {wanted}")
                for pin in pins_of(master, masters, "OUTPUT"):
                    outputs += 1
                    if (name, pin) in pin_net:
                        rule.miss(f"output {name} {pin} is on net {pin_net[(name, pin)]}")
                    else:
                        unconnected += 1
    rule.figures = (f"{tied} of {inputs} inputs on their group's tie nets, {tie_nets} tie nets, "
                    f"{unconnected} of {outputs} outputs open")


def tile_name(column, row):
    return f"g{column:02d}_{row:02d}"


def check_grid(rule, design, masters, groups, plan, blocked):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    pitch = plan["pitch"]
    columns = math.ceil((core[2] - core[0]) / pitch - EPSILON)
    lines = math.ceil((core[3] - core[1]) / pitch - EPSILON)
    tiles = {}
    for column in range(columns):
        for row in range(lines):
            tiles[(column, row)] = (core[0] + column * pitch, core[1] + row * pitch,
                                    core[0] + (column + 1) * pitch, core[1] + (row + 1) * pitch)

    # Every tile is measured against the full pitch squared, also where the
    # core's edge cuts it, so a narrow strip along that edge is never live.
    share = {}
    for key, tile in tiles.items():
        near = [box for _, box in blocked if overlaps(box, tile)]
        area = 0.0
        for row_box in rows:
            piece = clip(row_box, tile)
            if piece[2] > piece[0] + EPSILON and piece[3] > piece[1] + EPSILON:
                area += area_outside(piece, [box for box in near if overlaps(box, piece)])
        share[key] = area / (pitch * pitch)
    live = {key for key, value in share.items() if value >= plan["tile_live"] - EPSILON}

    # one group in each live tile, inside it
    centres = {}
    for group, cells in sorted(groups.items()):
        found = GRID_GROUP.match(group)
        if not found:
            continue
        key = (int(found.group(1)), int(found.group(2)))
        if key not in tiles:
            rule.miss(f"group {group} names a tile outside the {columns} by {lines} grid")
            continue
        if key not in live:
            rule.miss(f"group {group} lies in a tile that is not live ({100 * share[key]:.1f}% rows)")
        boxes = [box_of(cell, masters) for cell in cells.values() if cell["place"] is not None]
        for name, cell in sorted(cells.items()):
            if cell["place"] is None or not inside(box_of(cell, masters), tiles[key]):
                rule.miss(f"{name} lies outside tile {group}")
        if boxes:
            centres[key] = centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                                   max(b[2] for b in boxes), max(b[3] for b in boxes)))
    empty = sorted(live - set(centres))
    for key in empty:
        rule.miss(f"tile {tile_name(*key)} is live ({100 * share[key]:.1f}% rows) and holds no group")

    # steps between groups of neighbouring live tiles
    limit = GAP_FACTOR * pitch
    steps = {"x": 0.0, "y": 0.0}
    gaps = 0
    for key in sorted(live):
        for axis, other in (("x", (key[0] + 1, key[1])), ("y", (key[0], key[1] + 1))):
            if other not in live:
                continue
            if key not in centres or other not in centres:
                gaps += 1
                continue
            index = 0 if axis == "x" else 1
            step = abs(centres[other][index] - centres[key][index])
            steps[axis] = max(steps[axis], step)
            if step > limit + EPSILON:
                gaps += 1
                rule.miss(f"grid gap of {step:.2f} um in {axis} between {tile_name(*key)} and {tile_name(*other)}")
    rule.figures = (f"{len(live)} of {len(tiles)} tiles of {pitch:g} um live, {len(centres)} groups, "
                    f"{len(empty)} live without a group, largest step {steps['x']:.2f} um in x and "
                    f"{steps['y']:.2f} um in y (limit {limit:g} um), {gaps} {'gap' if gaps == 1 else 'gaps'}")


def check_keep_outs(rule, masters, groups, plan, keep):
    cells = 0
    for group, members in sorted(groups.items()):
        for name, cell in sorted(members.items()):
            if cell["place"] is None:
                continue
            cells += 1
            box = box_of(cell, masters)
            for what, blocked in keep["boxes"]:
                if overlaps(box, blocked):
                    rule.miss(f"{name} at ({cell['place'][0]:.3f}, {cell['place'][1]:.3f}) is over {what}")
    rule.figures = (f"{cells} spares against {keep['macros']} macros with a {plan['halo']:g} um halo, "
                    f"{keep['channels']} channels up to {plan['channel']:g} um and "
                    f"{keep['bands']} port bands of {plan['port_band']:g} um")


def anchors_of(design, masters, block):
    """Centres of the registers that a block's anchor patterns name."""
    return [centre(box_of(cell, masters)) for name, cell in design["cells"].items()
            if cell["place"] is not None and REGISTER.match(cell["master"])
            and not name.startswith("spare_")
            and any(fnmatch.fnmatchcase(name, pattern) for pattern in block["anchors"])]


def check_blocks(rule, design, masters, groups, plan):
    figures = []
    for block in plan["blocks"]:
        anchors = anchors_of(design, masters, block)
        if not anchors:
            rule.miss(f"block {block['name']}: no register matches {' '.join(block['anchors'])}")
            continue
        near = Counter()
        farthest = 0.0
        spares = 0
        for name, cell in groups.get(block["name"], {}).items():
            if not cell["role"].isdigit() or cell["place"] is None:
                continue
            spares += 1
            x, y = centre(box_of(cell, masters))
            distance = min(math.hypot(x - ax, y - ay) for ax, ay in anchors)
            farthest = max(farthest, distance)
            if distance <= block["distance"] + EPSILON:
                near[cell["master"]] += 1
        for kind, count in block["kinds"].items():
            if near[kind] < count:
                rule.miss(f"block {block['name']}: {near[kind]} {kind} within {block['distance']:g} um "
                          f"of its registers, the plan has {count}")
        figures.append(f"{block['name']} {sum(near.values())} of {spares} spares within "
                       f"{block['distance']:g} um of {len(anchors)} registers (farthest {farthest:.2f} um)")
    rule.figures = ", ".join(figures) or "no block planned"


def check_scan(rule, design, groups, chain_of, chains_path, short):
    pin_net = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            pin_net[pin] = net
    flops = 0
    for name in sorted(chain_of):
        if name.startswith("spare_"):
            rule.miss(f"{name} is on chain {chain_of[name]}")
    for group, cells in sorted(groups.items()):
        ties = {f"spare_{short}_{group}_low", f"spare_{short}_{group}_high"}
        for name, cell in sorted(cells.items()):
            if not REGISTER.match(cell["master"]) or not cell["role"].isdigit():
                continue
            flops += 1
            for pin in ("SI", "SE"):
                if pin_net.get((name, pin)) not in ties:
                    rule.miss(f"{name} {pin} is on {pin_net.get((name, pin)) or 'no net'}, not a tie net")
    rule.figures = f"{flops} spare flip-flops, none on a chain of {chains_path}, SI and SE tied"


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(groups, plan):
    blocks = [block["name"] for block in plan["blocks"]]
    columns = ["grid"] + blocks
    counts = defaultdict(Counter)
    for group, cells in groups.items():
        column = group if group in blocks else "grid"
        for cell in cells.values():
            counts[cell["master"]][column] += 1
    order = list(plan["grid_kinds"]) + [plan["tie_low"], plan["tie_high"]]
    kinds = order + sorted(set(counts) - set(order))
    width = max([len(kind) for kind in kinds] + [4])
    yield f"  {'kind':{width}s}" + "".join(f" {column:>6s}" for column in columns) + f" {'total':>6s}"
    for kind in kinds:
        values = [counts[kind][column] for column in columns]
        yield f"  {kind:{width}s}" + "".join(f" {value:6d}" for value in values) + f" {sum(values):6d}"
    totals = [sum(counts[kind][column] for kind in kinds) for column in columns]
    yield f"  {'all':{width}s}" + "".join(f" {value:6d}" for value in totals) + f" {sum(totals):6d}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a level's spare cells against the spare plan.")
    parser.add_argument("--level", choices=sorted(SHORT), required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--spares", required=True, help="list of the placed spares")
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    args = parser.parse_args()
    level = args.level

    try:
        plan = read_plan(args.plan, level)
        sites, masters = read_lef(args.lef)
        listed = read_spare_list(args.spares)
        chain_of = read_chains(args.chains)
        design = read_def(args.def_file, sites, masters)
        unknown = sorted({cell["master"] for cell in design["cells"].values() if cell["master"] not in masters})
        if unknown:
            raise Unreadable(f"no LEF for {', '.join(unknown[:5])}")
        groups, unread = spare_groups(design, masters, plan, level)
    except OSError as error:
        print(f"spare {level}: FAIL, cannot read {error.filename}: {error.strerror}")
        return 1
    except (Unreadable, IndexError, ValueError) as error:
        print(f"spare {level}: FAIL, {error}")
        return 1
    if not groups:
        print(f"spare {level}: FAIL, {args.def_file} holds no spare")
        return 1

    short = SHORT[level]
    keep = keep_outs(design, masters, plan, level)
    rules = [Rule(name) for name in ("count", "placement", "ties", "grid", "keep-outs", "blocks", "scan")]
    check_count(rules[0], groups, unread, plan)
    check_placement(rules[1], groups, listed, args.spares)
    check_ties(rules[2], design, masters, groups, plan, short)
    check_grid(rules[3], design, masters, groups, plan, keep["boxes"])
    check_keep_outs(rules[4], masters, groups, plan, keep)
    check_blocks(rules[5], design, masters, groups, plan)
    check_scan(rules[6], design, groups, chain_of, args.chains, short)

    for rule in rules:
        for line in rule.lines(level):
            print(line)
    for line in table(groups, plan):
        print(line)
    failed = [rule.name for rule in rules if rule.items]
    if failed:
        print(f"spare {level}: FAIL, {', '.join(failed)}")
        return 1
    print(f"spare {level}: pass, {len(rules)} rules on {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
