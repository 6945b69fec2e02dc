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
routed, merged GDS at full size. The lane's whole sign-off run passed every
check but gate-level simulation, which failed on an RTL assertion of the top
that fired before the first reset from a random start; that assertion was
fixed afterwards and the whole run has to be repeated. The top has had a
partial sign-off reading (placement, electrical, slack, clocks, routing) only.
The RTL is not yet frozen, and the late kit update (ECO) has not been started.

## Targets and results

The figures come from the runs named in the last column, at the commits
described there. "Sign-off" means the installed `signoff` command; "flow" means
the layout flow's own reports.

| Target | Required | Lane | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV, 20 ps | slack >= 0 at 0.689 ns | +20.8 ps (sign-off) | +41.5 ps (sign-off) | lane_route_3, top_route_6 |
| Hold at SS / TT / FF, 8 ps | slack >= 0 | +26.4 / +16.0 / +9.6 ps | +16.4 / +7.8 / +5.4 ps | lane_route_3, top_route_6 |
| Lane hold margin beyond 8 ps | 6 ps | met in the flow | -- | lane_route.rst |
| Fabric clock 400 MHz, scan 100 MHz | timed | in sign-off slack, both modes (lane) | partial reading only | -- |
| Throughput | 4 pixels per cycle | -- | 4.0 (`test=workload`) | sign-off bench |
| Latency, line-buffer read to east edge | fixed, equal, <= 15 | -- | 15 cycles, every lane and row | `make checks` (check-latency) |
| SLVT share | <= 35% | 12.8% | 0.2% | `make checks` |
| Utilization at floorplan | lane 63%, top 62% | 62.91% | 61.93% | check_floorplan |
| Channels between lanes | <= 12 um | -- | 11.07 um | spec 7.2, top_route |
| Routing layers | lane M1-M6, top M1-M7 | M2-M6 | M2-M7, grid M7-M9 | sign-off routing |
| Static IR drop | lane 1.0%, top 2.0% | passed (sign-off ir) | not run | lane full run |
| Kit-update what-if at SS | slack >= 0 | +4.9 ps (placed) | +9.7 ps (routed) | kit_update_whatif.rst, top_route.rst |
| DRC / LVS | no error beyond a stock block's | passed (DRC sampled on 36 windows) | not run | lane full run |
| Synthesized cells | plan 70,000 / 20,000 | 35,063 | 7,734 | synthesis.rst |

`TAPS` stays at 6, the largest setting, because both levels synthesize to
about half of their planned size; the planned size is therefore corrected to
the synthesized counts, and no logic was added to reach it.

## Open items

- Whole sign-off of the lane after the assertion fix, and of the top.
- RTL freeze and the fixed outlines; the ECO for the kit update.
- Flat timing across the hierarchy, and the top's IR drop with the workload's
  power.
- Mutants that no port can show are listed in [tb/README.rst](tb/README.rst).
- Random-start runs of the testbench in the four-state simulator have no make
  target yet.

## Test command

    make ci

`.ci/run` calls it. It runs the reference model's tests, the sign-off
command's lock, design, testbench, coverage and mutant checks at both levels,
the layout flow at full size through detailed routing at both levels with the
early sign-off checks, the floorplan and route gates and the equivalence of
each level's final netlist with its RTL, and the project's own checks.
`make model` runs the Murphi models of the bank ownership protocol, outside
CI.

## Tools

The project needs the installed sign-off command `signoff`, the synthesis
tool, the router, the simulator and the equivalence checker named in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout and
Python 3. The Murphi models need Debian's `rumur` package.
