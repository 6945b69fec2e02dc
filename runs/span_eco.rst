.. ============================================================================
.. span_eco.rst : CFG_ERR bank release of release 1.5
.. ============================================================================

==============================
Release 1.5 ECO record
==============================

Release 1.5 mends the bank release of a lane that sets ``CFG_ERR``
(specification, section 8.8) on release 1.4's routed databases: the lane with
new cells, the top's ``ID`` in the metal layers alone. The figures of runs
span_1 to span_9 come from development builds of the spare-cell mend, whose
scripts run at commit ce93e1d. Those of span_10 to span_12 and of section 3
come from the development build of commit 5f0328f, whose layouts the release
run rebuilds.

1. Fault and mend
=================

Release 1.4 made a set of more than nine rows ready at once, but the lane
still freed a bank only once its row fell below ``max(0, B(j) + ROW_LO)``. A
lane with ``ROW_LO`` of -28 and ``B(j) = 4 + j`` kept rows 0 to 11 in its twelve
banks until ``B(j)`` reached 29, so its writer took no beat of row 12, its
slice fell more than 8 rows behind the others, and a renderer that keeps to
that lead stopped every slice after output row 13. Reading the bank map for
every set that the ``ROWSPAN`` fields can hold showed more kinds of set that
stop the block the same way: a set far below ``B(j)`` with at most nine rows
(``ROW_LO`` = ``ROW_HI`` = -32, not oversize, so it also waited for rows that
its own release had freed), a set far above ``B(j)`` (``ROW_LO`` 20, ``ROW_HI``
28), which waited for rows that the lead never lets its slice reach, and a set
such as -8 to 10 whose ``B(j)`` lies 4 rows below the other lanes'.

``eco/span_rtl.patch`` frees every full bank of its tag at each output row in
a lane whose running set fails the span check, by setting bit 11 of the
release bound, and makes a next set that fails the check ready at once. The
check on the running and the shadow set is the same as release 1.6's. ``ID``
reads ``0x41525305``.

2. Attempts
===========

The mend was laid out twelve times on release 1.4's routed lane. Attempts
span_1 to span_9 mapped the logic patch onto the spares that release 1.4 left
free, in the metal layers alone. Each read the worst paths through the
spares, and each fix changed the RTL so that the patch became smaller or
shallower. Span_7 met timing with bounds of -8 to -1 on ``ROW_LO`` alone, which
leave a ``CFG_ERR`` lane with ``ROW_LO`` from -8 to -1 keeping its rows, and
such a lane with a set of -8 to 10 four rows below the others still stopped
the block. Span_8 and span_9 mapped the full check onto spares and missed
setup by more than 85 ps: the spares are single-drive cells spread over a
30 um grid and a block near the control registers, and the check took eight
to nine of them in a row. Span_10 to span_12 add new cells instead, placed in
free sites beside the cells that they connect to. Release 1.5 is span_12. The
attempts are given in the following table, with the flow's setup slack at SS
(release 1.4: +5.9 ps).

=========  ===============================================  ===========  =============================================
Run        Change                                           Setup SS     Cause of the miss
=========  ===============================================  ===========  =============================================
span_1     ``next_hi`` forced to -1 for a failing set       not routed   the patch rebuilt the row-set adder, and the
                                                                         mapper ran out of ``AO21x1`` spares
span_2     the adder's sum kept as a net of its own         -756.3 ps    the full span check as 20 spare stages, then
                                                                         one ``NAND2x1`` driving 12 bits
span_3     only ``next_hi[11]`` forced                      -194.7 ps    an ``OR2`` spare behind release 1.4's adder
                                                                         on a path with 6 ps of margin
span_4     the check into ``row_ready``, release bound      -62.6 ps     ``release_lo``'s select through six stages
           ``B(j)`` for a failing set                                    and a fanout of 12 from an ``INVx1``
span_5     every bank freed where ``ROW_LO`` lies outside   -259.7 ps    synthesis built the select eight stages deep
           -5 to -2
span_6     the select kept as a net of its own              -2.1 ps      the select's load on the inverter of
                                                                         ``active_row_lo[1]``, in ``run_lo``'s adder
span_7     bounds -8 to -1, from the top three bits         +5.9 ps      met, but a ``CFG_ERR`` lane with ``ROW_LO``
                                                                         from -8 to -1 keeps its rows
span_8     every set that fails the span check, bound       -93.8 ps     the check as nine spare stages from the
           bit 11 set, readiness from the shadow set                     shadow set into ``row_ready``
span_9     as span_8, the check's three terms kept as       -87.4 ps     eight stages, and the loads on the inverters
           nets of their own                                             of ``active_row_hi[0]`` and ``[1]``
