.. ============================================================================
.. kit_update_eco.rst : kit-update ECO of the routed lane and top
.. ============================================================================

==========================
Kit-update ECO
==========================

The late kit update bars 218 cells and raises the wire capacitance of M1 to
M7 by 10%. The ECO replaces every barred instance on the frozen routed
databases of both levels, repairs timing at the new capacitance and writes
each level's layout, netlist and views to build/ars_lane_eco and
build/ars_top_eco. The frozen databases are those of the frozen build of
06:52 (lane) and 07:07 (top), copied into the build folder unchanged. Those builds preceded the frozen
release (the lane's repair margin and grid, and the top's scan_en tree,
changed after them), so this record gives the ECO's development, and the
ECO of the frozen release itself is in the kit-update ECO report.

1. Replacement data
===================

``make kit-update`` derives the replacements from the slow-corner Liberty
files of the installed kit and writes them to
build/kit_update/replacements.tcl. The following table gives what it found
for the 218 barred cells.

==========================================  =====
Barred cells                                Count
==========================================  =====
SLVT cells at their function's smallest     62
drive, each with its larger SLVT drives
and its LVT and RVT twins
Three-input AND-OR or OR-AND gates with a   60
pair of allowed gates of the same flavor
Three-input gates with no such pair, built  96
from three or four allowed gates
==========================================  =====

No pair exists where two three-input groups remain, as in AO33, AO331 and
AO333, because the second gate would keep one of them whole. The script
then takes the smallest tree of allowed gates, and report.txt lists each one
under its own heading. Every tree is evaluated again from its gates'
Liberty functions and compared with the barred cell's truth table before it
is written.

A platform copy without the SLVT AND-OR library stops the script::

    $ python3 flow/kit_update.py --platform build/kit_update_check/platform --out build/kit_update_check/out
    kit_update: no slow-corner Liberty file in build/kit_update_check/platform/lib/NLDM for AO SLVT
    exit 1

2. Lane
=======

2.1 Barred instances
--------------------

The frozen lane holds 10,798 instances of 54 barred cells. The following
table gives the cells with more than 200 instances.

========================  =========
Cell                      Instances
========================  =========
AO32x1_ASAP7_75t_R        4,075
OA332x1_ASAP7_75t_R       1,265
FAx1_ASAP7_75t_SL         1,129
AO32x1_ASAP7_75t_L        638
AO332x1_ASAP7_75t_R       450
AO32x1_ASAP7_75t_SL       341
MAJx2_ASAP7_75t_SL        291
OR2x2_ASAP7_75t_SL        288
AO21x1_ASAP7_75t_SL       214
AO222x2_ASAP7_75t_SL      204
========================  =========

2.2 Changes by kind
-------------------

Each barred SLVT cell took its LVT twin where its output kept 15 ps of
setup slack at SS, and the next larger SLVT drive elsewhere. Registers
always took their twin. Each three-input gate became the tree that left the
most slack at its pins. Every cell that drives a clock net stayed locked.
The changes are given in the following table, with the figures of
flow/eco/compare.py against the frozen DEF.

=============================================  ========
Change                                         Lane
=============================================  ========
SLVT cells put at their LVT twin               2,960
SLVT cells put at a larger SLVT drive          10
Three-input gates as a gate pair               5,068
Three-input gates as a tree of three gates     2,688
Three-input gates as a tree of four gates      72
Buffers and inverters added by the repair      811
Logic cells added by the repair's rebuilds     39
Hold buffers added at FF alone                 174
Cells added in all                             11,679
Cells removed                                  162
Cells resized or of another Vt                 14,900
Cells moved                                    7,029
Cells moved with their master kept             427
Registers resized, moved                       1,750, 690
Nets with other wires, of 42,115               25,426
=============================================  ========

Most resized cells are the output gates of the trees, which keep the old
name, and the cells that the setup repair sized. Most moved cells are such
resized cells. The sign-off command counts 37,222 rerouted nets by its own
measure.

2.3 Timing
----------

The figures before repair were read in the ECO's session with SS, TT and FF
loaded, and the final ones in one session a corner, as the following table
gives.

================================  ==========  ========
Step                              Setup, SS   Hold, FF
================================  ==========  ========
Frozen lane, update capacitance   +10.8 ps    +7.6 ps
After replacement, before repair  -105.5 ps   +11.8 ps
After repair                      +6.7 ps     +6.3 ps
Sign-off, eco variant             +11.8 ps    +8.0 ps
================================  ==========  ========

