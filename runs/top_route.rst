.. ============================================================================
.. top_route.rst : top clock tree, routing and first sign-off reading
.. ============================================================================

==========================
Top clock tree and routing
==========================

Six runs took the placed top through the clock tree, global and detailed
routing, fillers and the GDS merge with the routed lane. Runs 1 and 2 placed
the lanes as the abstract of the placed lane, with no timing view, so paths
into and out of the lanes were untimed. Runs 3 to 6 used the routed lane's
abstract and its SS and FF views (``ars_lane_SS.lib``, ``ars_lane_FF.lib``),
as the lane's own runs had last written them, and the top was synthesized and
placed again around them. Unless marked
otherwise, a figure is from the layout flow's own reading on extracted wires,
with SS and FF loaded in one session. The sign-off readings time each corner
alone.

Cause
=====

Run 1 stopped in detailed routing, because no pin of lanes 1 and 3 could be
reached. The lane pitch of 161.352 um is 3,361.5 M5 track pitches, so every
second lane stood half a track off the grid, and the lane's pins are 24 nm wide
on every other M5 track.

Run 2 routed with 84 violations, all on M5 at the lanes' north edges, where
the placed lane's pins touched the ends of its own M5 straps. The lane's
routing record describes the lane's fix.

In run 3 the correction tables were hung on the register leaf net nearest to
them. That net's driver was a leaf deep in the tree, and its long wire to the
table put the table's clock 80 ps after the registers that write it. The
tables' 50 ps hold time then missed at FF before repair::

    u_corr_seq.port_wdata[59] -> u_table.u_ram/wd_in[59]    FF hold    -64.5 ps

The first sign-off reading (run 5) passed slack, clocks, placement and
routing, and failed the port buffer rule: 50 ports met logic with no buffer
between (``ahb_hready``, ``ahb_hsel``, ``ahb_hsize[1]``, ``ahb_htrans[1]``,
``ahb_hwdata[0]`` and 45 more). Placement leaves them so, and the later
repairs buffer only where timing asks.

Fix
===

The lane pitch is now a multiple of 0.432 um, the least common multiple of the
site width and the M5 track pitch, which widens the channels from 10.8 to
11.07 um (specification 7.2).

The tables are taken off the clock net before the tree is built. Afterwards
each joins the tree net within 60 um whose slow-corner arrival at the table's
own pin comes closest to 40 ps ahead of its earliest writer. Eight candidates
are tried at the pin, so the wire to the table counts.

Before the tree, every port that switches and meets logic gets a
``BUFx4_ASAP7_75t_R`` next to its pin (139 ports), and these and the buffers
that already stood at the other ports are kept from later repairs.

The tree balances the lane clock pins against the lanes' clock insertion, as
the lane's SS view gives it (183 to 208 ps, by input slew). Setup is repaired
at SS and hold at SS and FF, each with the margins of 5 ps and 6 ps, after the
tree, on the global route, and on the extracted wires of the detailed route.

Figures
=======

The figures of the runs with the lane's views are in the following table.
Hold before repair is the worst of SS and FF after the tree, on the placement
estimate. Run 4's routed figures come from a second run of the same scripts,
after the lane had written new views. Overflow is that of the first global
route. Runs 3 and 4 were not taken to sign-off.

============================  ============  ============  ============  ============
Figure                        Run 3         Run 4         Run 5         Run 6
============================  ============  ============  ============  ============
Hold before repair            -64.5 ps      -39.5 ps      -42.1 ps      -17.8 ps
Hold buffers after the tree   1,316         582           481           365
Hold buffers, global route    1,156         856           1,101         1,035
Setup WNS, SS                 not read      +12.4 ps      +11.2 ps      +7.4 ps
Setup WNS, SS, kit update     not read      +13.2 ps      +10.7 ps      +9.7 ps
Hold WNS, SS                  not read      +31.4 ps      +29.8 ps      +17.5 ps
Hold WNS, FF                  not read      +8.2 ps       +6.7 ps       +6.1 ps
Overflow, gcell edges         not read      0             1             0
Router violations             0             0             0             0
Sign-off reading              not run       not run       4 of 5 pass   5 of 5 pass
============================  ============  ============  ============  ============

