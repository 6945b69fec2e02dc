.. ============================================================================
.. lane_route.rst : lane clock tree, routing and first sign-off reading
.. ============================================================================

===========================
Lane clock tree and routing
===========================

Three runs took the lane's placed netlist (run 3 of the placement record)
through the clock tree, global and detailed routing, fillers, GDS and the
lane's views. Unless a figure is marked otherwise, it comes from a session
with one corner loaded, on extracted wires, with the lane's constraints, as
sign-off times the layout. Hold is given as the worst of SS, TT and FF.

Cause
=====

The first detailed route left 39 violations, all on M5 at the north edge. The
pins were placed before the power grid, and 32 of them touch an M5 strap,
which the router can't move::

    dst_row_start    pin 6.528 to 6.552 um    strap 6.420 to 6.540 um

The SRAM clock pins were first hung on the nearest leaf net of the register
tree. The 25 fF pin slowed that leaf, and for bank 7 the nearest leaf was one
behind the window's clock gate, which would have gated the bank's clock with
the window's enable.

Run 1 built the tree with up to 24 sinks a leaf and repaired hold at SS and FF
only. One leaf net drove ten clock gates, whose clock pins reached 61.8 ps of
slew at TT against the limit of 60 ps, and the input ports missed hold at TT::

    cfg_wdata[9] -> cfg_wdata_q[9]    TT hold    -6.1 ps

Sign-off's first reading of run 2 failed the port buffer rule: 14 ports met
logic directly (``cfg_valid``, ``corr_valid``, ``row_go``, ``rst_n``,
``src_data[12]`` and 9 more), as they had since placement.

With three corners loaded, the port budgets count from one register chosen
for all corners. The layout sessions count the SRAM clock pins among the
registers, and the pin chosen was an SRAM's. Input hold at FF then read 10 ps
better than with FF alone::

    cfg_wdata[6] -> cfg_wdata_q[6]    FF hold, three corners    +9.8 ps
    cfg_wdata[6] -> cfg_wdata_q[6]    FF hold, FF alone         -0.3 ps

A later reading of run 3 with the equivalence, structure and parasitics
checks could not read the final netlist. The buffers of the scan enable's
tree share their names with the 262 nets they drive (``scan_en_tree_0_1``),
and a Verilog reader refuses a cell and a wire of one name. The same nets had
no parasitics.

Fix
===

Before the tree, each pin that touches a strap moves to the nearest free M5
track, at least 96 nm clear of the strap. Every port that switches now meets a
buffer or inverter (185 ports got one, most of them on a register's input),
and the buffers are kept from later repair.

The SRAM clock pins stay off the tree while it is built. Each SRAM then gets a
buffer of its own on the net that feeds the nearest ungated leaf buffer, so it
is clocked at the depth of the registers around it.

The tree now takes at most 16 sinks a leaf and aims at 45 ps of slew at SS.
Setup is repaired at SS, and hold at SS, TT and FF after the tree, after
global routing and once more on the extracted wires of the detailed route,
each time with the 6 ps margin of specification 8.1. A last pass at FF and one
at TT, each with that corner alone, repair what the three-corner sessions
missed, and route the new buffers incrementally. The final stage gives every
net that shares its name with a cell a suffix.

Figures
=======

The figures before and after are in the following table. The placement
column is the global route estimate with ideal clocks, and the port register
spread is the largest distance of a port path's register from the mean clock
arrival.

==========================  ============  ============  ============  ============
Figure                      Placement     Run 1         Run 2         Run 3
==========================  ============  ============  ============  ============
Setup WNS, SS               +6.5 ps       +16.5 ps      +17.3 ps      +13.2 ps
Hold WNS, SS                -8.1 ps       +15.6 ps      +27.1 ps      +26.9 ps
Hold WNS, TT                not timed     -6.1 ps       +16.6 ps      +16.4 ps
Hold WNS, FF                not timed     +8.3 ps       +10.3 ps      +10.0 ps
Clock pin slew, TT          not built     61.8 ps       34.3 ps       33.6 ps
Port register spread, SS    not built     16.5 ps       6.7 ps        8.0 ps
Overflow                    0             0             0             0
Router violations           not run       0             0             0
Design area                 10,943 um2    not recorded  11,171 um2    11,152 um2
Sign-off reading            not run       not run       4 of 5 pass   8 of 8 pass
==========================  ============  ============  ============  ============

Run 3 has 758 tree buffers and 14 SRAM clock buffers. Hold took 1,937
buffers in all: 777 after the tree, 690 at global route, 250 on the first
extraction and 220 at FF alone. Global routing used 19.2% of the M2 to M6
tracks, with the tightest area at 117% of what detailed routing can fill. The
detailed route has 243,070 um of wire and 385,632 vias, with none above M6.

Sign-off reading
================

Sign-off read run 3 with eight checks (placement, structure, equivalence,
parasitics, electrical, slack, routing and clocks), and all eight passed. The
equivalence check compares the final netlist with the synthesized one, so it
also covers the SRAM clock pins moved onto the register tree. An earlier
reading of the same layout, before the nets were renamed, passed grid, macros
and corners, and found no antenna rules in the kit. A reading of the GDS with
the kit's DRC deck passed too, on 36 of the die's 176 windows, with the SRAMs
taken as their LEF pins. It set aside 13,984 markers in 11 rules that stock
blocks also break. The figures are in the following table.

==========================  ============
Figure                      Run 3
==========================  ============
Setup slack, SS             +20.8 ps
Hold slack, SS              +26.4 ps
Hold slack, TT              +16.0 ps
Hold slack, FF              +9.6 ps
Clock latency, SS           180.7 ps
Clock skew                  15.7 ps
Port skew                   7.9 ps
Clock pin slew, TT          31.0 ps
Router violations           0
Utilization                 70.0%
==========================  ============

The worst setup path runs from the row select into the interpolator, and the
worst hold path along a scan chain through the read-data registers::

    u_row_select.tap_pixels[91] -> u_interpolator.vprod[1][5][14]    SS setup    +20.8 ps
    cfg_rdata[32] -> cfg_rdata[33] (scan input)                       FF hold     +9.6 ps

Stage times
===========

The stages took the wall times in the following table on 4 threads, about
80 s from the placed database to the views.

===========================  ========
Stage                        Time
===========================  ========
Clock tree and repair        21 s
Global route and repair      11 s
Detailed route and repair    15 s
Hold at FF, FF alone         5 s
Hold at TT, TT alone         2 s
Fillers and final files      1 s
GDS merge                    4 s
Abstract and three views     11 s
Reports at three corners     8 s
===========================  ========

The eight sign-off checks took about 5 minutes, most of it in the clock checks.

Open
====

The other sign-off checks were not run, among them lvs, power, ir, sdc,
constrained, gatesim and rtl, and drc read only a sample of the die. The GDS
holds no SRAM layouts, because the kit ships none. No metal fill was added,
and no step of the flow holds the LEF's density rules for M5.

The pin move belongs in the floorplan: placing the pins after the power grid,
or clear of the straps, would leave the lane's pins where the placed abstract
put them. Until then the top reads the final lane's abstract, so a build of
the top's placement runs the lane's back end first. The shared names come from
the scan stitch, which the top uses too. The lane's views are not checked
against its layout, and the top reads them as given.
