.. ============================================================================
.. checks.rst : project checks beyond sign-off, results and failing runs
.. ============================================================================

==============================
Project checks
==============================

The project's own checks cover the targets that the sign-off command does not
measure. Each prints a one-line verdict and exits non-zero on a miss, and a
check whose input is missing fails as not run. ``make checks`` runs them all
on what the flow has built and prints each one's wall time. Port register
skew is judged by the sign-off command's clock check, so it has no check of
its own here.

Checks
======

The checks are listed in the following table.

=====================  ==========================================================
Target                 Check
=====================  ==========================================================
``check-slvt-*``       SLVT share of the standard cells in the routed DEF, or the
                       placed one until routing exists, at most 35%
``check-whatif-*``     the placed level timed with the late kit update's
                       don't-use list and RC, no barred cell and no negative
                       setup slack
``check-scan-*``       every chain of the latest netlist after stitching flushed
                       in mode ``shift``, each flop's output compared after
                       every shift and each pattern bit at its scan output
``check-reset-*``      the RTL in four states from an all-unknown start, reset
                       for 32 ``clk`` cycles, control outputs known at the end
                       of the reset and for 64 cycles after it
``check-latency``      the bench's ``strips`` and ``extremes`` runs with a probe
                       in the top, every pixel of every lane 15 cycles from its
                       read slot to the east edge, its words read in its own
                       row by its slot, and at least one strip boundary crossed
``gate-lane``,         the level's final layout: constraints, macros, supplies,
``gate-top``           wires, router violations and routed slack, as the route
                       gate below gives
``equiv-lane-final``,  the level's final netlist proved equal to the RTL, with
``equiv-top-final``    ``scan_en`` held at 0 and the scan outputs left out
=====================  ==========================================================

At the top the scan check flushes the top's four chains, with the lanes as
their RTL. The lanes' chains are flushed at the lane's own level.

Route gate
----------

The route gate opens the level's final database in a router session once in
mode ``func`` and once in mode ``shift``, and reads the router's violation
report and the routed timing reports. It prints one line an item, as given in
the following table, and fails on any item that misses.

==========================  =======================================================
Item                        Fails on
==========================  =======================================================
``sdc:<mode>``              a warning or error while the constraints are read,
                            such as a name that matches nothing
``constrained:<mode>``      any finding of ``check_setup``, such as an
                            unconstrained endpoint
``macros:placement``        a macro outside the core, overlapping another, off
                            the manufacturing grid or not fixed
``grid:pins``               a supply pin of any instance not on ``VDD`` or ``VSS``
``grid:VDD``, ``VSS``       a grid shape not connected, by ``check_power_grid``
``routing:unrouted``        a signal net with two or more pins and no wire
``routing:drc``             a violation in the router's report
``slack:<side>_<corner>``   negative worst slack in the routed timing reports
==========================  =======================================================

The lane is timed for setup and hold at SS, TT and FF, and the top for setup
at SS and hold at SS and FF, as their layouts are closed. A timing report
older than the final database fails as not run, as does a missing report, a
missing item or a line that cannot be read.

A row ``LEVEL:CHECK`` or ``LEVEL:CHECK:ITEM`` of ``signoff/pending`` leaves a
failing item open, where ``CHECK`` is the item's first word, so that
``ars_top:slack`` covers every slack item of the top and
``ars_top:routing`` its router violations and unrouted nets. ``*`` may stand
in ``LEVEL`` and ``ITEM``. An item that was not run is never covered. A row of
these checks that covers no failing item is printed as a note, because the
sign-off command may still need it.

Results
=======

The results on the current levels are given in the following table, with the
wall times of one run on 4 threads. The lane was read from its final database
and DEF, the top from its detailed placement.

