#!/usr/bin/env python3
# ============================================================================
# banned_cells.py : instances of the kit update's barred cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="Count instances of barred cells in a DEF.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--dont-use", required=True)
    args = parser.parse_args()

    try:
        barred = set(open(args.dont_use).read().split())
        text = open(args.def_file)
    except OSError as error:
        print(f"banned {args.level}: FAIL, not run: {error}")
        return 1
    if not barred:
        print(f"banned {args.level}: FAIL, not run: {args.dont_use} lists no cell")
        return 1

    found = Counter()
    cells = 0
    inside = False
    closed = False
    with text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                closed = True
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    cells += 1
                    if match.group(2) in barred:
                        found[match.group(2)] += 1
    if not closed or cells == 0:
        print(f"banned {args.level}: FAIL, not run: no complete COMPONENTS section in {args.def_file}")
        return 1

    for master, count in found.most_common():
        print(f"  {master:32s} {count:6d}")
    total = sum(found.values())
    verdict = "pass" if total == 0 else "FAIL"
    print(f"banned {args.level}: {verdict}, {total} instances of {len(found)} barred cells "
          f"among {cells} in {args.def_file}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
