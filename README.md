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

The RTL is frozen (as at commit edbb974) and the outlines are fixed
(specification, section 7.4). Both levels are built from RTL to a routed,
merged GDS at full size, and CI rebuilds them through detailed routing. The
lane passed a whole run of the sign-off command on its current layout
(SIGNOFF PASS, runs/lane_signoff.rst, run 3). The top's whole run on its
current layout ended SIGNOFF PASS with 29 checks passed (runs/top_signoff.rst, run 5). The static IR
drop at the top, which failed at 11.9% before the grid was rebuilt, reads
1.19% on VDD and 1.50% on VSS against 2.0% (runs/top_ir.rst). Both levels
therefore have SIGNOFF PASS from the command, in separate runs rather than
one `make signoff`. The design is still not signed off as a whole, because
one of the project's own checks is open: the kit-update what-if on the placed
top (below). The figures below come from the build
of commit cfe881c (layout scripts as of commit b74e065).

## Targets and results

"Sign-off" means the installed `signoff` command; "flow" means the layout
flow's own reports; the run names are those of [runs/table.csv](runs/table.csv)
and the records in [runs/](runs/).

| Target | Required | Lane | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV, 20 ps | slack >= 0 at 0.689 ns | +20.8 ps (sign-off) | +27.8 ps (sign-off) | lane_signoff_3, top_signoff_5 |
| Hold at SS / TT / FF, 8 ps | slack >= 0 | +26.4 / +16.0 / +9.6 ps | +17.6 / +8.7 / +6.8 ps | lane_signoff_3, top_signoff_5 |
| Flat timing across the hierarchy | slack >= 0 | -- | setup +16.0 ps SS, hold +6.9 ps FF | checks (check-flat), commit cfe881c |
| Throughput | 4 pixels per cycle | -- | 4.0 (`test=workload`) | sign-off bench |
| Latency, read slot to east edge | fixed, equal, <= 15 | -- | 15 cycles, every lane and row | checks (check-latency) |
| SLVT share | <= 35% | 13.6% | 12.8% | checks (check-slvt) |
| Utilization at floorplan | lane 63%, top 62% | 62.99% | 61.93% | check_floorplan |
| Outline (die), fixed at RTL freeze | rectangle | 150.498 x 109.620 um | 639.522 x 178.740 um | check_floorplan |
| Channels between lanes | <= 12 um | -- | 11.07 um | check_floorplan |
| Routing layers | lane M1-M6, top M1-M7 | M2-M6 | M2-M7, grid M7-M9 | sign-off routing |
| Static IR drop | lane 1.0%, top 2.0% | 0.95% | 1.19% VDD, 1.50% VSS (4.3 W/mm2) | lane_signoff_3, top_ir_1 |
| Kit-update what-if at SS | slack >= 0 | +4.9 ps (placed) | **-31.9 ps placed (open)**, +26.8 ps routed | top_place_7, top_route_8_kit_update |
| DRC / LVS | no error beyond a stock block's | pass / pass | pass (231 of 1,152 windows) / pass | lane_signoff_3, top_signoff_5 |
| Power, sustained workload | -- | 115.8 mW | 488.5 mW, lanes included | lane_signoff_3, top_signoff_5 |
| Synthesized cells | plan 70,000 / 20,000 | 33,605 | 7,177 | synthesis.rst, sign-off size |

`TAPS` stays at 6, the largest setting, because both levels synthesize to
about half of their planned size. The planned size is therefore corrected to
the synthesized counts, and no logic was added to reach it.

## Open items

- The kit-update what-if on the placed top misses by 31.9 ps (listed in
  [signoff/pending](signoff/pending)). The failing paths gather all four
  lanes in one cycle (the lanes' marker comparison and the configuration
  read-back); the routed top meets the update with +26.8 ps.
- The whole sign-off of the ECO layouts (DRC, LVS, IR and gate-level
  simulation have not run on them).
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
