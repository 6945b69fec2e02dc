#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, grid and scan checks of a placed level
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

PLAN = {
    "lane": {
        "utilization": 63.0,
        "die": (150.498, 109.620),
        "signal_layers": "M2-M6",
        "supply_pin_layer": "M6",
        "grid_layers": {"M1", "M2", "M5", "M6"},
        "chains": {"clk": 16},
    },
    "top": {
        "utilization": 62.0,
        "die": (639.522, 178.740),
        "signal_layers": "M2-M7",
        "grid_layers": {"M1", "M2", "M7", "M8", "M9"},
        "chains": {"clk": 3, "hclk": 1},
        "max_lane_channel": 12.0,
    },
}
UTILIZATION_TOLERANCE = 0.5
UTILIZATION_BELOW     = 2.0
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
# Spare flip-flops stay off the chains, with SI and SE tied, until a change
# in the metal layers takes one into use.
SPARE = re.compile(r"^spare_")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


class Misses:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)

    def expect(self, condition, text):
        if not condition:
            self.add(text)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{.*\}|\S+)")
    with open(path) as text:
        for line in text:
            found = pattern.match(line.strip())
            if found:
                value = found.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[found.group(1)] = value.strip()
    return settings


def read_lef(paths):
    """Size and class of every macro, with the layers of its supply pins."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "supply_layers": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "LAYER" and pin in ("VDD", "VSS"):
                    masters[name]["supply_layers"].add(words[1])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def def_sections(path):
    sections = {}
    current = None
    header = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if current is None:
                if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                    current = words[0]
                    sections[current] = []
                else:
                    header.append(line)
            elif words[:2] == ["END", current]:
                current = None
            else:
                sections[current].append(line)
    sections["HEADER"] = header
    return sections


def statements(lines):
    return [s.strip() for s in " ".join(line.strip() for line in lines).split(";") if s.strip()]


def read_def(path):
    sections = def_sections(path)
    design = {"units": 1000.0, "die": None, "components": {}, "pins": {},
              "nets": {}, "special": {}, "vias": {}}
    for line in sections["HEADER"]:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(words[3])
        elif words and words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = tuple(n / design["units"] for n in numbers[:4])
    units = design["units"]

    for statement in statements(sections.get("COMPONENTS", [])):
        words = statement.split()
        if words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        component = {"master": words[2], "placed": None, "orient": None}
        if place:
            component["placed"] = (int(place.group(2)) / units, int(place.group(3)) / units)
            component["orient"] = place.group(4)
        design["components"][words[1]] = component

    for statement in statements(sections.get("PINS", [])):
        words = statement.split()
        if words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        pin = {"net": net.group(1) if net else words[1], "layer": None, "box": None}
        if layer and place:
            x = int(place.group(2))
            y = int(place.group(3))
            corners = [int(layer.group(n)) for n in range(2, 6)]
            pin["layer"] = layer.group(1)
            pin["box"] = ((x + corners[0]) / units, (y + corners[1]) / units,
                          (x + corners[2]) / units, (y + corners[3]) / units)
        design["pins"][words[1]] = pin

    for statement in statements(sections.get("NETS", [])):
        words = statement.split()
        if words[0] != "-":
            continue
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])

    for statement in statements(sections.get("VIAS", [])):
        words = statement.split()
        if words[0] != "-":
            continue
        listed = re.search(r"\+ LAYERS (\w+) \w+ (\w+)", statement)
        if listed:
            layers = {listed.group(1), listed.group(2)}
        else:
            layers = set(re.findall(r"\+ RECT (M\d+)", statement))
        design["vias"][words[1]] = layers

    for statement in statements(sections.get("SPECIALNETS", [])):
        words = statement.split()
        if words[0] != "-":
            continue
        wires = set()
        vias = []
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            parts = segment.split()
            placed_vias = re.findall(r"\( (-?\d+) (-?\d+) \) ([A-Za-z]\w*)", segment)
            for x, y, via in placed_vias:
                vias.append((int(x) / units, int(y) / units, via))
            # Fill patches belong to via stacks, not to straps.
            if parts and not placed_vias and "DRCFILL" not in segment:
                wires.add(parts[0])
        design["special"][words[1]] = {"layers": wires, "vias": vias}
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["placed"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def core_of(design, settings):
    margin = float(settings["core_margin"])
    die = design["die"]
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def is_tap(master, masters):
    return masters[master]["class"].endswith("WELLTAP")


def macros_of(design, masters, name):
    found = []
    for instance, component in design["components"].items():
        if component["master"] == name:
            found.append((instance, component))
    return found


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_utilization(misses, figures, plan, floorplan, settings, masters):
    core = core_of(floorplan, settings)
    cells = 0.0
    blocks = 0.0
    for component in floorplan["components"].values():
        master = component["master"]
        if master not in masters:
            misses.add(f"no LEF for master {master}")
            continue
        width, height = masters[master]["size"]
        if masters[master]["class"].startswith("BLOCK"):
            blocks += width * height
        elif not is_tap(master, masters):
            cells += width * height
    utilization = 100.0 * (cells + blocks) / area(core)
    figures["core"] = f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um"
    figures["floorplan utilization"] = f"{utilization:.2f}%"
    # The outline was sized at RTL freeze for the plan's figure. A netlist
    # rebuilt since then may fill it a little less, never more.
    misses.expect(plan["utilization"] - UTILIZATION_BELOW <= utilization
                  <= plan["utilization"] + UTILIZATION_TOLERANCE,
                  f"utilization at the floorplan is {utilization:.2f}%, the outline was sized for "
                  f"{plan['utilization']:.0f}% (from {UTILIZATION_BELOW:.1f} points below to "
                  f"{UTILIZATION_TOLERANCE:.1f} above)")

    # outline fixed at RTL freeze
    die = floorplan["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    misses.expect(abs(width - plan["die"][0]) < 1e-3 and abs(height - plan["die"][1]) < 1e-3,
                  f"die is {width:.3f} x {height:.3f} um, the outline fixed at RTL freeze is "
                  f"{plan['die'][0]:.3f} x {plan['die'][1]:.3f} um")


def check_placed(misses, figures, placed, settings, masters):
    core = core_of(placed, settings)
    halo = float(settings["macro_halo"])
    unplaced = [name for name, c in placed["components"].items() if c["placed"] is None]
    misses.expect(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")

    macros = []
    used = 0.0
    for name, component in placed["components"].items():
        if component["placed"] is None:
            continue
        box = box_of(component, masters)
        used += area(box)
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macros.append((name, box))
            misses.expect(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3
                          and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3,
                          f"macro {name} leaves the core")
    figures["placed utilization"] = f"{100.0 * used / area(core):.2f}%"

    for index, (name, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            misses.expect(not overlaps(box, other_box), f"macros {name} and {other} overlap")

    # keep-outs
    intruders = defaultdict(int)
    for name, component in placed["components"].items():
        master = component["master"]
        if component["placed"] is None or masters[master]["class"].startswith("BLOCK"):
            continue
        if is_tap(master, masters):
            continue
        box = box_of(component, masters)
        for macro, macro_box in macros:
            if overlaps(box, grow(macro_box, halo - 1e-3)):
                intruders[macro] += 1
    for macro, count in sorted(intruders.items()):
        misses.add(f"{count} cells inside the {halo} um keep-out of {macro}")


def check_grid(misses, plan, placed, masters):
    used = set()
    for special in placed["special"].values():
        used |= special["layers"]
    extra = used - plan["grid_layers"]
    misses.expect(not extra, f"grid wires on {sorted(extra)}, the plan has {sorted(plan['grid_layers'])}")

    # Every macro's supply pins take vias from the grid, for both rails.
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK") or component["placed"] is None:
            continue
        box = box_of(component, masters)
        for net in ("VDD", "VSS"):
            special = placed["special"].get(net)
            hits = 0
            if special:
                for x, y, via in special["vias"]:
                    if box[0] <= x <= box[2] and box[1] <= y <= box[3] \
                            and placed["vias"].get(via, set()) & master["supply_layers"]:
                        hits += 1
            misses.expect(hits > 0, f"{net} grid does not reach macro {name}")


def check_routing_settings(misses, plan, placed, settings):
    misses.expect(settings.get("signal_layers") == plan["signal_layers"],
                  f"signal layers {settings.get('signal_layers')}, the plan has {plan['signal_layers']}")
    low, high = (int(n) for n in re.findall(r"\d+", plan["signal_layers"]))
    for name, pin in placed["pins"].items():
        if pin["layer"] is None:
            misses.add(f"pin {name} is not placed")
            continue
        if pin["net"] in ("VDD", "VSS"):
            continue
        number = int(pin["layer"][1:])
        misses.expect(low <= number <= high, f"pin {name} on {pin['layer']}, outside {plan['signal_layers']}")


def check_chains(misses, figures, plan, placed, settings, chain_file):
    components = placed["components"]
    loads = defaultdict(list)
    port_net = {}
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_net[pin] = net
            else:
                loads[net].append((owner, pin))
    output_of = {}
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            if owner != "PIN" and pin in ("QN", "Y"):
                output_of[(owner, pin)] = net

    def next_flop(net):
        """Scan input reached from a net through buffers, with its inversions."""
        pending = [(net, 0)]
        seen = set()
        found = []
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                master = components[owner]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((owner, inversions))
                elif BUFFER.match(master) and (owner, "Y") in output_of:
                    pending.append((output_of[(owner, "Y")], inversions + bool(INVERTER.match(master))))
        return found

    def reaches_port(net, port):
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if port_net.get(port) == current:
                return True
            for owner, pin in loads[current]:
                if BUFFER.match(components[owner]["master"]) and (owner, "Y") in output_of:
                    pending.append(output_of[(owner, "Y")])
        return False

    listed = {}
    with open(chain_file) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "chain":
                listed[int(words[1])] = (words[2], int(words[3]))

    planned = plan["chains"]
    set_chains = {}
    for clock, bits in re.findall(r"(\w+) \{([\d ]+)\}", settings["scan_chains"]):
        set_chains[clock] = [int(b) for b in bits.split()]
    for clock, count in planned.items():
        misses.expect(len(set_chains.get(clock, [])) == count,
                      f"{len(set_chains.get(clock, []))} chains on {clock} in the settings, the plan has {count}")
    misses.expect(set(set_chains) == set(planned), f"chain clocks {sorted(set_chains)}, the plan has {sorted(planned)}")

    on_chain = set()
    lengths = defaultdict(list)
    for clock, bits in set_chains.items():
        for bit in bits:
            net = port_net.get(f"scan_in[{bit}]")
            length = 0
            ended = False
            while net is not None and length <= len(components):
                if reaches_port(net, f"scan_out[{bit}]") and length > 0:
                    ended = True
                    break
                following = next_flop(net)
                if len(following) != 1:
                    misses.add(f"chain {bit}: {len(following)} scan inputs follow after {length} flops")
                    break
                flop = following[0][0]
                if flop in on_chain:
                    misses.add(f"chain {bit}: flop {flop} is on a chain twice")
                    break
                on_chain.add(flop)
                length += 1
                net = output_of.get((flop, "QN"))
            if not ended:
                misses.add(f"chain {bit} does not reach scan_out[{bit}]")
            lengths[clock].append(length)
            if bit in listed:
                misses.expect(listed[bit] == (clock, length),
                              f"chain {bit}: the chain list has {listed[bit]}, the layout {clock} {length}")
            else:
                misses.add(f"chain {bit} is missing from the chain list")

    loose = [name for name, c in components.items() if SCAN_FLOP.match(c["master"]) and name not in on_chain]
    spares = [name for name in loose if SPARE.match(name)]
    loose = [name for name in loose if not SPARE.match(name)]
    misses.expect(not loose, f"{len(loose)} scan flops on no chain, such as {loose[:3]}")
    for clock, values in lengths.items():
        if values:
            misses.expect(max(values) - min(values) <= 1,
                          f"chains on {clock} are {min(values)} to {max(values)} flops long")
            figures[f"chains on {clock}"] = f"{len(values)} of {min(values)} to {max(values)} flops"
    if spares:
        figures["spare flops on no chain"] = str(len(spares))


def pins_on_edge(placed, names, edge):
    die = placed["die"]
    index = {"west": 0, "south": 1, "east": 2, "north": 3}[edge]
    wrong = []
    for name in names:
        box = placed["pins"][name]["box"]
        if box is None or abs(box[index] - die[index]) > 1e-3:
            wrong.append(name)
    return wrong


def check_lane(misses, figures, placed, settings, masters):
    core = core_of(placed, settings)
    signal_pins = [n for n, p in placed["pins"].items() if p["net"] not in ("VDD", "VSS")]
    wrong = pins_on_edge(placed, signal_pins, "north")
    misses.expect(not wrong, f"{len(wrong)} lane pins off the north edge, such as {wrong[:3]}")
    for name, pin in placed["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            misses.expect(pin["layer"] == settings.get("supply_pin_layer") == PLAN["lane"]["supply_pin_layer"],
                          f"supply pin {name} on {pin['layer']}, the plan has {PLAN['lane']['supply_pin_layer']}")

    # bank row
    banks = sorted(macros_of(placed, masters, settings["bank_master"]), key=lambda b: b[1]["placed"][0])
    misses.expect(len(banks) == 12, f"{len(banks)} banks, the plan has 12")
    channel = float(settings["bank_channel"])
    for index, (name, component) in enumerate(banks):
        box = box_of(component, masters)
        misses.expect(abs(box[1] - core[1]) < 0.1, f"bank {name} is not on the south edge")
        wanted = "MY" if index % 2 == 0 else "R0"
        misses.expect(ORIENT.get(component["orient"]) == wanted,
                      f"bank {name} is {ORIENT.get(component['orient'], component['orient'])}, "
                      f"its place in the pairs needs {wanted}")
        if index % 2 == 1:
            gap = box[0] - box_of(banks[index - 1][1], masters)[2]
            misses.expect(gap >= channel - 0.06,
                          f"channel between {banks[index - 1][0]} and {name} is {gap:.2f} um, "
                          f"under {channel} um")

    # coefficient tables
    tables = sorted(macros_of(placed, masters, settings["table_master"]), key=lambda t: t[1]["placed"][0])
    misses.expect(len(tables) == 2, f"{len(tables)} coefficient tables, the plan has 2")
    for index, (name, component) in enumerate(tables):
        box = box_of(component, masters)
        misses.expect(core[3] - box[3] < 1.0, f"table {name} is not at the north edge")
        wanted = "MY" if index == 0 else "R0"
        misses.expect(ORIENT.get(component["orient"]) == wanted,
                      f"table {name} is {ORIENT.get(component['orient'], component['orient'])}, "
                      f"facing its pair needs {wanted}")


def check_top(misses, figures, plan, placed, settings, masters):
    core = core_of(placed, settings)
    lanes = sorted(macros_of(placed, masters, settings["lane_master"]), key=lambda l: natural(l[0]))
    misses.expect(len(lanes) == 4, f"{len(lanes)} lanes, the plan has 4")
    boxes = [box_of(component, masters) for _, component in lanes]
    for index, box in enumerate(boxes):
        misses.expect(abs(box[1] - core[1]) < 0.1, f"lane {lanes[index][0]} is not on the south edge")
        misses.expect(ORIENT.get(lanes[index][1]["orient"]) == "R0", f"lane {lanes[index][0]} is not upright")
        if index > 0:
            channel = box[0] - boxes[index - 1][2]
            misses.expect(0 < channel <= plan["max_lane_channel"],
                          f"channel between lanes {index - 1} and {index} is {channel:.2f} um, "
                          f"the plan allows up to {plan['max_lane_channel']} um west to east")
    if boxes:
        spine_low = max(b[3] for b in boxes)
        figures["spine"] = f"{core[3] - spine_low:.2f} um"
    else:
        spine_low = core[1]

    # correction tables at the middle of the spine
    middle = (core[0] + core[2]) / 2
    tables = sorted(macros_of(placed, masters, settings["table_master"]), key=lambda t: t[1]["placed"][0])
    misses.expect(len(tables) == 2, f"{len(tables)} correction tables, the plan has 2")
    for name, component in tables:
        box = box_of(component, masters)
        misses.expect(box[1] >= spine_low, f"table {name} is not in the spine")
        misses.expect(abs((box[0] + box[2]) / 2 - middle) < 30.0, f"table {name} is not at the middle of the spine")

    # pins
    names = [n for n, p in placed["pins"].items() if p["net"] not in ("VDD", "VSS")]
    west = [n for n in names if n.startswith("src_")]
    east = [n for n in names if n.startswith("dst_")]
    north = [n for n in names if n not in west and n not in east]
    for group, edge in ((west, "west"), (east, "east"), (north, "north")):
        wrong = pins_on_edge(placed, group, edge)
        misses.expect(not wrong, f"{len(wrong)} pins off the {edge} edge, such as {wrong[:3]}")
    for name in west + east:
        box = placed["pins"][name]["box"]
        if box is not None:
            misses.expect(box[1] >= spine_low, f"pin {name} is below the spine")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan check of a placed level.")
    parser.add_argument("--level", choices=sorted(PLAN), required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after detailed placement")
    parser.add_argument("--chains", required=True, help="chain list of the scan stitch")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    plan = PLAN[arguments.level]
    try:
        settings = read_settings(arguments.settings)
        masters = read_lef(arguments.lef)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        open(arguments.chains).close()
    except OSError as error:
        print(f"floorplan check of the {arguments.level} FAILED: cannot read {error.filename}")
        return 1
    misses = Misses()
    figures = {}

    die = placed["die"]
    figures["die"] = f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um"
    check_utilization(misses, figures, plan, floorplan, settings, masters)
    check_placed(misses, figures, placed, settings, masters)
    check_grid(misses, plan, placed, masters)
    check_routing_settings(misses, plan, placed, settings)
    check_chains(misses, figures, plan, placed, settings, arguments.chains)
    if arguments.level == "lane":
        check_lane(misses, figures, placed, settings, masters)
    else:
        check_top(misses, figures, plan, placed, settings, masters)

    for name, value in figures.items():
        print(f"{arguments.level} {name}: {value}")
    for item in misses.items:
        print(f"MISS {arguments.level}: {item}")
    if misses.items:
        print(f"floorplan check of the {arguments.level} FAILED: {len(misses.items)} misses")
        return 1
    print(f"floorplan check of the {arguments.level} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
