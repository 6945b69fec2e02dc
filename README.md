# Anamorphic Reference Resampler (ARS)

The resampler maps the rendered reference image of one swath group of a
reticle die-to-database inspection ASIC onto the sensor grid. It applies x and
y scales of 0.875 to 1.125, a rotation of up to 2 mrad that changes linearly
across the slit, and per-segment field corrections, and delivers four 10-bit
pixels per cycle at 1.45 GHz. It is built on ASAP7 as four hardened lane
partitions (`ars_lane`, 12 `fakeram7_256x32` and 2 `fakeram7_128x64` each) under
a top level (`ars_top`, 2 `fakeram_256x64`), 58 SRAMs in all.

![Routed top level with its four lanes](doc/img/ars_top_routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers and
resets in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), with the run table in [runs/table.csv](runs/table.csv).

## Status

The frozen release is commit 4247083. From a fresh clone with an empty build
folder, one `make signoff SIGNOFF_ARGS=--record` rebuilt both levels on the
installed kit, gave SIGNOFF PASS at the lane and at the top, and passed every
project check (runs/lane_signoff.rst run 5, runs/top_signoff.rst run 6). The
frozen flow loads nothing of the late kit update, which is seen only in the
forecast report (runs/kit_forecast.rst) and will be taken by an ECO. The
RTL is frozen as at commit edbb974, with one later change at the top, a
register stage in each of the two four-lane gathers (commit 0c295c5,
runs/rtl_fixes.rst section 3). The ECO release (release 1.0) is not yet
signed off. Every figure below comes from the frozen release run unless its
run says otherwise.

| Release | Commit | Verdict |
| --- | --- | --- |
| Frozen release | 4247083 | SIGNOFF PASS at both levels, every project check passing (`make signoff`, 64 minutes) |
| Release 1.0 (kit-update ECO) | -- | not released |

## Targets and results

"Sign-off" means the installed `signoff` command. Run names are those of
[runs/table.csv](runs/table.csv): lane_signoff_5 and top_signoff_6 are the two
levels of the frozen release run, and "checks" are the project checks of the
same run.

| Target | Required | Lane | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV, 20 ps | slack >= 0 at 0.689 ns | +47.5 ps | +27.8 ps | lane_signoff_5, top_signoff_6 |
| Hold at SS / TT / FF, 8 ps | slack >= 0 | +19.8 / +11.9 / +8.4 ps | +37.4 / +21.5 / +8.8 ps | lane_signoff_5, top_signoff_6 |
| Modes | func and shift | both pass | both pass | lane_signoff_5, top_signoff_6 |
| Flat timing across the hierarchy | slack >= 0 | -- | setup +41.6 ps SS, hold +6.2 ps FF | checks (check-flat) |
| Throughput | 4 pixels per cycle | -- | 4.0 (`test=workload`) | top_signoff_6 (bench) |
| Latency, read slot to east edge | fixed, equal, <= 15 | -- | 15 cycles, every lane and row | checks (check-latency) |
| SLVT share | <= 35% | 29.6% | 10.1% | checks (check-slvt) |
| Utilization at floorplan | sized at 63% / 62% | 62.0% | 61.9% | checks (check_floorplan) |
| Outline (die), fixed at RTL freeze | rectangle, area goal | 150.498 x 109.620 um (16,498 um2) | 639.522 x 178.740 um (114,308 um2) | lane_signoff_5, top_signoff_6 (goals) |
| Channels between lanes | <= 12 um | -- | 11.07 um | checks (check_floorplan) |
| Routing layers | lane M1-M6, top M1-M7 | M2-M6 | M2-M7, grid M7-M9 | lane_signoff_5, top_signoff_6 (routing) |
| Static IR drop per rail | lane 1.0%, top 2.0% | 0.84% VDD, 0.77% VSS | 1.19% VDD, 1.50% VSS | lane_signoff_5, top_signoff_6 |
| DRC / LVS | no error beyond a stock block's | pass (36 of 176 windows) / pass | pass (231 of 1,152 windows) / pass | lane_signoff_5, top_signoff_6 |
| Power, sustained workload | -- | 116.2 mW | 490.6 mW, lanes included (4.29 W/mm2) | lane_signoff_5, top_signoff_6 |
| Kit-update forecast, routed, at SS | a report | 12,429 barred instances; -24.0 ps at the next drive | 747 barred instances; +28.6 ps | checks (check-forecast) |
| Synthesized cells | plan 70,000 / 20,000 | 33,573 | 7,432 | lane_signoff_5, top_signoff_6 (size) |
| Placed cells, without fill and taps | about 300,000 in all | 40,786 | 15,024 own; 178,168 in all | lane_signoff_5, top_signoff_6 |