span_10    the full check of span_8 as 29 new gates in      -43.3 ps     nine RVT gates from ``shadow_row_lo[0]`` into
           free sites, 7 spares of release 1.4 removed                   ``row_ready`` (``AND5x1`` 98 ps, ``OR5x1``
                                                                         73 ps)
span_11    the new gates in the LVT flavor                  -7.9 ps      the new loads on ``shadow_row_hi[0]``'s
                                                                         ``QN`` (130 ps) slowed release 1.4's
                                                                         ``next_hi`` adder path; through the new
                                                                         gates +84.3 ps
span_12    each of the 44 old nets read by the new gates    +5.9 ps      met; +95.0 ps through the new cells
           through a ``BUFx2`` beside its driver
=========  ===============================================  ===========  =============================================

3. Layout
=========

The lane's change is made by ``flow/eco/status.tcl``, the script of release
1.1's change on the top, under the label ``span`` with the taps of span_12:
the fill is removed, every cell of release 1.4 is locked, the new cells start
at the middle of the cells that they connect to and are legalized into free
sites, the touched nets are routed again, and the lane's own final stage puts
the fill back. The top's ``ID`` bit 0 moves to the other tie cell of its pair
by ``flow/spare/trial.tcl``, in the metal layers alone. The figures of each
level are given in the following table, from reports/compare.txt,
reports/span.log, reports/route_*.log and reports/route.log of each level's
folder, at the update's capacitance.

=============================  ================  ================
Figure                         Lane              Top
=============================  ================  ================
End points changed             2                 0
Cells added                    73 (29 gates,     0
                               44 taps)
Cells removed                  7 spares taken    0
                               by release 1.4
Revision bits moved            none              bit 0
Cells moved or resized         0                 0
Fill cells, before and after   115,697,          1,350,423
                               115,503
Nets added, removed            73, 7             0, 0
Nets with other wires          58                1
Setup at SS, before and after  +5.9, +5.9 ps     +36.5, +36.5 ps
Hold at SS, before and after   +21.9, +21.9 ps   +39.5, +39.5 ps
Hold at FF, before and after   +8.0, +8.0 ps     +13.2, +13.2 ps
Through the new cells, SS      setup +95.0 ps,   none
                               hold +78.5 ps
=============================  ================  ================

The new gates are 4 ``INVx1``, 3 ``AO22x1``, 3 ``AND5x1``, 2 each of
``OR3x1``, ``AND3x1``, ``OA211x2``, ``OR4x1``, ``AO221x1``, ``OR2x2`` and
``OR5x1``, and one each of ``AO21x1``, ``AND4x1``, ``OAI21x1``, ``AO222x2`` and
``NOR2x1``, all LVT. The 7 removed gates are spares that release 1.4 took for
its oversize readiness, which the new ``row_ready`` logic replaces. After
release 1.5 the lane keeps the 372 spares that release 1.4 left free, and the
top 1,519.

.. figure:: ../doc/img/ars_lane_span_placed.png

   Release 1.5's lane (make doc/img/ars_lane_span_placed.png): the 73 new
   cells in orange, beside the control registers, the spare block in red and
   the grid spares in blue.

4. Tests
========

The tests of the mend, run in the development build of commit 1b36fa5, are
given in the following table.

==========================================  ===============================================
Test                                        Result
==========================================  ===============================================
Release 1.5's bench, 12 runs (``bench``     pass, ``cfg_stop`` with strip 11's ``CFG_ERR``
and ``coverage``)                           lanes 7, 4 and 1 rows below at the 8-row lead
``make span-bench-old`` (``cfg_stop`` on    fails as it must: watchdog at strip 2, slice 3
release 1.4)                                at source row 12 holds slices 0 1 2 at their lead
``tb_span_release`` on releases 1.5 and     pass, 4,117 sets
1.6 (``make span-units``)
``tb_span_release`` on releases 1.4 and     fails as it must, 4,100 failing sets each
1.2 (``make span-units-old``)
``make check-span-except`` with one name    fails as it must: the file lists 6 names, the
left out of a copy of the sign-off file     patch 7
``make checks-span``                        pass (flat timing +5.9 ps setup SS, +8.0 ps
                                            hold FF; flip test ``0x41525305``; both
                                            equivalences)
==========================================  ===============================================

``tb_span_release`` runs the lane controller with its bank map on 21 listed
sets and on every pair of ``ROW_LO`` and ``ROW_HI`` at four base rows, and
loads the banks itself. It checks the release bound, the banks that each row
frees, ``next_bad`` and ``row_ready``. It was also run once by hand on the
earlier release 1.5 of commit 8cce907, with that copy's ``next_lo_bad`` port
renamed to ``next_bad``. It failed there, on the set -8 to 10 among others,
though most of its 4,100 findings on that copy flag the bound of 2047 for
having bit 11 clear, which frees the same banks. Its limits are strips of
two rows with a row step of 1.0, bases below 2,016, banks loaded without the
lane's writer, and one seed.
