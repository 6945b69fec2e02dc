.. ============================================================================
.. spare_eco.rst : spare cells and metal revision of release 1.3 by ECO
.. ============================================================================

================================
Release 1.3 ECO record
================================

Release 1.3 adds spare cells at both levels and makes ``ID`` bits 7:0 a
revision that one metal connection per bit can change (specification,
section 8.6). It is an ECO with every layer open on release 1.0's ECO lane
and release 1.1's top, under the kit update's cell list and capacitance. The
figures below come from the development build in which both levels were
judged with ``--record`` (runs ``lane_spare_record`` and ``top_spare_record``
of the run table), on the layout that the release run rebuilds. Section 5
gives the release run.

1. Revision patch
=================

The patched RTL (``eco/spare_rtl.patch`` on release 1.1's patched copy) adds
the wrapper ``ars_revision``, whose sixteen tie cells synthesis keeps. The
reference netlist has 7,664 cells. ``flow/eco/logic_patch.py`` compared it
with release 1.1's top with the tie outputs as free inputs
(``--free-cell 'u_regs.u_revision.*'``). Of 4,139 end points, 8 changed (the D
inputs of ``u_regs.access_rdata`` bits 7:0), and all 8 read the free cells.
After the patch all 7,592 end points of the patched database equal the
reference. Without the option only bit 1 changed and one tie cell was added,
which is finding H1 of the design review. The patch added 65 cells (the 16
tie cells, 18 inverters and 31 gates) and removed 59 (21 ``OR3``, 15
buffers, 7 ``AND3``, 5 ``OA211``, 5 inverters, 3 ``OAI21``, 2 ``OA222`` and
a ``NAND2``), each named in the log as having driven only a replaced next
state.

The first layout connected the rebuilt read logic straight to release 1.1's
nets. One read term loaded the inverter of ``u_regs.enable``, which also
drives the ``src_ready`` outputs, and the worst setup slack at SS fell from
40.3 to 11.3 ps on ``src_ready[3]``. The layout now feeds the new cells from
each old net through a ``BUFx2`` placed beside the net's driver (51 taps),
and the slack came back to 38.6 ps.

2. Spares
=========

The spares were placed from flow/spare/plan.txt in free sites of each level
after the fill was removed, with every other cell locked. The following
table gives the cells added by kind at each level, from make
check-spare-ars_lane and check-spare-ars_top.

=====================  ====  ====  =====  ======  =====  =====
Kind                   Lane  Lane  Top    Top     Top    Total
                       grid  ctrl  grid   regs    sched
=====================  ====  ====  =====  ======  =====  =====
SDFHx1                 30    8     126    16      8      188
INVx1                  30    25    126    50      25     256
NAND2x1                30    9     126    18      9      192
NOR2x1                 30    9     126    18      9      192
AND2x2                 15    17    63     34      17     146
OR2x2                  15    12    63     24      12     126
XOR2x1                 15    8     63     16      8      110
AO21x1                 15    16    63     32      16     142
OA21x2                 15    11    63     22      11     122
AO22x1                 15    10    63     20      10     118
BUFx2                  15    2     63     4       2      86
BUFx4                  15    2     63     4       2      86
TIELOx1, TIEHIx1       30    2     126    2       2      162
All                    270   131   1,134  260     131    1,926
=====================  ====  ====  =====  ======  =====  =====

The lane has 15 grid groups in its 20 tiles, and the top 63 in its 132 tiles.
The other tiles lie over the SRAMs, the lanes or their channels. The regs
block lies within 3.1 um of its registers, and the sched and ctrl blocks
within 20.0 um and 1.2 um. Every one of the 832 lane and 3,144 top spare
inputs is on its own group's tie net, and all 1,764 spare outputs are open.

3. Layout
=========

The ECO figures of each level are given in the following table, from
reports/compare.txt and reports/spare.log of each level's folder. Slack is
the flow's own at the update's capacitance, before the ECO and after it.

=============================  ================  ================
Figure                         Lane              Top
=============================  ================  ================
Cells added                    401               1,641
Cells removed                  0                 59
Cells moved or resized         0                 0
Nets added                     32                246
Nets rerouted beside them      44                571
Nets rerouted, sign-off count  76                868
Setup at SS, before and after  +5.9, +5.9 ps     +40.3, +36.5 ps
Hold at SS, before and after   +21.9, +21.9 ps   +39.5, +39.5 ps
Hold at FF, before and after   +8.0, +8.0 ps     +12.9, +13.4 ps
=============================  ================  ================

The top's 1,641 cells are its 1,525 spares, the patch's 65 cells and 51 taps.
The sign-off command's ``[frozen]`` figure counts every net whose wiring
differs from the start, the new nets included.
The detailed router rerouted the new nets and moved the wires of 571 nets
beside them at the top, which the ``[frozen]`` check allows because it keeps
placement and the clock tree, not routing.

4. Checks
=========

The first whole run of ``ars_top-spare`` failed ``frozen`` on the clock-tree
keep, which counts every added flip-flop as a change, though the spares'
clock pins are tied. The top's sign-off file now excepts ``spare_*`` beside
the patch's 59 names, as the lane's does. The first CI trial failed two
project checks on the spares: flat timing stopped on 2,494 drivers without
parasitics (spare outputs and the unread revision ties, which drive no
load), and the route gate failed on the spare flip-flops' unclocked pins.
Both now count these and fail on anything else.

5. Release run
==============

Two release runs, of commits 3651a25 and 5f09d7b, were stopped after the
out-of-memory killer ended ``ars_top-eco`` at 13.7 GB, once with a CI trial
beside it and once with the frozen top's run, two lane runs and layout builds.
make signoff now starts the top-level runs once every lane run and release
1.3's layout are done. One ``make -j4 -k signoff SIGNOFF_ARGS=--release`` of
a fresh clone of commit 7692d1a with an empty build folder then took 177
minutes and ended with the following lines.

::

    SIGNOFF PASS ars_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ars_lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ars_lane_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ars_lane-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ars_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ars_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ars_top-status: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ars_top_1600: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ars_top-spare: 31 passed; not applicable: antenna, rebuilt, faults
    checks-spare: pass
    signoff: releases 1.0 (frozen and ECO), 1.1, 1.2 and 1.3 at every level and every project check passed

The following lines of release 1.3's two reports give its ``[frozen]``,
equivalence and structure checks.

::

    ars_lane-spare frozen: ports, pins, pin_order, outline, clock_tree, placement, logic: 0 changes
    ars_lane-spare equiv: 6626 of 6626 registers' next states proved equal to the synthesised netlist
    ars_top-spare frozen: ports, pins, pin_order, outline, clock_tree, placement: 0 changes;
                          0 frozen.except names that match no change
    ars_top-spare equiv: 2859 of 2859 registers' next states proved equal to the synthesised netlist
    structure, both levels: 0 unlisted constant outputs, unread inputs or undriven nets

The spare check, the flip test and the scan checks of that run printed the
following lines.

::

    spare ars_lane, blocks: pass, ctrl 129 of 129 spares within 20 um of 1366 registers (farthest 1.19 um)
    spare ars_top, ties: pass, 3144 of 3144 inputs on their group's tie nets, 130 tie nets, 1395 of 1395 outputs open
    spare ars_top, grid: pass, 63 of 132 tiles of 30 um live, 63 groups, 0 live without a group, largest step 33.05 um in x and 30.24 um in y (limit 45 um), 0 gaps
    spare ars_top, blocks: pass, regs 258 of 258 spares within 20 um of 387 registers (farthest 3.07 um), sched 129 of 129 spares within 20 um of 899 registers (farthest 20.00 um)
    revision flip: pass, 9 reads, the unflipped netlist and 8 single flips
    scan ars_top: pass, 4 chains of 111/914 flops flushed, every bit arrived, 150 spare flops on no chain

The revision flip test read ``0x41525303`` unflipped and ``0x41525302``,
``0x41525301``, ``0x41525307``, ``0x4152530b``, ``0x41525313``,
``0x41525323``, ``0x41525343`` and ``0x41525383`` with bits 0 to 7 moved to
their partners. Every final DEF of releases 1.0 to 1.2 is byte for byte that
of the release 1.2 run, and release 1.3's two DEFs are those of the
development build. The run's figures are in the README and in the run table
under ``*_release13s_*``. The following picture, drawn from the run's final
DEF, shows release 1.3's top with the grid spares in blue, the ``regs`` and
``sched`` blocks in red and the revision cells and taps in green.

.. image:: ../doc/img/ars_top_spare_placed.png