=========================  ========  ===================================================  ========
Check                      Verdict   Figure                                               Time
=========================  ========  ===================================================  ========
``check-slvt-ars_lane``    pass      12.8% of 39,255 cells                                0.4 s
``check-slvt-ars_top``     pass      0.2% of 8,561 cells                                  0.2 s
``check-whatif-ars_lane``  pass      WNS +4.9 ps, no barred cell                          1.6 s
``check-whatif-ars_top``   FAIL      WNS -1,035.8 ps at 372 endpoints, no barred cell     1.7 s
``check-scan-ars_lane``    pass      16 chains of 414 flops                               5.6 s
``check-scan-ars_top``     pass      3 chains of 888 flops, 1 of 111                      2.2 s
``check-reset-ars_lane``   pass      65 samples                                           < 0.1 s
``check-reset-ars_top``    pass      82 samples                                           < 0.1 s
``check-latency``          pass      23,424 pixels a lane, 46 rows, 7 strips              2.6 s
``gate-lane``              pass      16 items, setup +13.2 ps at SS, hold +10.0 ps at FF  1.7 s
``gate-top``               pass      13 items, setup +7.4 ps at SS, hold +6.1 ps at FF    3.3 s
``equiv-lane-final``       pass      14 macros compared at their pins                     13 s
``equiv-top-final``        pass      4 lanes and 2 tables compared at their pins          6 s
=========================  ========  ===================================================  ========

The route gates and the final equivalence checks read the final layouts of
both levels, and are not part of ``make checks``. ``make checks`` took about
15 s in all. The top's what-if check fails because
the top was placed before the lane's timing views existed, so the paths
across the lanes' edges were never repaired. The kit update's what-if record
gives the paths, and the check stays failing until the top is placed again. The bench's own ``strips`` run passes with
a fourth pixel stage too, so the latency is checked by this probe alone.

Failing runs
============

Each check was run once on a damaged copy kept in the build folder, and each
failed as the table below gives.

=========================  ==========================================  ==================================================
Check                      Damaged input                               Verdict
=========================  ==========================================  ==================================================
``check-slvt-ars_lane``    every RVT cell of the placed DEF renamed    FAIL, 76.2% of the cells
                           to its SLVT twin
``check-whatif-ars_lane``  6,225 placed cells swapped to barred        FAIL, 6,225 don't-use cells
                           SLVT twins
``check-scan-ars_lane``    position 200 of chain 5 takes its scan      FAIL at chain 5, position 200, and pattern bit 0
                           input from position 198                     missing at ``scan_out[5]``
``check-reset-ars_lane``   bank states hold through reset              FAIL, ``row_ready`` unknown after release
``check-reset-ars_top``    AHB-Lite transfer control without reset     FAIL, ``ahb_hreadyout`` and ``ahb_hresp`` unknown
``check-latency``          a fourth stage in the pixel spine           FAIL, 16 cycles for every pixel
``gate-lane``              bank 1 moved over bank 0, three nets        FAIL on ``sdc``, ``constrained`` (96 outputs
                           without wires, one cell's VDD pin cut,      without a budget) in both modes, ``macros``,
                           the outputs' setup budget dropped and a     ``grid:pins``, ``routing:unrouted`` (3 nets),
                           false path from a missing cell, one         ``routing:drc`` and ``slack:hold_FF``
                           router violation, hold at FF set to
                           -3.2 ps
``gate-lane``              the same timing reports, older than the     FAIL, each slack item not run
                           damaged database
``gate-lane``              no router violation report                  FAIL, ``routing:drc`` not run
``gate-lane``              a lone M7 shape on ``VDD``                  FAIL, ``grid:VDD`` (unconnected shape)
``equiv-lane-final``       one ``AND2x2`` of the final netlist made    FAIL, exit 1, not equivalent at 6,342 points
                           an ``OR2x2``                                (49 s)
=========================  ==========================================  ==================================================

With ``slack:hold_*`` and ``routing`` listed in a copy of the pending list,
the damaged reports on the real database gave an open verdict, with both
items open and exit 0.

Not checked
===========

The scan check runs in two states with a random start, so an unknown value
on a chain is seen only as a wrong bit. The reset check holds every other
input idle and leaves ``test_mode`` at 0. The what-if check times the placed
levels at the slow corner in mode ``func`` only. The route gate takes its
slack from the flow's routed timing reports in mode ``func``, and its
violations from the router's own report, not from the sign-off deck. The
final equivalence check holds ``scan_en`` at 0, so the chains are covered by
the scan check alone, and at the top the lanes are compared at their pins.
