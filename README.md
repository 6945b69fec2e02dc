# Anamorphic Reference Resampler (ARS)

The resampler maps the rendered reference image of one swath group of a
reticle die-to-database inspection ASIC onto the sensor grid. It applies x and
y scales of 0.875 to 1.125, a rotation of up to 2 mrad that changes linearly
across the slit, and per-segment field corrections, and delivers four 10-bit
pixels per cycle at 1.45 GHz. It is built on ASAP7 as four hardened lane
partitions (`ars_lane`, 12 `fakeram7_256x32` and 2 `fakeram7_128x64` each) under
a top level (`ars_top`, 2 `fakeram_256x64`), 58 SRAMs in all.

![Routed top level of release 1.1 with its four lanes](doc/img/ars_top_status_routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers and
resets in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), with the run table in [runs/table.csv](runs/table.csv). The
table's `cell_area_um2` is the standard-cell area as the sign-off command
counts it, without macros, well taps, end caps and fillers.

## Status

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

## Targets and results

"Sign-off" means the installed `signoff` command. Every figure below comes
from the release 1.1 run of commit 254b801, whose runs are named in
[runs/table.csv](runs/table.csv) as lane_release11_frozen, top_release11_frozen,
lane_release11_eco, top_release11_eco and top_release11. That run rebuilt the
frozen release and release 1.0 byte for byte as in the release 1.0 run of
commit c9162dd (every final DEF compared), so their figures are those of
that run too. "checks" are the project checks of the run (`make checks`,
`make checks-eco`, `make checks-status`, `make eco-timing` and `make
status-timing`). Each cell of the first two result columns gives lane / top.
Release 1.1 changes only the top, so its column gives the top, on release
1.0's ECO lanes.

| Target | Required | Frozen release | ECO release | Release 1.1 (top) | Runs |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV, 20 ps | slack >= 0 at 0.689 ns | +47.5 / +27.8 ps | +9.0 / +27.2 ps | +27.1 ps | signoff runs |
| Hold at SS, 8 ps | slack >= 0 | +19.8 / +37.4 ps | +21.9 / +38.9 ps | +38.9 ps | signoff runs |
| Hold at TT | slack >= 0 | +11.9 / +21.5 ps | +14.0 / +21.5 ps | +21.5 ps | signoff runs |
| Hold at FF | slack >= 0 | +8.4 / +8.8 ps | +7.9 / +13.2 ps | +12.0 ps | signoff runs |
| Modes | func and shift | both pass | both pass | both pass | signoff runs |
| Flat timing across the hierarchy | slack >= 0 | setup +41.6 ps SS, hold +6.2 ps FF | setup +5.9 ps SS, hold +8.0 ps FF | setup +5.9 ps SS, hold +8.0 ps FF | checks (check-flat) |
| Barred cells of the kit update | none in the ECO release | 12,429 / 747 (a forecast) | 0 / 0 | 0 | checks (check-forecast, check-eco-banned) |
| Throughput | 4 pixels per cycle | 4.0 (`test=workload`) | 4.0 | 4.0 | signoff runs (bench) |
| Latency, read slot to east edge | fixed, equal, <= 15 | 15 cycles, every lane and row | RTL unchanged | 15 cycles, patched bench | checks (check-latency) |
| SLVT share | <= 35% | 29.6% / 10.1% | 17.1% / 9.8% | 9.8% | checks (check-slvt) |
| Utilization at floorplan | sized at 63% / 62% | 62.0% / 61.9% | outline kept | outline kept | checks (check_floorplan) |
| Outline (die), fixed at RTL freeze | rectangle, area goal | 150.498 x 109.620 um (16,498 um2) / 639.522 x 178.740 um (114,308 um2) | the same (frozen check) | the same (frozen check) | signoff runs (goals, frozen) |
| Channels between lanes | <= 12 um | 11.07 um | the same | the same | checks (check_floorplan) |
| Routing layers | lane M1-M6, top M1-M7 | M2-M6 / M2-M7, grid M7-M9 | the same | the same | signoff runs (routing) |
| Static IR drop per rail | lane 1.0%, top 2.0% | 0.84%, 0.77% / 1.19%, 1.50% | 0.84%, 0.77% / 1.21%, 1.52% | 1.21%, 1.52% | signoff runs |
| DRC / LVS | no error beyond a stock block's | pass / pass (36 of 176 and 231 of 1,152 windows) | pass / pass | pass / pass | signoff runs |
| Power, sustained workload | -- | 116.2 / 490.6 mW (4.29 W/mm2) | 117.6 / 496.5 mW | 496.5 mW | signoff runs |
| Synthesized cells | plan 70,000 / 20,000 | 33,573 / 7,432 | the same netlist | 7,482 (the patched reference) | signoff runs (size) |
| Placed cells, without fill and taps | about 300,000 in all | 40,786 / 15,024; 178,168 in all | 52,235 / 16,079; 225,019 in all | 16,102; 225,042 in all | signoff runs |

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

No target of the requirements is open, and signoff/pending is empty. The
following weaknesses are known and stay listed.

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
with the patched RTL and its checks. A clean run of commit 254b801 passed its
28 steps in 30 minutes here, beside a release run.

`make signoff` rebuilds both levels and runs the whole sign-off of each,
takes the kit-update ECO of both levels and runs the `eco` variant's whole
sign-off of each, takes the release 1.1 ECO on the ECO top and runs the
`status` variant's whole sign-off, then the route gates, equivalence and the
project checks of the three releases, and the timing reports of the ECO
report and of release 1.1 (`make eco-timing`, `make status-timing`). Under
`make -j4` the lane's two runs go side by side, then two top-level runs at a
time, since three at once ran out of memory.
`SIGNOFF_ARGS` takes `--record` or `--release`, in separate runs. `make
handoff` collects the hand-off views of the three releases (GDS, abstract
LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode), release 1.1's
for the top alone. `make model` runs the Murphi models of the bank ownership protocol. These
three run outside CI.

## Tools

The project needs the installed sign-off command `signoff`, the synthesis
tool, the router, the simulator and the equivalence checker named in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout and
Python 3. The Murphi models need Debian's `rumur` package.
