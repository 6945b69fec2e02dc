#!/usr/bin/env python3
# ============================================================================
# synth_summary.py : figures and worst paths of one gatesyn run
# ============================================================================

import re
import sys
from pathlib import Path

# Paths that need more than the period less this margin are listed, so
# that the RTL can be re-pipelined before layout.
MARGIN_PS = 60.0


def fail(message):
    print(f"synth_summary: {message}", file=sys.stderr)
    sys.exit(1)


def bus(name):
    """A register bit's word: indices and gatesyn's cell tag dropped."""
    name = re.sub(r"\$_\w+_$", "", name.split("/")[0])
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    if len(sys.argv) != 3:
        fail("usage: synth_summary.py LEVEL FOLDER")
    level, folder = sys.argv[1], Path(sys.argv[2])

    # cells by threshold voltage
    counts = {}
    area = {}
    gates = 0
    for line in (folder / "cells.txt").read_text().splitlines():
        found = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if not found or found.group(3) == "cells":
            continue
        number, size, cell = int(found.group(1)), float(found.group(2)), found.group(3)
        flavor = cell.rsplit("_", 1)[1] if "_ASAP7_75t_" in cell else "macro"
        counts[flavor] = counts.get(flavor, 0) + number
        area[flavor] = area.get(flavor, 0.0) + size
        if cell.startswith("ICG"):
            gates += number
    standard = sum(n for f, n in counts.items() if f != "macro")
    if not standard:
        fail(f"no standard cells in {folder / 'cells.txt'}")

    results = dict(
        line.split(None, 1) for line in (folder / "results.txt").read_text().splitlines()
        if line and not line.startswith("#") and len(line.split(None, 1)) == 2
    )
    log = (folder / "synth.log").read_text()
    estimate = re.search(r"\[FLOW-040\] (.*)", log)
    if not estimate:
        fail("the log has no result note")
    slack = re.search(r"missed by (\d+) ps", estimate.group(1))
    met = re.search(r"met with (\d+) ps", estimate.group(1))
    estimate_slack = -float(slack.group(1)) if slack else float(met.group(1)) if met else None

    print(f"level                {level}")
    print(f"standard cells       {standard}")
    print(f"macros               {counts.get('macro', 0)}")
    print(f"registers            {results.get('registers', '?')}")
    print(f"clock gates          {gates}")
    for flavor, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = 100.0 * counts.get(flavor, 0) / standard
        print(f"{label:20s} {counts.get(flavor, 0):7d}  {share:5.1f} %")
    print(f"cell area um2        {sum(a for f, a in area.items() if f != 'macro'):.1f}")
    print(f"macro area um2       {area.get('macro', 0.0):.1f}")
    print(f"estimate slack ps    {estimate_slack if estimate_slack is not None else '?'}")
    print(f"estimate             {estimate.group(1)}")

    # worst paths by word, at ideal clocks and fan-out wires
    groups = {}
    text = (folder / "paths.txt").read_text()
    for block in text.split("\nEndpoint ")[1:]:
        head = re.match(r"(\S+), slack (-?[\d.]+)\nStartpoint ([^\s,]+)", block)
        if not head:
            continue
        end, value, start = head.group(1), float(head.group(2)), head.group(3)
        if value >= MARGIN_PS:
            continue
        key = (bus(start), bus(end))
        worst, number = groups.get(key, (value, 0))
        groups[key] = (min(worst, value), number + 1)
    print(f"paths under {MARGIN_PS:.0f} ps of slack, by word (ideal clocks, wires by fan-out):")
    for (start, end), (worst, number) in sorted(groups.items(), key=lambda item: item[1][0]):
        print(f"  {worst:8.1f}  {number:4d}  {start} -> {end}")


if __name__ == "__main__":
    main()
