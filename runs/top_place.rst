.. ============================================================================
.. top_place.rst : top placement, port registers, repair and chain order
.. ============================================================================

=======================
Top placement
=======================

The runs placed the top's synthesized netlist (7,758 cells, 2,780 registers)
around four copies of the lane's abstract, written from the placed trial lane
of lane_place.rst. The core is 634.45 x 180.09 um at 62.0% utilization, with a
67 um spine. The lanes have no timing view yet, so paths into and out of them
are not timed. Every figure below is at the slow corner with the top's
constraints, after a global route.

Cause
=====

In the first run the last pixel stage stood a third of the way across the
chip from its east edge pin, because global placement spread the three stages
evenly between the lane and the port::

    u_pixel_spine.data_stage[90] -> dst_data[10]    -147.4 ps

With the port registers held at their pins, the worst paths became the
configuration bus, whose shared write data register reaches all four lanes.
Design repair left those wires with 346 ps slews::

    u_cfg_bus.out_wdata[43] -> u_cfg_bus.cfg_wdata[43]    -143.4 ps

The chains then ran 65,800 um in all. Each strip of the spine is 211 um wide
and 10 um tall, and sorting its halves by height sent every hop across the
half's width. One such hop missed a scan input's setup by 29 ps, since the
scan inputs are timed in func mode too.

Fix
===

Run 2 holds each register that takes an input port or drives an output port,
through buffers alone, at its pin during global placement and legalizes it
after. Run 3 adds setup repair after design repair in detailed placement. Run
4 snakes each chain through its strip in 5 um columns and moves the top's
chain pins above the chain ends.

Figures
=======

The figures of the four runs are in the following table.

===================  ==========  ==========  ==========  ==========
Figure               Run 1       Run 2       Run 3       Run 4
===================  ==========  ==========  ==========  ==========
WNS                  -147.4 ps   -143.4 ps   -38.6 ps    -32.5 ps
TNS                  -2069.3 ps  -1010.6 ps  -237.8 ps   -32.5 ps
Hold, ideal clock    -6.5 ps     -8.2 ps     -8.3 ps     -7.8 ps
Overflow             0           0           0           0
Cell area            71,288 um2  71,311 um2  71,325 um2  71,276 um2
Track use, M2 to M7  4.03%       4.35%       4.27%       3.17%
===================  ==========  ==========  ==========  ==========

The one path left is logic, a decrement and compare of the row scheduler::

    u_regs.geom_rows[0] -> u_row_sched.rows_left[11]    -32.5 ps

The global route's tightest areas lie along the lanes' north edges, where the
lane pins meet the spine, at 115% to 117% of what detailed routing can fill
over about 1% of the die. Its first routes overflowed there and the later
rounds cleared it.

Top netlist
===========

Run 5 placed the top's synthesis at high effort (7,736 cells) around the
abstract of the lane's own netlist. The core is 634.45 x 176.85 um at 61.9%,
with a 65.9 um spine. The scan swap kept the six flops of the three reset
synchronizers off the chains, and 52 flops that take data from the other clock
are kept off the chain ends. Three chains of 888 flops on ``clk`` and one of
111 on ``hclk`` run 4,500 um in all. Global placement held 94 port registers at
their pins.

The following table gives its figures.

==================  ============
Figure              Run 5
==================  ============
WNS                 -44.7 ps
TNS                 -75.9 ps
Hold, ideal clock   -8.3 ps
Overflow            0
Cell area           69,962 um2
Track use           3.29%
==================  ============

Two endpoints miss, both copies of one configuration write bit for the lanes
far from the shared register::

    u_cfg_bus.out_wdata[53] -> u_cfg_bus.cfg_wdata[245]    -44.7 ps
    u_cfg_bus.out_wdata[53] -> u_cfg_bus.cfg_wdata[181]    -31.3 ps

Placement's own estimate read +67.0 ps for the same layout. A setup repair with
the global route's parasitics, tried on a copy and not kept, inserted 29
buffers and resized 281 cells and left +87.5 ps, so the repair after global
routing is expected to close these. The early sign-off run passed the tap rule
on all 8,800 cells.

Paths into and out of the lanes wait for the lane's timing views. Hold waits for
the clock tree, and no router DRC has run.
