#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : verdict on the flat timing sessions
# ============================================================================

import argparse
import math
import os
import re
import sys

NUMBER = r"(-?(?:\d+(?:\.\d*)?|\.\d+)|-?inf|nan)"
SLACK = re.compile(rf"^(flat|lane) (\S+) (\S+): (setup|hold|hold inside) {NUMBER} ps from (\S+) to (\S+)$")
NONE = re.compile(r"^(flat|lane) (\S+) (\S+): (setup|hold|hold inside) none$")
ENDPOINT = re.compile(rf"^(flat|lane) (\S+) (\S+): hold at (\S+) (\S+) {NUMBER} ps$")
STOPPED = re.compile(r"(?:flat|lane) \S+ \S+: not run, .*")

# The lane repairs hold with this margin beyond the uncertainty, for the
# loss that flat timing shows inside it.
LANE_HOLD_MARGIN = 6.0

# Endpoints this close to a hold miss alone are the ones the margin guards.
NEAR_MISS = 20.0


def read_session(path):
    """Slacks of one session's log by kind, or the reason it did not run."""
    if not os.path.isfile(path):
        return None, f"no log {path}"
    found = {"endpoints": {}}
    stopped = None
    with open(path, errors="replace") as log:
        for line in log:
            line = line.strip()
            match = ENDPOINT.match(line)
            if match:
                found["endpoints"][(match.group(4), match.group(5))] = float(match.group(6))
                continue
            match = SLACK.match(line)
            if match:
                slack = float(match.group(5))
                if math.isnan(slack):
                    return None, f"slack {match.group(4)} is not a number"
                found[match.group(4)] = (slack, match.group(6), match.group(7))
                continue
            if NONE.match(line):
                return None, f"no constrained path for {line.split(': ')[1]}"
            match = STOPPED.search(line)
            if match and stopped is None:
                stopped = match.group(0).split(": not run, ", 1)[1]
    if stopped:
        return None, stopped
    return found, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--sessions", nargs="+", required=True)
    options = parser.parse_args()

    failed = []
    for session in options.sessions:
        mode, corner = session.split(":")
        name = f"{mode} {corner}"
        sides = ["setup", "hold"] if corner == "SS" else ["hold"]
        label = f"flat {mode} {corner}"

        flat, reason = read_session(os.path.join(options.dir, f"flat_{mode}_{corner}.log"))
        if flat is None:
            print(f"{label}: FAIL, not run, {reason}")
            failed.append(name)
            continue
        missing = [side for side in sides + ["hold inside"] if side not in flat]
        if missing:
            print(f"{label}: FAIL, not run, no {' and no '.join(missing)} in the log")
            failed.append(name)
            continue

        parts = []
        verdict = "pass"
        for side in sides:
            slack, start, end = flat[side]
            parts.append(f"{side} WNS {slack:.1f} ps from {start} to {end}")
            if slack < 0:
                verdict = "FAIL"
        print(f"{label}: {verdict}, " + ", ".join(parts))
        if verdict != "pass":
            failed.append(name)

        # hold inside a lane against the lane alone
        alone, reason = read_session(os.path.join(options.dir, f"lane_{mode}_{corner}.log"))
        inside, start, end = flat["hold inside"]
        if alone is None or "hold inside" not in alone:
            print(f"{label}: FAIL, hold inside a lane {inside:.1f} ps, the lane alone not run, "
                  f"{reason or 'no hold inside in its log'}")
            failed.append(name)
            continue
        reference = alone["hold inside"][0]
        print(f"{label}: hold inside a lane {inside:.1f} ps flat, {reference:.1f} ps alone, "
              f"from {start} to {end}")
        if inside < 0:
            failed.append(name)

        # every endpoint of every lane against the same endpoint alone
        alone_slacks = {endpoint: slack for (block, endpoint), slack in alone["endpoints"].items()}
        losses = []
        unmatched = 0
        for (block, endpoint), slack in flat["endpoints"].items():
            if endpoint in alone_slacks:
                losses.append((alone_slacks[endpoint] - slack, block, endpoint, slack))
            else:
                unmatched += 1
        if not losses:
            print(f"{label}: FAIL, no lane endpoint matched the lane alone")
            failed.append(name)
            continue
        loss, block, endpoint, slack = max(losses)
        mean = sum(item[0] for item in losses) / len(losses)
        print(f"{label}: hold loss flat at {len(losses)} lane endpoints, worst {loss:.1f} ps at "
              f"{block}/{endpoint} ({slack:.1f} ps flat), mean {mean:.1f} ps, {unmatched} unmatched")
        near = [item for item in losses if alone_slacks[item[2]] <= NEAR_MISS]
        if near:
            loss, block, endpoint, slack = max(near)
            within = "within" if loss <= LANE_HOLD_MARGIN else "beyond"
            print(f"{label}: hold loss flat at {len(near)} lane endpoints under {NEAR_MISS:.0f} ps alone, "
                  f"worst {loss:.1f} ps at {block}/{endpoint} ({slack:.1f} ps flat), {within} the "
                  f"{LANE_HOLD_MARGIN:.0f} ps margin")

    if failed:
        print("flat timing: FAIL: " + ", ".join(sorted(set(failed))))
        return 1
    print("flat timing: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
