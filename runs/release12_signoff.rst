.. ============================================================================
.. release12_signoff.rst : release 1.2 sign-off run of every release
.. ============================================================================

==========================
Release 1.2 sign-off run
==========================

One ``make -j4 -k signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of
commit d834442 with an empty build folder. It rebuilt the frozen release,
release 1.0 and release 1.1, built the 1.6 GHz grade, ran the whole sign-off
command with the release bars on all seven level and variant runs, and then
every project check of the four releases. It took 129 minutes, and make
ended with exit 0 and the line::

    signoff: releases 1.0 (frozen and ECO), 1.1 and 1.2 at every level and every project check passed

This is the release run of release 1.2. It differs from the release 1.2 run
of commit c3fd3d5 (Release 1.2 run) in the grade's bench patch (The strips
sweep at 0.625 ns), in the grade's top running with the release bars like
every other run, and in the grade checks that make signoff adds.

1. Verdicts
===========

The verdicts of the sign-off command are given in the following table. Every
run used the release bars, which allow no open item and compare the figures
with runs/signoff.csv.

================  ======================================
Run               Verdict
================  ======================================
ars_lane          SIGNOFF PASS, 29 checks
ars_top           SIGNOFF PASS, 30 checks
ars_lane-eco      SIGNOFF PASS, 30 checks
ars_top-eco       SIGNOFF PASS, 31 checks
ars_top-status    SIGNOFF PASS, 31 checks
ars_lane_1600     SIGNOFF PASS, 29 checks
ars_top_1600      SIGNOFF PASS, 31 checks
================  ======================================

The function checks of ``ars_top_1600``, which were open in the earlier run,
read as follows in its report::

    PASS  bench        16 of 16    run/test=strips: BENCH PASS
    PASS  coverage     3 of 3      lines 99.6%, branches 98.6%
    PASS  mutants      2 of 2      all 30 of 30 caught (2 set aside), control 18 of 20
    PASS  gatesim      24 of 24    synth/test=strips and final/test=strips pass from seed1, seed2, seed3, ones
    PASS  record       17 of 17

The two control mutants that survive are 91 and 101, the port-invisible
mutants of the top's testbench README, as on the eleven-run bench before.

2. Project checks
=================

Every project check of releases 1.0 and 1.1 passed, and so did the grade's:
``checks-grade`` (with the lane's utilization listed open), ``grade-bench``
(30 runs), ``grade-variants`` and ``check-grade-pins``. The grade lane's
route gate passed in this run without a rerun::

    slack:setup_SS           pass     worst +21.1 ps
    slack:hold_FF            pass     worst +9.0 ps
    route gate ars_lane: pass, 16 items
    checks-grade: open, listed in signoff/pending: check-lane
    checks-grade: pass
    sweep: old fields up to -7.749 ns from edge g, new from -7.499 ns; decoded at g - 1: 7 into table 0, 6 into table 1; at g: 6 and 5
    grade bench: 30 runs pass
    grade variant status_late: the strips run fails at 0.625 ns, as it must
    grade variant status_early: the strips run fails at 0.625 ns, as it must

The latency check ran the grade's ``strips`` and ``extremes`` runs at
0.625 ns and read 15 cycles for every pixel.

Every final DEF of this run, the grade's included, is byte for byte that of
the release 1.2 run of commit c3fd3d5, so the layouts and their timing are
unchanged, and the frozen, release 1.0 and release 1.1 DEFs are still those
of the release 1.1 run. ``git diff c9162dd -- rtl tb`` and ``git diff
254b801 -- eco/status_tb.patch`` are empty, so the RTL, the testbench and
release 1.1's bench patch are those of releases 1.0 and 1.1.

3. Release 1.2 figures
======================

The grade's figures from this run are given in the following table, slack
from the sign-off command and flat timing from the project checks.

============================  ======================  ======================
Figure                        ars_lane_1600           ars_top_1600
============================  ======================  ======================
Setup, SS                     +19.6 ps                +19.1 ps
Hold, SS / TT / FF            +26.7 / +16.2 / +9.9    +20.5 / +11.6 / +9.1
Flat timing, func             setup +10.0 ps SS       hold +9.8 ps FF
IR drop, VDD / VSS            0.93 / 0.84 %           1.32 / 1.66 %
Power, workload               128.4 mW                542.5 mW
Synthesized cells             34,438                  7,571
Placed cells                  42,400                  15,526
SLVT share                    25.9%                   17.3%
DRC violations                0                       0
Line / branch coverage        99.6 / 97.6 %           99.6 / 98.6 %
============================  ======================  ======================

4. The failed start
===================

The first start, on commit 922c43f, built no grade level. release.mk named
the grade's bench copy as a prerequisite through a variable that grade.mk
sets, and grade.mk is read after release.mk, so make looked for ``/tb.ok``::

    make: *** No rule to make target '/tb.ok', needed by 'signoff-grade-lane'.

Under ``-k`` the other runs went on, and the run was stopped after 100
minutes with four runs passed. The variable moved to the Makefile (commit
d834442), and ``make -n signoff`` on a fresh clone was read before the run
above started.

5. Not checked
==============

The DRC and LVS figures are on the sign-off command's sample of windows, and
the SRAMs are black boxes with typical-only timing views, as in the earlier
releases. The ``strips`` run at 0.625 ns is in the top's bench only, and the
lane's bench runs it at 0.627 ns.
