# Anamorphic Reference Resampler (ARS)

The resampler maps the rendered reference image of one swath group of a
reticle die-to-database inspection ASIC onto the sensor grid. It applies x and
y scales of 0.875 to 1.125, a rotation of up to 2 mrad that changes linearly
across the slit, and per-segment field corrections, and delivers four 10-bit
pixels per cycle at 1.45 GHz. It is built on ASAP7 as four hardened lane
partitions (`ars_lane`, 12 `fakeram7_256x32` and 2 `fakeram7_128x64` each) under
a top level (`ars_top`, 2 `fakeram_256x64`).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Figures below come from the runs named in
[runs/](runs/).

## Test command

    make ci

`.ci/run` calls it. It runs the reference model's tests, the sign-off command's
lock, design and testbench checks at both levels, the layout flow at full size
as far as it currently goes, the early sign-off checks on the placed levels and
the project's own floorplan check.

## Tools

The project needs the installed sign-off command `signoff`, the synthesis tool,
the router, the simulator and the equivalence checker named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD and Python 3.