The kit update raises the wire capacitance of M1 to M7 by 10%. Its routed
what-if reading extracts the same layout with the update's rules.

Kit update at placement
=======================

The placed top of run 5, timed on the global route's estimate with ideal
clocks and the lane's SS view, misses in the pixel spine, on one of the long
hops between stages::

    u_pixel_spine.data_stage[40] -> u_pixel_spine.data_stage[80]    -16.0 ps    nominal
    u_pixel_spine.data_stage[40] -> u_pixel_spine.data_stage[80]    -52.1 ps    kit update

After routing, the worst endpoints of the two buses read as follows, at SS.

==========================  ==========  ==========
Bus                         Nominal     Kit update
==========================  ==========  ==========
Pixel spine                 +66.7 ps    +48.6 ps
Slice spine                 +82.7 ps    +71.3 ps
Whole top                   +7.4 ps     +9.7 ps
==========================  ==========  ==========

The worst paths of the routed top are the lanes' scan outputs to the top's
``scan_out`` ports in mode ``func``, which carry the hold buffers that FF needs
inside the 280 ps port budget::

    u_lane2/scan_out[1] -> scan_out[33]    SS setup    +7.4 ps

Stage times
===========

The top's own back-end stages took the wall times of the following table, on
4 threads, for 14,200 cells without fillers.

==============================  ==========
Stage                           Wall time
==============================  ==========
Clock tree and repair           5 s
Global route and repair         6 s
Detailed route and repair       26 s
Fillers, DEF and timing         2 s
GDS merge with the lanes        19 s
Sign-off reading                8 min 46 s
==============================  ==========

Sign-off reading
================

The sign-off checks placement, electrical, slack, clocks and routing were run
on runs 5 and 6, with the routed lane's views. Run 5 failed only the port
buffer rule, and run 6 passed all five. Their figures are in the following
table.

==========================  ============  ============
Figure                      Run 5         Run 6
==========================  ============  ============
Setup slack, SS             +11.8 ps      +41.5 ps
Hold slack, SS              +29.5 ps      +16.4 ps
Hold slack, TT              +13.8 ps      +7.8 ps
Hold slack, FF              +6.4 ps       +5.4 ps
Clock latency, SS           348.4 ps      345.2 ps
Clock skew                  29.3 ps       22.9 ps
Port skew                   14.2 ps       11.1 ps
Clock pin slew, TT          25.3 ps       31.7 ps
Router violations           0             0
Placed cells                14,360        14,200
Wire length                 217,475 um    218,817 um
Utilization                 62.9%         62.9%
Wall time                   7 min 53 s    8 min 46 s
==========================  ============  ============

The lane wrote new views while run 6's reading was under way. The top was
then built again on those views with the same scripts, and its routed figures
and a second sign-off reading (7 min 31 s) came out the same to the last
digit. Neither run has a wire on M8 or M9, and run 6 has 4,685 um on M7. Sign-off
times each corner alone, where the port budgets count from a register chosen
for that corner, so its setup slack of run 6 reads 34 ps better than the
flow's two-corner reading, and its FF hold 0.7 ps worse.

Open
====

Hold repair added 1,400 buffers in run 6, nearly three quarters of them on
the global route. In run 5 the registers at the ends of the spine arrived up
to 47 ps later at FF on the global route's wires than on the placement
estimate after the tree, so the input ports' registers fell behind the mean
arrival that the port budgets count from.

Each table's clock is set against the slow corner alone. In run 6 the west
table found no net nearer than 41 ps to its target among the eight it tried.
The top's hold at FF is its narrowest margin.

Flat timing across the lanes, the TT view and mode ``shift`` in the layout
flow were not read, and the sign-off checks grid, ir and drc were not run.
