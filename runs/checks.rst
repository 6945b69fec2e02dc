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
=====================  ==========================================================

At the top the scan check flushes the top's four chains, with the lanes as
their RTL. The lanes' chains are flushed at the lane's own level.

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
=========================  ========  ===================================================  ========

``make checks`` took about 15 s in all. The top's what-if check fails because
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
=========================  ==========================================  ==================================================

Not checked
===========

The scan check runs in two states with a random start, so an unknown value
on a chain is seen only as a wrong bit. The reset check holds every other
input idle and leaves ``test_mode`` at 0. The what-if check times the placed
levels at the slow corner in mode ``func`` only.
