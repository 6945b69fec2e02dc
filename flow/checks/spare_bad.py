#!/usr/bin/env python3
# ============================================================================
# spare_bad.py : damaged copies of a level for the spare check
# ============================================================================

import argparse
import math
import sys
from pathlib import Path

import spare_check as check

CASES = ("missing", "moved", "untied", "gap", "keepout", "block")


# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

def copy_def(source, target, drop=(), moves=None, unpin=(), drop_nets=()):
    """Copy a DEF without some cells, nets and connections, with cells moved."""
    moves = moves or {}
    drop, unpin, drop_nets = set(drop), set(unpin), set(drop_nets)
    section = None
    skipping = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                removed = len(drop) if section == "COMPONENTS" else len(drop_nets)
                out.write(f"{section} {int(words[1]) - removed} ;\n")
                continue
            if words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                if not line.rstrip().endswith(";"):
                    sys.exit(f"spare_bad: component {words[1]} spans lines")
                if words[1] in drop:
                    continue
                if words[1] in moves:
                    x, y, orient = moves[words[1]]
                    line = f"    - {words[1]} {words[2]} + FIXED ( {x} {y} ) {orient} ;\n"
            elif section == "NETS":
                if words[:1] == ["-"]:
                    skipping = words[1] in drop_nets
                if skipping:
                    skipping = not line.rstrip().endswith(";")
                    continue
                for owner, pin in list(unpin) + [(name, None) for name in drop]:
                    if f" {owner} " in line:
                        line = drop_connection(line, owner, pin)
            out.write(line)


def drop_connection(line, owner, pin):
    words = line.split(" ")
    kept = []
    index = 0
    while index < len(words):
        if (words[index] == "(" and index + 3 < len(words) and words[index + 1] == owner
                and (pin is None or words[index + 2] == pin) and words[index + 3].startswith(")")):
            tail = words[index + 3][1:]
            if tail:
                kept.append(tail)
            index += 4
            continue
        kept.append(words[index])
        index += 1
    return " ".join(kept)


def copy_list(source, target, drop=(), moves=None, units=1000.0):
    moves = moves or {}
    with open(source) as text, open(target, "w") as out:
        for line in text:
            words = line.split()
            if words and words[0] in drop:
                continue
            if words and words[0] in moves:
                x, y, orient = moves[words[0]]
                line = f"{words[0]} {words[1]} {words[2]} {x / units:.3f} {y / units:.3f} {orient}\n"
            out.write(line)


# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

def dbu(value, units):
    return int(round(value * units))


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of a level for the spare check.")
    parser.add_argument("--level", choices=sorted(check.SHORT), required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that passes the check")
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        plan = check.read_plan(args.plan, args.level)
        sites, masters = check.read_lef(args.lef)
        design = check.read_def(args.def_file, sites, masters)
        groups, _ = check.spare_groups(design, masters, plan, args.level)
    except (OSError, check.Unreadable) as error:
        sys.exit(f"spare_bad: {error}")
    units = design["units"]
    short = check.SHORT[args.level]
    grid = sorted(group for group in groups if check.GRID_GROUP.match(group))
    if len(grid) < 3 or not plan["blocks"]:
        sys.exit("spare_bad: the level needs three grid groups and a block")

    def spares(group, prefix=""):
        return sorted((name for name, cell in groups[group].items()
                       if cell["role"].isdigit() and cell["master"].startswith(prefix)),
                      key=lambda name: int(groups[group][name]["role"]))

    def cell(name):
        return design["cells"][name]

    cases = {}
    first, second = grid[0], grid[len(grid) // 2]

    # one spare left out of the DEF
    victim = spares(first)[0]
    cases["missing"] = {"def": {"drop": [victim]}, "what": f"{victim} removed from the DEF only"}

    # one spare a site towards its tile's middle
    victim = spares(first)[1]
    x, y = cell(victim)["place"]
    step = min(width for width, _ in sites.values())
    middle = centre_of_tile(design, plan, first)
    shift = step if x < middle[0] else -step
    cases["moved"] = {"def": {"moves": {victim: (dbu(x + shift, units), dbu(y, units), cell(victim)["orient"])}},
                      "what": f"{victim} moved by {shift:+.3f} um in the DEF only"}

    # a flip-flop's clock off its tie net
    victim = spares(first, "SDF")[0]
    cases["untied"] = {"def": {"unpin": [(victim, "CLK")]}, "what": f"{victim} CLK taken off its tie net"}

    # a whole grid group gone from both files
    members = sorted(groups[second])
    nets = [f"spare_{short}_{second}_low", f"spare_{short}_{second}_high"]
    cases["gap"] = {"def": {"drop": members, "drop_nets": nets}, "list": {"drop": members},
                    "what": f"grid group {second} ({len(members)} cells) removed from both files"}

    # a spare moved into the halo of the first macro, in both files
    macro = sorted(name for name, found in design["cells"].items()
                   if found["place"] and not check.is_standard(masters[found["master"]]))[0]
    box = check.box_of(cell(macro), masters)
    victim = spares(grid[-1], "INV")[0]
    spot = (dbu(box[2] + plan["halo"] / 2, units), dbu((box[1] + box[3]) / 2, units), "N")
    cases["keepout"] = {"def": {"moves": {victim: spot}}, "list": {"moves": {victim: spot}},
                        "what": f"{victim} moved into the halo of {macro}"}

    # one spare of a block's scarcest kind moved beyond its reach, in both files
    block = plan["blocks"][0]
    kind = min(block["kinds"], key=lambda name: block["kinds"][name])
    victim = spares(block["name"], kind)[0]
    anchors = check.anchors_of(design, masters, block)

    def reach(group):
        point = check.centre(check.box_of(cell(f"spare_{short}_{group}_tielo"), masters))
        return min(math.dist(point, anchor) for anchor in anchors)
    far = max(grid, key=reach)
    x, y = cell(f"spare_{short}_{far}_tielo")["place"]
    spot = (dbu(x, units), dbu(y, units), cell(f"spare_{short}_{far}_tielo")["orient"])
    cases["block"] = {"def": {"moves": {victim: spot}}, "list": {"moves": {victim: spot}},
                      "what": f"{victim} ({kind}) of block {block['name']} moved onto grid group {far}"}

    for name in CASES:
        folder = Path(args.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        copy_def(args.def_file, folder / "final.def", **cases[name]["def"])
        copy_list(args.spares, folder / "spares.txt", units=units, **cases[name].get("list", {}))
        print(f"spare_bad {args.level} {name}: {cases[name]['what']}")
    return 0


def centre_of_tile(design, plan, group):
    found = check.GRID_GROUP.match(group)
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    return (x0 + (int(found.group(1)) + 0.5) * plan["pitch"], y0 + (int(found.group(2)) + 0.5) * plan["pitch"])


if __name__ == "__main__":
    sys.exit(main())
