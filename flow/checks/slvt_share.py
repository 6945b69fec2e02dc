#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of a placed or routed level
# ============================================================================

# Test notes: a copy of the lane's placed DEF with every RVT cell renamed to
# its SLVT twin (build/checks/bad/slvt.def) fails at 76.2%.

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_masters(path):
    masters = Counter()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = COMPONENT.match(line)
                if found:
                    masters[found.group(2)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    masters = read_masters(args.def_file)
    flavors = Counter()
    for master, number in masters.items():
        found = STANDARD.search(master)
        if found and not PHYSICAL.match(master):
            flavors[found.group(1)] += number
    cells = sum(flavors.values())
    if cells == 0:
        print(f"slvt {args.level}: FAIL, no standard cells in {args.def_file}")
        return 1

    share = 100.0 * flavors["SL"] / cells
    print(f"{'flavor':8s} {'cells':>8s} {'share':>7s}")
    for flavor, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        print(f"{label:8s} {flavors[flavor]:8d} {100.0 * flavors[flavor] / cells:6.1f}%")

    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt {args.level}: {verdict}, {share:.1f}% of {cells} cells "
          f"(limit {LIMIT_PCT:.0f}%) in {args.def_file}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
