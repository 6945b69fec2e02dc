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

The design is **not signed off**. Both levels have been taken from RTL to a
routed, merged GDS at full size, and CI rebuilds them through detailed
routing. The lane passed a whole run of the sign-off command (SIGNOFF PASS,
runs/lane_signoff.rst). The top's whole run (runs/top_signoff.rst) ended
SIGNOFF FAIL with 26 checks passed (slack, clocks, gate-level simulation,
DRC, LVS, routing, power, mutants, levels among them) and the static IR drop
failing (11.9% on VDD and 7.4% on VSS against 2.0%); its structure and
crossings failures were mended in the configuration after that run and
passed in a run of those two checks alone. The RTL is not yet frozen, and the late kit update (ECO) has not been
started. The figures below come from the build of commit 650bab9 (lane
layout unchanged since commit c55377f).

## Targets and results

"Sign-off" means the installed `signoff` command; "flow" means the layout
flow's own reports; the run names are those of [runs/table.csv](runs/table.csv)
and the records in [runs/](runs/).

| Target | Required | Lane | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV, 20 ps | slack >= 0 at 0.689 ns | +20.8 ps (sign-off) | +41.5 ps (sign-off) | lane_signoff_2, top_route_6_signoff |
| Hold at SS / TT / FF, 8 ps | slack >= 0 | +26.4 / +16.0 / +9.6 ps | +16.4 / +7.8 / +5.4 ps | lane_route_3, top_route_6 |
| Flat timing across the hierarchy | slack >= 0 | -- | setup +16.0 ps SS, hold +6.4 ps FF | flat_timing.rst |
| Throughput | 4 pixels per cycle | -- | 4.0 (`test=workload`) | sign-off bench |
| Latency, read slot to east edge | fixed, equal, <= 15 | -- | 15 cycles, every lane and row | checks.rst (check-latency) |
| SLVT share | <= 35% | 12.8% | 0.2% | checks.rst |
| Utilization at floorplan | lane 63%, top 62% | 62.99% | 61.93% | check_floorplan |
| Outline (die) | fixed at RTL freeze | 150.50 x 109.62 um | 639.52 x 178.74 um | check_floorplan |
| Channels between lanes | <= 12 um | -- | 11.07 um | top_route.rst |
| Routing layers | lane M1-M6, top M1-M7 | M2-M6 | M2-M7, grid M7-M9 | sign-off routing |
| Static IR drop | lane 1.0%, top 2.0% | pass | **11.9% VDD, 7.4% VSS** (open) | lane_signoff_2, top_signoff.rst |
| Kit-update what-if at SS | slack >= 0 | +4.9 ps (placed) | -29.8 ps placed (open), +9.7 ps routed | kit_update_whatif.rst, top_route.rst |
| DRC / LVS | no error beyond a stock block's | pass / pass (DRC on 36 of 176 windows) | pass (231 of 1,152 windows) / pass | lane_signoff_2, top_signoff.rst |
| Synthesized cells | plan 70,000 / 20,000 | 33,605 | 7,734 | synthesis.rst, lane_signoff_2 |

`TAPS` stays at 6, the largest setting, because both levels synthesize to
about half of their planned size. The planned size is therefore corrected to
the synthesized counts, and no logic was added to reach it.

## Open items

- Top static IR drop, in [signoff/pending](signoff/pending), and a whole
  top run with the mended structure and crossings entries.
- The placed top misses the kit-update what-if by 29.8 ps before repair; the
  routed top meets it.
- RTL freeze and the fixed outlines; the ECO for the late kit update.
- The top's own LEF and Liberty for hand-off (`make handoff` gives GDS,
  netlist, SPEF and SDC of the top, and every view of the lane).
- Mutants that no port can show are listed in [tb/README.rst](tb/README.rst).
- Random-start runs of the testbench in the four-state simulator have no make
  target yet.

## Test command

    make ci

`.ci/run` calls it; a clean run took 18 minutes here. It runs the reference model's tests, the sign-off
command's lock, design, testbench, coverage and mutant checks at both levels,
the layout flow at full size through detailed routing at both levels with the
early sign-off checks, the floorplan and route gates and the equivalence of
each level's final netlist with its RTL, and the project's own checks.
`make signoff` rebuilds both levels and runs the whole sign-off of each,
then the route gates, equivalence and project checks; `make handoff` collects
the hand-off views. `make model` runs the Murphi models of the bank ownership
protocol. These three run outside CI.

## Tools

The project needs the installed sign-off command `signoff`, the synthesis
tool, the router, the simulator and the equivalence checker named in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout and
Python 3. The Murphi models need Debian's `rumur` package.