The synthesized-cells row gives the sign-off command's count of the
synthesized netlist (`synth_cells`), with each lane counted once at the lane
and not at the top. In the frozen release run the synthesis summary gives the
same counts (33,573 and 7,432). An earlier synthesis record (7,734 at the
top) came from a build with the kit update loaded and an older lane view.
The block's placed total is four lanes (163,144) and the top's own cells
(15,024), about 60% of the requirements' estimate of 300,000. `TAPS` stays at
6, the largest setting, because both levels synthesize to about half of their
planned size, and no logic was added to reach a size.

## Open items

- The kit-update ECO (release 1.0): its stages, sign-off variants, checks and
  record are in (runs/kit_update_eco.rst), but they were run on a frozen build
  that preceded the frozen release, and no ECO release has been built from
  the frozen release and signed off whole (DRC, LVS, IR and gate-level
  simulation have not run on an ECO layout).
- The routed lane's forecast misses by 24.0 ps on 5 endpoints once its SLVT
  full adders go to LVT (runs/kit_forecast.rst); the ECO must repair them.
- Mutants that no port can show are listed in [tb/README.rst](tb/README.rst).
- The IR analysis draws each lane's current at the middle of its M6 straps,
  not over its area; current density is not checked (the kit has no limits).
- DRC runs on a sample of windows at each level (the sign-off command's
  choice); the SRAMs are black boxes in DRC and LVS and have typical-only
  timing views, so their figures are estimates.

## Kit-update ECO

The late kit update is applied to both routed levels as an ECO (`make
eco-lane`, `make eco-top`, checked by `make checks-eco`, `make
equiv-eco-lane` and `make equiv-eco-top`). It replaces every instance of a
barred cell on the frozen databases and repairs timing at the update's wire
capacitance, and each level's sign-off configuration judges it with `-D
variant=eco`. The following table gives the first run, recorded in
[runs/kit_update_eco.rst](runs/kit_update_eco.rst).

| Figure | Lane | Top |
| --- | --- | --- |
| Barred instances in the frozen layout | 10,798 | 737 |
| Setup at SS, sign-off (eco) | +11.8 ps | +43.0 ps |
| Hold at FF, sign-off (eco) | +8.0 ps | +9.4 ps |
| Cells added, resized, moved | 11,679, 14,900, 7,029 | 1,233, 1,190, 353 |
| Sign-off groups run | frozen (clock tree kept), timing: pass | frozen (clock tree kept), timing: pass |

## Test command

    make ci

`.ci/run` calls it; a clean run took 19.5 minutes here. It runs the reference model's tests, the sign-off
command's lock, design, testbench, coverage and mutant checks at both levels,
the reset runs from a random start state in the four-state simulator,
the layout flow at full size through detailed routing at both levels with the
early sign-off checks, the floorplan and route gates and the equivalence of
each level's final netlist with its RTL, the check that the sign-off file's
feed points are those of the top's grid, each level's hand-off views, and the
project's own checks.
`make signoff` rebuilds both levels and runs the whole sign-off of each,
then the route gates, equivalence and project checks; `make handoff` collects
the hand-off views of both levels (GDS, abstract LEF, Liberty at SS, TT and
FF, netlist, SPEF and SDC). `make model` runs the Murphi models of the bank ownership
protocol. These three run outside CI.

## Tools

The project needs the installed sign-off command `signoff`, the synthesis
tool, the router, the simulator and the equivalence checker named in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout and
Python 3. The Murphi models need Debian's `rumur` package.
