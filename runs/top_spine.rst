.. ============================================================================
.. top_spine.rst : spine stage placement at the top
.. ============================================================================

=====================
Top spine stages
=====================

After the power grid change of runs/top_ir.rst, the project's kit-update
what-if on the placed top (``make check-whatif-ars_top`` on the build of
commit b8d6005) read worse than the -29.8 ps of the old grid::

    kit what-if ars_top: FAIL, wns -63.6 ps, tns -179.5 ps, 0 don't-use cells

Diagnosis
=========

Seven endpoints failed. Four were lane 0's first pixel stage, one was the
last slice hop into lane 3::

    u_lane0/dst_data[3] -> 8 buffers -> u_pixel_spine.data_stage[3]   -63.6 ps
    g_slice[3]...g_stage[4].u_skid.main_data[10] -> u_lane3/src_data  -13.7 ps

The placed database showed where the registers stood. Lane 0's pin is at
x = 20 um and its first pixel stage was at x = 250 um. Slice 3's last skid
stage was at x = 182 um, with lane 3's pins beyond x = 500 um, so the last
hop was about 330 um long. The placer spreads a pipeline evenly between its
held ends or bunches it towards the held port registers, and neither suits
hops whose budgets differ. A hop that starts in a lane gets the lane's
clock-to-output (319 ps against about 85 ps for a top register) and one that
ends in a lane its setup arc, so those hops have about 385 ps of the cycle
against 535 ps between two top registers.

Fix
===

Global placement (flow/top/global_place.tcl, commit 194f723) now holds
each spine stage register on the straight line from its bit's port to its
bit's lane pin, at the share of the line that its hops' budgets give, while
the rest is spread, as it already held the port registers at their pins.
This holds 360 slice and 80 pixel registers.

Result
======

The following table compares the top before and after, both with the new
power grid, from ``make check-whatif-ars_top`` and the final stage's report
(build/ars_top/reports/route.log).

=========================================  ==========  ==========
Figure                                     Before      After
=========================================  ==========  ==========
Placed what-if WNS, SS                     -63.6 ps    -31.9 ps
Placed what-if TNS                         -179.5 ps   -88.9 ps
Placed what-if failing endpoints           7           11
Routed setup WNS, SS                       +41.4 ps    +27.2 ps
Routed setup WNS, SS, kit update           +23.1 ps    +26.8 ps
Routed hold WNS, FF                        +6.4 ps     +7.4 ps
Global route overflow (tracks)             3           1
Router violations                          0           0
=========================================  ==========  ==========

The routed setup figure at SS is now an input-port path (src_data[0] into
its port register, +27.2 ps), not a spine hop.

What stays open
===============

The 11 endpoints that still fail the placed what-if are lane 0's markers
into the lanes' marker comparison (u_pixel_spine.strip_first[0], -31.9 ps)
and the configuration read-back from u_cfg_bus.read_lane into
u_cfg_bus.rdata (-21.2 ps). Both gather all four lanes in one cycle, so
placement cannot shorten them. They pass after the clock tree and repair
(routed, +26.8 ps under the update), and the check stays listed in
signoff/pending. Removing them at placement would need a further register
stage in each of the two gathers.
