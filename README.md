# Anamorphic Reference Resampler (ARS)

The resampler maps the rendered reference image of one swath group of a
reticle die-to-database inspection ASIC onto the sensor grid. It applies x and
y scales of 0.875 to 1.125, a rotation of up to 2 mrad that changes linearly
across the slit, and per-segment field corrections, and delivers four 10-bit
pixels per cycle at 1.45 GHz, or at 1.6 GHz in the speed grade of release
1.2. It is built on ASAP7 as four hardened lane partitions (`ars_lane`, 12
`fakeram7_256x32` and 2 `fakeram7_128x64` each) under a top level
(`ars_top`, 2 `fakeram_256x64`), 58 SRAMs in all.

![Routed top level of release 1.2 with its four lanes](doc/img/ars_top_1600_routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers and
resets in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), with the run table in [runs/table.csv](runs/table.csv). The
table's `cell_area_um2` is the standard-cell area as the sign-off command
counts it, without macros, well taps, end caps and fillers.

## Status

Release 1.2 is commit c3fd3d5, the speed grade of release 1.1 at 1.6 GHz
(0.625 ns) on the updated kit, with release 1.1's function, ports, pins and
outlines (doc/spec.rst, section 8.5). Both levels are built anew from
release 1.1's patched RTL, under the sign-off names `ars_lane_1600` and
`ars_top_1600`. From a fresh clone with an empty build folder, one `make -j4
-k signoff SIGNOFF_ARGS=--release GRADE_TOP_SIGNOFF_ARGS=--record`
(148 minutes) rebuilt every release and ran the whole sign-off
command on all seven level and variant runs. `ars_lane`, `ars_top`,
`ars_lane-eco`, `ars_top-eco`, `ars_top-status` and `ars_lane_1600` gave
SIGNOFF PASS under the release bars. `ars_top_1600` ran with `--record`,
because its open items fail the release bars whatever its figures, and gave
SIGNOFF OPEN: 26 checks passed, and bench, coverage, mutants and gate
simulation are open on the one testbench run below. Every project check of
the four releases passed, with the grade's floorplan utilization listed
open, except that the route gate could not judge the grade's lane in that
run: `make -j4` had started four makes of the grade's build side by side,
which built the lane's stages four times over (every result the same) and
left its route reports older than its final database. The makefile now builds
each grade level in one make (commit 93e21f2), and in the same build `make
grade-lane-report checks-grade` then passed every grade check, the route
gate included (runs/grade_release.rst). The frozen, release 1.0
and release 1.1 layouts of that run are byte for byte those of the release
1.1 run (every final DEF compared).

Release 1.2 is therefore not signed off at 1.6 GHz. Its open items are:

- The testbench's `strips` run fails at 0.625 ns whatever the design. Its
  `STATUS` sweep needs the fabric clock's edges to walk across the core
  cycle, and at 0.625 ns the 2.5 ns fabric period is exactly four core
  periods, so no read lands at the edge before or at a strip's switch. The
  same run passes at 0.627 ns. The testbench is release 1.1's and is locked
  for this release, so the run stays in the top's sign-off bench, and the
  top's coverage, mutants and the `strips` items of gate simulation, which
  the sign-off command does not run or reruns while a run fails, are open
  with it. The top's coverage and mutants pass on the same RTL with the
  top's other eleven runs (`make grade-top-coverage`), and the lane's bench,
  which leaves the run out at 0.625 ns, passes them too.
- The grade's lane fills 63.58% of release 1.0's fixed core at the
  floorplan, 0.08 points above the window for which the outline was sized.
  The update's bars on the three-input-group AND-OR and OR-AND gates make the
  same logic 5% larger. Placement at 68.8% routes with no violation.

No RTL change was needed at 1.6 GHz. The trial (runs/grade_trial.rst)
closed every stage from the line-buffer read to the lane's output with the
15-cycle latency, the clipping and three delay stages keeping 190 ps or
more. The closure (runs/grade_closure.rst) changed the implementation in
four places: the top repairs to 35 ps for the flat view's port paths, the
lane's channels between bank pairs take a strap of either net at their row
ends for IR drop, the top's port buffers are SLVT `BUFx6f`, and the top takes
release 1.1's 355 signal pins from a list. The sign-off command allows at
most twelve runs a bench, so the crossing runs at 0.627 ns and the runs at
0.625 ns are split over the lane's and the top's benches (doc/spec.rst,
section 8.5).

