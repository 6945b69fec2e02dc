#!/usr/bin/env python3
# ============================================================================
# route_gate.py : verdict on a routed level's final layout
# ============================================================================

# Test notes: a damaged copy of the final lane (build/checks/bad/gate/) with
# two banks overlapping, three nets stripped of their wires, a VDD pin cut,
# a dropped output budget, a constraint on a missing cell, one router
# violation and -3.2 ps of hold at FF fails on all of them. A lone M7 shape
# on VDD (build/checks/bad/gate/grid/) fails on the grid item. Release
# 1.3's lane log with one of its 38 tied spare clock pins renamed to
# u_ctrl.state_reg/CLK fails constrained:func with 38 objects.

import argparse
import fnmatch
import math
import os
import re
import sys

NUMBER = r"(-?(?:\d+(?:\.\d*)?|\.\d+)|-?inf|nan)"
LANE_TIMING = re.compile(
    rf"^final: (\S+) setup wns {NUMBER} ps, tns {NUMBER} ps, hold wns {NUMBER} ps, tns {NUMBER} ps")
TOP_TIMING = re.compile(r"^routed: (.*)$")
TOP_SLACK = re.compile(rf"\b(setup|hold) (\S+) {NUMBER} ps")
DRC_VIOLATION = re.compile(r"^\s*violation type", re.IGNORECASE)
MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR)\b|Warning\b|Error\b)", re.IGNORECASE)
COUNT = re.compile(r"There (?:is|are) (\d+)")
SPARE_PIN = re.compile(r"^(\S+/)?spare_\S+/CLK$")
PENDING_ROW = re.compile(r"^(\S+?):(\S+?)(?::(\S+))?\s+(\S.*)$")


class NotRun(Exception):
    pass


class Gate:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.items = []

    def add(self, check, item, failed, figure):
        self.items.append((check, item, failed, figure))

    def not_run(self, check, item, reason):
        self.items.append((check, item, None, reason))

    def covering_row(self, check, item):
        for row in self.pending:
            name, row_check, row_item, _ = row
            if not fnmatch.fnmatchcase(self.level, name) or row_check != check:
                continue
            if row_item is None or fnmatch.fnmatchcase(item, row_item):
                return row
        return None

    def report(self):
        misses = []
        opened = []
        used = set()
        for check, item, failed, figure in self.items:
            key = f"{check}:{item}"
            if failed is None:
                state = "NOT RUN"
                misses.append(key)
            elif not failed:
                state = "pass"
            else:
                row = self.covering_row(check, item)
                if row is None:
                    state = "FAIL"
                    misses.append(key)
                else:
                    state = "open"
                    opened.append(key)
                    used.add(row)
            print(f"  {key:24s} {state:8s} {figure}")

        # rows of the gate's checks under which nothing failed
        checks = {check for check, _, _, _ in self.items}
        for row in self.pending:
            name, check, item, reason = row
            if check in checks and row not in used and fnmatch.fnmatchcase(self.level, name):
                key = f"{name}:{check}" + (f":{item}" if item else "")
                print(f"  note: the pending row {key} covers no failing item")

        if misses:
            print(f"route gate {self.level}: FAIL, {', '.join(misses)}")
            return 1
        if opened:
            print(f"route gate {self.level}: open, {len(self.items)} items, pending: {', '.join(opened)}")
            return 0
        print(f"route gate {self.level}: pass, {len(self.items)} items")
        return 0


def read_pending(path):
    rows = []
    if path is None or not os.path.exists(path):
        return rows
    with open(path) as text:
        for line in text:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            found = PENDING_ROW.match(line)
            if found:
                rows.append(found.groups())
    return rows


def read_lines(path):
    if not os.path.isfile(path):
        raise NotRun(f"{path} is missing")
    with open(path, errors="replace") as text:
        return text.read().splitlines()


def section(lines, name, path):
    begin = f"gate {name} begin"
    end = f"gate {name} end"
    if begin not in lines or end not in lines:
        raise NotRun(f"no {name} section in {path}")
    return lines[lines.index(begin) + 1:lines.index(end)]


def single(lines, pattern, path):
    found = [match for match in map(re.compile(pattern).match, lines) if match]
    if not found:
        raise NotRun(f"no line '{pattern}' in {path}")
    return found[-1]


def judge_constraints(gate, mode, path):
    try:
        lines = read_lines(path)
        single(lines, rf"^gate level {gate.level} mode {mode}$", path)
        sdc = [line for line in section(lines, "sdc", path) if MESSAGE.match(line)]
        setup = section(lines, "setup", path)
    except NotRun as reason:
        gate.not_run("sdc", mode, str(reason))
        gate.not_run("constrained", mode, str(reason))
        return
    gate.add("sdc", mode, bool(sdc), f"{len(sdc)} read warnings" + (f", first: {sdc[0].strip()}" if sdc else ""))

    # Spare flip-flops have their clock pins tied low, so a finding that
    # lists unclocked register pins of spares alone is counted, not failed.
    findings = []
    spares = 0
    for index, line in enumerate(setup):
        if not MESSAGE.match(line):
            continue
        objects = []
        for other in setup[index + 1:]:
            if MESSAGE.match(other) or not other.startswith(" "):
                break
            objects.append(other.strip())
        if "unclocked register" in line and objects and all(SPARE_PIN.match(name) for name in objects):
            spares += len(objects)
            continue
        findings.append(line.strip())
    counts = [int(count) for line in findings for count in COUNT.findall(line)]
    figure = f"{len(findings)} setup findings"
    if findings:
        figure += f" ({sum(counts)} objects), first: {findings[0]}"
    if spares:
        figure += f", {spares} spare flip-flops with tied clocks"
    gate.add("constrained", mode, bool(findings), figure)


