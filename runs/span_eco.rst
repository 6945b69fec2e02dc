.. ============================================================================
.. span_eco.rst : CFG_ERR bank release of release 1.5 in metal
.. ============================================================================

==============================
Release 1.5 ECO record
==============================

Release 1.5 mends the bank release of a lane that sets ``CFG_ERR``
(specification, section 8.8) in the metal layers of release 1.4, from the
spare cells that release 1.4 left free. The layout figures below come from
the development build of commit 1e32b0a, whose layouts the release run
rebuilds.

1. Fault and mend
=================

Release 1.4 made a set of more than nine rows ready at once, but the lane
still freed a bank only once its row fell below ``max(0, B(j) + ROW_LO)``. A
lane with ``ROW_LO`` of -28 and ``B(j) = 4 + j`` kept rows 0 to 11 in its twelve
banks until ``B(j)`` reached 29, so its writer took no beat of row 12, its
slice fell more than 8 rows behind the others, and a renderer that keeps to
that lead stopped every slice after output row 13. Reading the bank map for
every set that the ``ROWSPAN`` fields can hold showed two more kinds of set
that stop the block the same way: a set far below ``B(j)`` with at most nine
rows (``ROW_LO`` = ``ROW_HI`` = -32, not oversize, so it also waited for rows
that its own release had freed), and a set far above ``B(j)`` (``ROW_LO`` 20,
``ROW_HI`` 28), which waited for rows that the lead never lets its slice
reach.

``eco/span_rtl.patch`` frees every bank of a lane whose running set has a
``ROW_LO`` outside -8 to -1 at each output row, and makes a next set with such
a ``ROW_LO`` ready at once. Every legal set has a ``ROW_LO`` from -5 to -2,
and a set that sets ``CFG_ERR`` with ``ROW_LO`` from -8 to -1 keeps its rows
from ``B(j) - 8`` up and waits for none above ``B(j) + 7`` unless it is
oversize, which release 1.4 already makes ready. ``ID`` reads ``0x41525305``.

2. Attempts
===========

The mend was laid out nine times on release 1.4's routed lane. Each attempt
read the worst paths through the spares, and each fix changed the RTL so that
the logic patch became smaller or shallower. Release 1.5 is attempt span_7.
After it, a set of -8 to 10 whose ``B(j)`` lay 4 rows below the other lanes'
was found to stop the block still, because such a lane keeps its rows, and
attempts span_8 and span_9 mended every set that fails the span check. Both
missed setup by more than 85 ps, so release 1.5 keeps span_7 and release 1.6,
laid out anew, carries the full mend. The attempts are given in the following
table, with the flow's setup slack at SS (release 1.4: +5.9 ps).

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
span_7     bounds -8 to -1, from the top three bits         +5.9 ps      met, +129.8 ps through the spares
span_8     every set that fails the span check, bound       -93.8 ps     the check as nine spare stages from the
           bit 11 set, readiness from the shadow set                     shadow set into ``row_ready``
span_9     as span_8, the check's three terms kept as       -87.4 ps     eight stages, and the loads on the inverters
           nets of their own                                             of ``active_row_hi[0]`` and ``[1]``
=========  ===============================================  ===========  =============================================

3. Layout
=========

Each level was swapped and routed in one session by ``flow/spare/trial.tcl``
under the label ``span``, from release 1.4's final database. The figures of
each level are given in the following table, from reports/compare.txt,
reports/map.log and reports/route.log of each level's folder, at the update's
capacitance.

=============================  ================  ================
Figure                         Lane              Top
=============================  ================  ================
End points changed             13                0
Spares taken                   50 (ctrl 43,      none
                               grid 7)
Revision bits moved            none              bit 0
Cells added, removed           0, 0              0, 0
Cells moved or resized         0                 0
Fill cells, before and after   115,697           1,350,423
Cells reconnected              63                2
Nets added                     50                0
Setup at SS, before and after  +5.9, +5.9 ps     +36.5, +36.5 ps
Hold at SS, before and after   +21.9, +21.9 ps   +39.5, +39.5 ps
Hold at FF, before and after   +8.0, +8.0 ps     +13.2, +13.2 ps
Through the spares, setup SS   +129.8 ps         no spare taken
Through the spares, hold FF    +86.0 ps          no spare taken
=============================  ================  ================

The lane's spares are 12 ``AND2x2``, 27 ``INVx1``, 4 ``NAND2x1``, 4 ``NOR2x1``,
2 ``OR2x2`` and 1 ``OA21x2``. After release 1.5 the lane has 322 spares free
and the top 1,519.
