#!/usr/bin/env python3
# ============================================================================
# bench_old.py : release 1.4 bench runs against release 1.3's RTL
# ============================================================================
"""Write the design file of the old-RTL bench runs, or judge their report.

  bench_old.py design FIX_JSON OLD_RTL OUT_JSON
  bench_old.py judge OUT_FOLDER

A run counts only when it fails with its own fault's message. Any other
failure, such as the ID read that release 1.3 answers with its own value,
does not show the fault.
"""

import json
import re
import sys
from pathlib import Path

# run, the message that shows its fault
FAULTS = {
    "test=reset_fabric": r"after hresetn at step \d+ the written register holds",
    "test=reset_min": r"after hresetn at step \d+ the written register holds",
    "test=top_rows": r"ERROR comparator .*: pixel \w+, expected",
    "test=cfg_stop": r"watchdog, no progress",
}


def run_of(plusargs):
    return next((name for name in FAULTS if plusargs.split()[0] == "+" + name), None)


def design(fix_json, old_rtl, out_json):
    spec = json.loads(Path(fix_json).read_text())
    fix_rtl = spec["files"][0].split("/rtl/")[0]
    spec["files"] = [path.replace(fix_rtl, old_rtl.rstrip("/")) for path in spec["files"]]
    spec["bench"]["plusargs"] = [args for args in spec["bench"]["plusargs"] if run_of(args)]
    missing = set(FAULTS) - {run_of(args) for args in spec["bench"]["plusargs"]}
    if missing:
        raise SystemExit(f"bench_old: {fix_json} has no run {', '.join(sorted(missing))}")
    Path(out_json).parent.mkdir(parents=True, exist_ok=True)
    Path(out_json).write_text(json.dumps(spec, indent=2) + "\n")


def judge(folder):
    report = Path(folder) / "report.json"
    if not report.exists():
        print(f"fix-bench-old: FAIL, no report in {folder}")
        return 1
    items = json.loads(report.read_text())["checks"].get("bench", {}).get("items", [])
    runs = {item["name"].removeprefix("run/"): item for item in items if item["name"].startswith("run/")}

    missed = 0
    for name, pattern in FAULTS.items():
        found = [run for run in runs if run == name or run.startswith(name + ",")]
        if not found:
            print(f"fix-bench-old: FAIL, run {name} did not run")
            missed += 1
            continue
        logs = sorted(Path(folder, "bench").glob(f"run.{found[0]}.log"))
        text = logs[0].read_text(errors="replace") if logs else ""
        shown = [line for line in text.splitlines() if re.search(pattern, line)]
        if runs[found[0]]["status"] != "fail":
            print(f"fix-bench-old: FAIL, {name} passed on release 1.3")
            missed += 1
        elif not shown:
            print(f"fix-bench-old: FAIL, {name} failed on release 1.3 without showing its fault")
            missed += 1
        else:
            print(f"fix-bench-old: {name} fails on release 1.3: {shown[0].strip()}")
    return 1 if missed else 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "design":
        design(*sys.argv[2:])
    elif len(sys.argv) == 3 and sys.argv[1] == "judge":
        sys.exit(judge(sys.argv[2]))
    else:
        raise SystemExit(__doc__)