def judge_layout(gate, path):
    try:
        lines = read_lines(path)
        single(lines, rf"^gate level {gate.level} mode func$", path)
        macro_count = int(single(lines, r"^gate macros (\d+)$", path).group(1))
        supply = single(lines, r"^gate supply pins (\d+) unconnected (\d+)$", path)
        grids = {net: section(lines, f"grid_{net}", path) for net in ("VDD", "VSS")}
        nets = single(lines, r"^gate nets routed (\d+) unrouted (\d+)$", path)
    except NotRun as reason:
        for check, item in (("macros", "placement"), ("grid", "pins"), ("grid", "VDD"),
                            ("grid", "VSS"), ("routing", "unrouted")):
            gate.not_run(check, item, str(reason))
        return

    illegal = [line[len("gate macro "):] for line in lines if line.startswith("gate macro ")]
    figure = f"{macro_count} macros, {len(illegal)} illegal" + (f", first: {illegal[0]}" if illegal else "")
    gate.add("macros", "placement", bool(illegal), figure)

    supply_pins, unsupplied = int(supply.group(1)), int(supply.group(2))
    if supply_pins == 0:
        gate.not_run("grid", "pins", f"no supply pin in {path}")
    else:
        gate.add("grid", "pins", unsupplied > 0, f"{unsupplied} of {supply_pins} supply pins off VDD and VSS")
    for net, grid in grids.items():
        connected = any(f"All shapes on net {net} are connected" in line for line in grid)
        problems = [line.strip() for line in grid if MESSAGE.match(line) or line.startswith("gate grid ")]
        if not connected and not problems:
            gate.not_run("grid", net, f"no grid verdict for {net} in {path}")
        elif problems:
            gate.add("grid", net, True, f"first: {problems[0]}")
        else:
            gate.add("grid", net, not connected, "every shape connected")

    routed, unrouted = int(nets.group(1)), int(nets.group(2))
    if routed == 0:
        gate.not_run("routing", "unrouted", f"no routed net in {path}")
    else:
        gate.add("routing", "unrouted", unrouted > 0, f"{unrouted} of {routed + unrouted} nets without wires")


def judge_drc(gate, path):
    try:
        lines = read_lines(path)
    except NotRun as reason:
        gate.not_run("routing", "drc", str(reason))
        return
    violations = sum(1 for line in lines if DRC_VIOLATION.match(line))
    if violations == 0 and any(line.strip() for line in lines):
        gate.not_run("routing", "drc", f"{path} holds no violation list that can be read")
        return
    gate.add("routing", "drc", violations > 0, f"{violations} router violations")


def judge_slack(gate, paths, expected, database):
    slack = {}
    reasons = []
    for path in paths:
        try:
            lines = read_lines(path)
        except NotRun as reason:
            reasons.append(str(reason))
            continue
        if database and os.path.exists(database) and os.path.getmtime(path) < os.path.getmtime(database):
            reasons.append(f"{path} is older than {database}")
            continue
        for line in lines:
            found = LANE_TIMING.match(line)
            if found:
                corner = found.group(1)
                pairs = [("setup", corner, found.group(2)), ("hold", corner, found.group(4))]
            else:
                found = TOP_TIMING.match(line)
                if not found:
                    continue
                pairs = TOP_SLACK.findall(found.group(1))
            for side, corner, value in pairs:
                value = float(value)
                key = f"{side}_{corner}"
                slack[key] = value if key not in slack else min(slack[key], value)

    for key in expected:
        if key not in slack:
            reason = "; ".join(reasons) or f"no {key.replace('_', ' ')} slack in {', '.join(paths)}"
            gate.not_run("slack", key, reason)
        elif not math.isfinite(slack[key]):
            gate.not_run("slack", key, f"worst slack {slack[key]} ps, no constrained path")
        else:
            gate.add("slack", key, slack[key] < 0, f"worst {slack[key]:+.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="verdict on a routed level's final layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--func-log", required=True, help="report script's log in mode func")
    parser.add_argument("--shift-log", required=True, help="report script's log in mode shift")
    parser.add_argument("--timing", nargs="+", required=True, help="routed timing reports")
    parser.add_argument("--slack", nargs="+", required=True, help="expected items, such as setup_SS")
    parser.add_argument("--drc", required=True, help="router violation report")
    parser.add_argument("--database", help="final database that the timing reports must be newer than")
    parser.add_argument("--pending", help="list of open items")
    args = parser.parse_args()

    gate = Gate(args.level, read_pending(args.pending))
    judge_constraints(gate, "func", args.func_log)
    judge_constraints(gate, "shift", args.shift_log)
    judge_layout(gate, args.func_log)
    judge_drc(gate, args.drc)
    judge_slack(gate, args.timing, args.slack, args.database)
    return gate.report()


if __name__ == "__main__":
    sys.exit(main())