Release 1.1 is commit 254b801. It adds the read-only fields `LIVE_TABLE`
and `STRIPS` to `STATUS` at the top (doc/interface.rst, section 5.2) as a
functional ECO on release 1.0's routed top, under the kit update's cell list
and capacitance (doc/spec.rst, section 8.4). The RTL and testbench in the
tree are release 1.0's, and the change is the patches in [eco/](eco/), which
the build applies to copies. From a fresh clone with an empty build folder,
one `make -j4 signoff SIGNOFF_ARGS=--release` rebuilt the frozen release and
release 1.0 at both levels and release 1.1, and ran the whole sign-off
command under its release bars on all five: `ars_lane`, `ars_top`,
`ars_lane-eco`, `ars_top-eco` and `ars_top-status`. All five gave SIGNOFF
PASS under the same locked limits, and every project check of the three
releases passed (runs/status_eco.rst). The ECO added 68 cells and removed
45, moved none of release 1.0's and rerouted only the nets that it touched.
`rtl/` and `tb/` are unchanged since release 1.0. A first release 1.1 run, of
commit cac4dc2, judged three top levels at once beside a CI trial and ran out
of memory in release 1.1's run, while its other four runs passed; `make
signoff` now runs two top levels at a time (runs/status_eco.rst, section 5).

Release 1.0 is commit c9162dd, the frozen release after the late kit
update's ECO. From a fresh clone with an empty build folder, one `make -j3
signoff SIGNOFF_ARGS=--release` rebuilt both levels on the installed kit,
took the ECO of both levels on those databases, and ran the whole sign-off
command under its release bars on each level in both variants. All four
runs gave SIGNOFF PASS under the same locked limits, and every project check
of both releases passed (runs/eco_report.rst). No barred cell of the update
remains at either level. The frozen layouts of that run are byte for byte
those of the frozen release, commit 4247083.

The frozen flow loads nothing of the update, which is seen only in the
forecast report (runs/kit_forecast.rst) and in the ECO. The RTL is frozen as
at commit edbb974, with one later change at the top, a register stage in
each of the two four-lane gathers (commit 0c295c5, runs/rtl_fixes.rst
section 3).

The following table gives the releases.

| Release | Commit | Verdict |
| --- | --- | --- |
| Frozen release | 4247083 | SIGNOFF PASS at both levels, every project check passing, one `make signoff SIGNOFF_ARGS=--record` (64 minutes) |
| Release 1.0 (kit-update ECO) | c9162dd | SIGNOFF PASS with the release bars at both levels in the frozen and the `eco` variant, every project check of both releases passing, one `make -j3 signoff SIGNOFF_ARGS=--release` (133 minutes) |
| Release 1.1 (STATUS fields by ECO) | 254b801 | SIGNOFF PASS with the release bars for all five level and variant runs, every project check of the three releases passing, one `make -j4 signoff SIGNOFF_ARGS=--release` (125 minutes) |
| Release 1.2 (1.6 GHz grade) | c3fd3d5 | not signed off at 1.6 GHz: `ars_lane_1600` SIGNOFF PASS with the release bars, `ars_top_1600` SIGNOFF OPEN (run with `--record`) on the listed open items, releases 1.0 and 1.1 again SIGNOFF PASS, every project check of the four releases passing with the grade's utilization open (the grade's route gate judged after its reports were written again), one `make -j4 -k signoff` (148 minutes) |

## Targets and results

"Sign-off" means the installed `signoff` command. Every figure below comes
from the release 1.2 run of commit c3fd3d5, whose runs are named in
[runs/table.csv](runs/table.csv) as lane_release12_frozen, top_release12_frozen,
lane_release12_eco, top_release12_eco, top_release12_status, lane_release12
and top_release12. That run rebuilt the frozen release, release 1.0 and
release 1.1 byte for byte as in the release 1.1 run of commit 254b801 (every
final DEF compared), and their sign-off figures are the same. "checks" are
the project checks of the run (`make checks`, `make checks-eco`, `make
checks-status`, `make checks-grade`, `make eco-timing` and `make
status-timing`). Each cell of the first two result columns and of the last
gives lane / top. Release 1.1 changes only the top, so its column gives the
top, on release 1.0's ECO lanes. Release 1.2 is timed at 0.625 ns.

| Target | Required | Frozen release | ECO release | Release 1.1 (top) | Release 1.2 (1.6 GHz) | Runs |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV, 20 ps | slack >= 0 at 0.689 ns (1.2: 0.625 ns) | +47.5 / +27.8 ps | +9.0 / +27.2 ps | +27.1 ps | +19.6 / +19.1 ps | signoff runs |
| Hold at SS, 8 ps | slack >= 0 | +19.8 / +37.4 ps | +21.9 / +38.9 ps | +38.9 ps | +26.7 / +20.5 ps | signoff runs |
| Hold at TT | slack >= 0 | +11.9 / +21.5 ps | +14.0 / +21.5 ps | +21.5 ps | +16.2 / +11.6 ps | signoff runs |
| Hold at FF | slack >= 0 | +8.4 / +8.8 ps | +7.9 / +13.2 ps | +12.0 ps | +9.9 / +9.1 ps | signoff runs |
| Modes | func and shift | both pass | both pass | both pass | both pass | signoff runs |
| Flat timing across the hierarchy | slack >= 0 | setup +41.6 ps SS, hold +6.2 ps FF | setup +5.9 ps SS, hold +8.0 ps FF | setup +5.9 ps SS, hold +8.0 ps FF | setup +10.0 ps SS, hold +9.8 ps FF | checks (check-flat) |
| Barred cells of the kit update | none in the ECO release and 1.2 | 12,429 / 747 (a forecast) | 0 / 0 | 0 | 0 / 0 | checks (check-forecast, check-eco-banned) |
| Throughput | 4 pixels per cycle | 4.0 (`test=workload`) | 4.0 | 4.0 | 4.0 | signoff runs (bench) |
| Latency, read slot to east edge | fixed, equal, <= 15 | 15 cycles, every lane and row | RTL unchanged | 15 cycles, patched bench | 15 cycles (runs at 0.627 ns) | checks (check-latency) |
| Testbench | every run passes | pass | pass | pass | lane pass; top: `strips` fails at 0.625 ns (open) | signoff runs (bench) |
| SLVT share | <= 35% | 29.6% / 10.1% | 17.1% / 9.8% | 9.8% | 25.9% / 17.3% | checks (check-slvt) |
| Utilization at floorplan | sized at 63% / 62% | 62.0% / 61.9% | outline kept | outline kept | 63.58% (open) / 61.96% | checks (check_floorplan) |
| Outline (die), fixed at RTL freeze | rectangle, area goal | 150.498 x 109.620 um (16,498 um2) / 639.522 x 178.740 um (114,308 um2) | the same (frozen check) | the same (frozen check) | the same; top pins and order as release 1.1 (frozen check) | signoff runs (goals, frozen) |
| Channels between lanes | <= 12 um | 11.07 um | the same | the same | the same | checks (check_floorplan) |
| Routing layers | lane M1-M6, top M1-M7 | M2-M6 / M2-M7, grid M7-M9 | the same | the same | the same | signoff runs (routing) |
| Static IR drop per rail | lane 1.0%, top 2.0% | 0.84%, 0.77% / 1.19%, 1.50% | 0.84%, 0.77% / 1.21%, 1.52% | 1.21%, 1.52% | 0.93%, 0.84% / 1.32%, 1.66% | signoff runs |
| DRC / LVS | no error beyond a stock block's | pass / pass (36 of 176 and 231 of 1,152 windows) | pass / pass | pass / pass | pass / pass | signoff runs |
| Power, sustained workload | -- | 116.2 / 490.6 mW (4.29 W/mm2) | 117.6 / 496.5 mW | 496.5 mW | 128.4 / 542.5 mW | signoff runs |
| Synthesized cells | plan 70,000 / 20,000 | 33,573 / 7,432 | the same netlist | 7,482 (the patched reference) | 34,438 / 7,571 | signoff runs (size) |
| Placed cells, without fill and taps | about 300,000 in all | 40,786 / 15,024; 178,168 in all | 52,235 / 16,079; 225,019 in all | 16,102; 225,042 in all | 42,400 / 15,526; 185,126 in all | signoff runs |

The synthesized-cells row gives the sign-off command's count of the
synthesized netlist (`synth_cells`), with each lane counted once at the lane
and not at the top. In the frozen release run the synthesis summary gives the
same counts (33,573 and 7,432). An earlier synthesis record (7,734 at the
top) came from a build with the kit update loaded and an older lane view. A
parallel build that synthesized the top before the lane's timing view
existed gave 7,579 (runs/top_signoff.rst run 7), and the top's synthesis now
waits for that view.
The frozen block's placed total is four lanes (163,144) and the top's own
cells (15,024), about 60% of the requirements' estimate of 300,000. `TAPS`
stays at 6, the largest setting, because both levels synthesize to about half
of their planned size, and no logic was added to reach a size.

## Open items

Release 1.2 is not signed off at 1.6 GHz. signoff/pending lists its open
items with their figures and causes: the testbench's `strips` run at
0.625 ns with the top's coverage, mutants and gate simulation behind it, and
the lane's 63.58% at the floorplan (see Status). It also lists, as the
project's own rows, the grade's mutant survivors, which are the
port-invisible ones of tb/README.rst. No target of releases 1.0 and 1.1 is
open. The following weaknesses are known and stay listed.

- The sign-off command takes at most twelve runs a bench, so the grade's
  fifteen runs (ten at 0.625 ns and five crossing runs at 0.627 ns) are split
  over the lane's and the top's benches. The top's bench holds the ten at
  0.625 ns, and the lane's the five at 0.627 ns.
- The release 1.2 run judged the grade's route gate only after a rerun of
  the lane's route reports in the same build (runs/grade_release.rst,
  section 2). The whole `make signoff` was not repeated after that fix.
- The release 1.1 ECO script's own list of rerouted nets misses a scan net
  whose input it takes off behind a buffer (`net4370`). The router
  reconnected it and the layout is correct, but the script counts 147 nets
  where it rerouted 148 (runs/status_eco.rst, section 2).

- The ECO's repair at the update's capacitance works on the whole level, so
  it also changes cells that were not barred. Sign-off counts 16,824 cells
  resized in the lane (`cells_resized`), and 12,429 of them are the barred
  instances themselves (`eco barred:` in build/ars_lane_eco/reports/eco.log),
  which keep their names at their twin or on the last gate of their tree. The
  other 4,395 were resized by the repair, 1,820 of them registers, because
  the ECO frees the scan flops for resizing. At the top 747 of the 1,367 are
  barred instances and 620 the repair's. The repair's own line in the same
  log (`eco repair:`) reads 581 cells added, 7,429 resized and 2,788 moved in
  the lane, counted against the replaced layout, so it takes in the new tree
  gates and can't be matched to the 4,395. The lane's 7,209 moved cells and
  39,920 rerouted nets cannot be split between the replacement and the repair
  from the ECO's logs (runs/eco_report.rst, section 2).
- Release 1.1 has no register that names it: `ID` stays `0x41525301`, and
  release 1.0 and 1.1 both read 0 in the new bits before the first strip
  (review finding S5 in doc/design_review.rst). The change was limited to the
  two fields asked for.
- The release 1.1 patch matches nets of the reference and the database by
  their values on random inputs, which is not a proof. The final netlist is
  proved equal to the patched RTL by the sign-off command's `equiv` check and
  by `make equiv-status`.
- The release 1.1 bench's `wrap` run (257 strips) runs in the sign-off
  command's bench, mutants and `make signoff`, but CI runs the variant's
  bench and coverage without its mutants. Only the `strips` sweep decodes
  `STATUS` reads exactly at the strip switch, and only the `wrap` run reaches
  bit 7 of `STRIPS`.
- Mutants that no port can show are listed in [tb/README.rst](tb/README.rst).
- The IR analysis draws each lane's current at the middle of its M6 straps,
  not over its area; current density is not checked (the kit has no limits).
- DRC runs on a sample of windows at each level (the sign-off command's
  choice); the SRAMs are black boxes in DRC and LVS and have typical-only
  timing views, so their figures are estimates.

## Test command

    make ci

`.ci/run` calls it. It runs the reference model's tests, the sign-off
command's lock, design, testbench, coverage and mutant checks at both levels,
the reset runs from a random start state in the four-state simulator, the
layout flow at full size through detailed routing at both levels with the
early sign-off checks, the floorplan and route gates and the equivalence of
each level's final netlist with its RTL, the check that the sign-off file's
feed points are those of the top's grid, each level's timing views, the
project's own checks with the kit-update forecast, the kit-update ECO of
both levels with its equivalence and checks, and release 1.1: the patched
copies, their bench and coverage, the register change ECO, its equivalence
with the patched RTL and its checks, and release 1.2 in a group of its own
beside the rest: the grade's benches and coverage, its layout of both levels
through detailed routing with the early sign-off checks, and `make
checks-grade` (floorplan and route gates, equivalence, flat timing, scan,
reset, latency, SLVT share, barred cells, feed points). A clean run of commit
66451f2 passed its 37 steps in 26 minutes here.

`make signoff` rebuilds both levels and runs the whole sign-off of each,
takes the kit-update ECO of both levels and runs the `eco` variant's whole
sign-off of each, takes the release 1.1 ECO on the ECO top and runs the
`status` variant's whole sign-off, builds the 1.6 GHz grade under
build/grade and runs the whole sign-off of `ars_lane_1600` and
`ars_top_1600`, then the route gates, equivalence and the project checks of
the four releases, and the timing reports of the ECO report and of release
1.1 (`make eco-timing`, `make status-timing`). Under `make -j4` the three
lane runs go side by side, then two top-level runs at a time, since three at
once ran out of memory. `SIGNOFF_ARGS` takes `--record` or `--release`, in
separate runs, and `GRADE_TOP_SIGNOFF_ARGS` other arguments for the grade's
top. `make handoff` collects the hand-off views of the four releases (GDS,
abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode),
release 1.1's for the top alone. `make model` runs the Murphi models of the bank ownership protocol. These
three run outside CI.

## Tools

The project needs the installed sign-off command `signoff`, the synthesis
tool, the router, the simulator and the equivalence checker named in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout and
Python 3. The Murphi models need Debian's `rumur` package.