The replacement cost 116 ps at SS, because every three-input gate on a path
adds a gate. The worst paths run through the interpolator's products
(``u_pixel_path.u_interpolator.vprod``), where chains of full adders took
their LVT twins, the only replacement that FAx1 has. A first repair on the
global routes with the scan flops free to resize recovered all of it, and
the router's rounds on extracted wires finished it. Held at their LVT
twins, the flops left the repair 30.7 ps short in a trial run. The 174 hold
buffers of the FF session took setup at SS to -2.2 ps, which one threshold
swap in the last session at SS alone mended. Hold at TT is +14.0 ps, and
mode ``shift`` meets setup at SS by 677.5 ps. The router left no violation
after any detailed route, and the wiring check found no fault.

Two settings were changed between passes, as the following table gives. The
first pass raised the router's price of period for the setup repair, and
the second left it at the router's own. The third locked the clock tree's
cells, after sign-off had found two clock buffers shifted by one site.

=============================  ============  ===============  ============
Lane                           Raised price  Router's price   Tree locked
=============================  ============  ===============  ============
Cells resized                  15,663        14,868           14,900
Cells moved                    8,201         7,076            7,029
Registers moved                936           695              690
Setup at SS, sign-off          +10.9 ps      +11.7 ps         +11.8 ps
Hold at FF, sign-off           +7.8 ps       +8.1 ps          +8.0 ps
Clock tree kept                not judged    not judged       yes
=============================  ============  ===============  ============

2.4 Checks
----------

The checks of ``make checks-eco`` on the lane passed, as the following table
gives.

=====================================  ========================================
Check                                  Result
=====================================  ========================================
No barred instance                     pass, 0 of 173,284 components
SLVT share                             pass, 15.6% of 50,868 cells
Scan flush                             pass, 16 chains of 414 flops
Equivalence with the RTL               pass (``make equiv-eco-lane``)
=====================================  ========================================

The barred-instance check failed on the frozen DEF::

    banned ars_lane: FAIL, 10798 instances of 54 barred cells among 191188 in build/ars_lane/final.def

2.5 Sign-off
------------

``signoff run signoff/ars_lane.toml -D variant=eco --only frozen,timing -j 4
--out build/signoff-eco/ars_lane`` gave::

    PASS  frozen       5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      14 of 14 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL ars_lane (not signed off): 9 passed

With the clock tree's cells free, an earlier pass failed clock_tree::

    fail clock_tree: 2 changes: clkbuf_3_2__f_clk (was BUFx12_ASAP7_75t_SL on clkbuf_0_clk.Y
    at 37.584 81.0 R0, is BUFx12_ASAP7_75t_SL on clkbuf_0_clk.Y at 37.476 81.0 R0), ...

3. Top
======

The top holds 737 barred instances, 425 of them AO32x1_ASAP7_75t_R. The ECO
read the lane's ECO views, whose abstract equals the frozen one. The
following table gives the changes and the timing, the final hold figure
from the top's own final stage with SS and FF loaded.

=============================================  ========
Change or figure                               Top
=============================================  ========
SLVT cells put at their LVT twin               49
Three-input gates as a gate pair               440
Three-input gates as a tree of three gates     248
Buffers added by the repair                    297
Cells added, resized, moved                    1,233, 1,190, 353
Registers resized, moved                       30, 13
Nets with other wires, of 15,663               3,489
Setup at SS, frozen top at update capacitance  +30.1 ps
Setup at SS after replacement                  -38.6 ps
Setup at SS, hold at FF after repair           +44.1 ps, +10.1 ps
=============================================  ========

The scan enable is held by case analysis in both modes, so the router sees
no slew on its tree. The frozen top drives 39 scan flops of
``u_cfg_bus.return_data`` from one BUFx2, and sign-off's electrical check
fails it in the frozen top at 0.336 ns against 0.32. The top's ECO repairs
design once more with the enable free of its case analysis.

The top's ECO netlist is equivalent to the RTL of the main branch, as is
the frozen netlist. Both differ from this branch's RTL, which lacks the main
branch's newer configuration bus and pixel spine. Flat timing of both ECO
levels with the update's rules passes, with setup +6.7 ps at SS and hold
+8.1 ps at FF, both inside a lane. The barred-instance, SLVT (9.9%) and scan
checks pass at the top.

``signoff run signoff/ars_top.toml -D variant=eco --only frozen,timing -j 4
--out build/signoff-eco/ars_top`` passed 9 groups, frozen with 5 of 5 items,
with setup +43.0 ps at SS and hold +9.4 ps at FF. Before the scan enable's
repair, the same run failed one group::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 40 pins over; worst u_cfg_bus.return_data[90]$_DFF_P_/SE 0.3389 ns (at most 0.32)

4. Not checked
==============

The whole sign-off (DRC, LVS, IR drop and gate-level simulation) has not
run on either ECO layout, so the router's own violation report is the only
DRC figure. The top's equivalence with this branch's RTL fails as the
frozen top's does, for the reason given in section 3.
