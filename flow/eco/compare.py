#!/usr/bin/env python3
# ============================================================================
# compare.py : cells and wires an ECO changed, from two DEF files
# ============================================================================

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def fail(message):
    print(f"compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Standard cells as name -> (master, x, y, orient) and nets as name -> routing text."""
    cells = {}
    nets = {}
    section = None
    current = None
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with text:
        for line in text:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                current = None
                continue
            if section == "components":
                found = COMPONENT.match(line)
                if found:
                    current = found.group(1)
                    cells[current] = [found.group(2), None]
                    rest = found.group(3)
                elif current is not None:
                    rest = line
                else:
                    continue
                placed = PLACED.search(rest)
                if placed:
                    cells[current][1] = (placed.group(2), placed.group(3), placed.group(4))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                elif current is not None and re.match(r"^\+?\s*(ROUTED|NEW|FIXED|COVER)\b", stripped.lstrip("+ ")):
                    nets[current].append(stripped.lstrip("+ "))
    if not cells:
        fail(f"no components in {path}")
    return {n: c for n, c in cells.items() if not c[0].startswith("FILLER")}, {n: "\n".join(r) for n, r in nets.items()}


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's layout with its start.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    eco_cells, eco_nets = read_def(args.eco)

    added = [n for n in eco_cells if n not in start_cells]
    removed = [n for n in start_cells if n not in eco_cells]
    kept = [n for n in eco_cells if n in start_cells]
    resized = [n for n in kept if eco_cells[n][0] != start_cells[n][0]]
    moved = [n for n in kept if eco_cells[n][1] != start_cells[n][1]]
    registers = [n for n in kept if REGISTER.match(start_cells[n][0])]
    rerouted = [n for n in eco_nets if n in start_nets and eco_nets[n] != start_nets[n]]
    new_nets = [n for n in eco_nets if n not in start_nets]
    gone_nets = [n for n in start_nets if n not in eco_nets]

    rows = [
        ("Standard cells at the start, fillers left out", len(start_cells)),
        ("Standard cells after the ECO", len(eco_cells)),
        ("Cells added", len(added)),
        ("Cells removed", len(removed)),
        ("Cells resized or of another Vt, same name", len(resized)),
        ("Cells moved", len(moved)),
        ("Cells moved with their master kept", sum(1 for n in moved if n not in resized)),
        ("Registers resized", sum(1 for n in registers if n in resized)),
        ("Registers moved", sum(1 for n in registers if n in moved)),
        ("Nets at the start", len(start_nets)),
        ("Nets with other wires", len(rerouted)),
        ("Nets added", len(new_nets)),
        ("Nets removed", len(gone_nets)),
    ]
    for label, value in rows:
        print(f"eco compare: {label:48s} {value:8d}")
    print("eco compare: cells added by master")
    for master, count in Counter(eco_cells[n][0] for n in added).most_common():
        print(f"  {master:32s} {count:6d}")


if __name__ == "__main__":
    main()
