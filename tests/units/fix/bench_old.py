#!/usr/bin/env python3
# ============================================================================
# bench_old.py : bench fault runs of a release on older RTL
# ============================================================================
"""Write the design file of the old-RTL bench runs, or judge their report.

  bench_old.py design BASE_JSON OLD_RTL OUT_JSON [--runs SET] [--bench ROOT]
  bench_old.py judge OUT_FOLDER [--runs SET]

SET names the bench and its fault runs: fix (release 1.4's bench on release
1.3, the default), span (release 1.5's on release 1.4) or grade (release
1.6's on release 1.2). BASE_JSON gives the RTL, whose root OLD_RTL replaces,
and the bench, whose root --bench replaces. A run counts only when it fails
with its own fault's message. Any other failure, such as the ID read that
the old RTL answers with its own value, does not show the fault.
"""

import argparse
import json
import re
import sys
from pathlib import Path

# messages of the faults that release 1.4 mends
CUT_WRITE = r"after hresetn at step \d+ the written register holds"
TOP_ROWS = r"ERROR comparator .*: pixel \w+, expected"
STOPPED = r"watchdog, no progress"

# A CFG_ERR lane that holds its slice, and through the lead every other
# slice, names itself as the slowest slice.
HELD_SLICE = (r"watchdog, no progress while waiting for the last row of strip \d+ "
              r"\((?:[^)]*, )?lane (\d) with CFG_ERR[^)]*\); slice \1 at source row \d+ holds slices")

# Each run is named by its first plusarg. Its plusargs come from the base
# design, unless given here, where {vectors} is the bench's vectors folder.
RUN_SETS = {
    "fix": {
        "target": "fix-bench-old",
        "old": "release 1.3",
        "runs": {
            "test=reset_fabric": (None, CUT_WRITE),
            "test=reset_min": (None, CUT_WRITE),
            "test=top_rows": (None, TOP_ROWS),
            "test=cfg_stop": (None, STOPPED),
        },
    },
    "span": {
        "target": "span-bench-old",
        "old": "release 1.4",
        "runs": {
            "test=cfg_stop": (None, HELD_SLICE),
        },
    },
    "grade": {
        "target": "grade-fix-bench-old",
        "old": "release 1.2",
        "runs": {
            "test=top_rows": ("+test=top_rows +vectors={vectors}", TOP_ROWS),
            "test=cfg_stop": ("+test=cfg_stop +vectors={vectors}", STOPPED),
            "test=reset_fabric": ("+test=reset_fabric +period_ns=0.627", CUT_WRITE),
            "test=reset_min": ("+test=reset_min +period_ns=0.627", CUT_WRITE),
        },
    },
}


def run_of(runs, plusargs):
    return next((name for name in runs if plusargs.split()[0] == "+" + name), None)


def design(base_json, old_rtl, out_json, run_set, bench_root):
    runs = RUN_SETS[run_set]["runs"]
    spec = json.loads(Path(base_json).read_text())
    base_rtl = spec["files"][0].split("/rtl/")[0]
    spec["files"] = [path.replace(base_rtl, old_rtl.rstrip("/")) for path in spec["files"]]

    bench = spec["bench"]
    if bench_root:
        base_bench = bench["files"][-1].split("/tb/")[0]
        new_bench = bench_root.rstrip("/")
        bench["files"] = [path.replace(base_bench, new_bench) for path in bench["files"]]
        bench["data"] = [path.replace(base_bench, new_bench) for path in bench["data"]]
        bench["plusargs"] = [args.replace(base_bench, new_bench) for args in bench["plusargs"]]
        for macro in spec["macros"]:
            if "model" in macro:
                macro["model"] = macro["model"].replace(base_bench, new_bench)

    # runs of the base design, then the runs that the set gives itself
    plusargs = [args for args in bench["plusargs"] if run_of(runs, args) and runs[run_of(runs, args)][0] is None]
    plusargs += [given.format(vectors=bench["data"][0]) for given, _ in runs.values() if given]
    bench["plusargs"] = plusargs
    missing = set(runs) - {run_of(runs, args) for args in plusargs}
    if missing:
        raise SystemExit(f"bench_old: {base_json} has no run {', '.join(sorted(missing))}")
    Path(out_json).parent.mkdir(parents=True, exist_ok=True)
    Path(out_json).write_text(json.dumps(spec, indent=2) + "\n")


def judge(folder, run_set):
    target = RUN_SETS[run_set]["target"]
    old = RUN_SETS[run_set]["old"]
    report = Path(folder) / "report.json"
    if not report.exists():
        print(f"{target}: FAIL, no report in {folder}")
        return 1
    items = json.loads(report.read_text())["checks"].get("bench", {}).get("items", [])
    runs = {item["name"].removeprefix("run/"): item for item in items if item["name"].startswith("run/")}

    missed = 0
    for name, (_, pattern) in RUN_SETS[run_set]["runs"].items():
        found = [run for run in runs if run == name or run.startswith(name + ",")]
        if not found:
            print(f"{target}: FAIL, run {name} did not run")
            missed += 1
            continue
        logs = sorted(Path(folder, "bench").glob(f"run.{found[0]}.log"))
        text = logs[0].read_text(errors="replace") if logs else ""
        shown = [line for line in text.splitlines() if re.search(pattern, line)]
        if runs[found[0]]["status"] != "fail":
            print(f"{target}: FAIL, {name} passed on {old}")
            missed += 1
        elif not shown:
            print(f"{target}: FAIL, {name} failed on {old} without showing its fault")
            missed += 1
        else:
            print(f"{target}: {found[0]} fails on {old}: {shown[0].strip()}")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("step", choices=["design", "judge"])
    parser.add_argument("paths", nargs="+")
    parser.add_argument("--runs", choices=sorted(RUN_SETS), default="fix")
    parser.add_argument("--bench")
    args = parser.parse_args()
    if args.step == "design" and len(args.paths) == 3:
        design(*args.paths, args.runs, args.bench)
    elif args.step == "judge" and len(args.paths) == 1:
        sys.exit(judge(args.paths[0], args.runs))
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
