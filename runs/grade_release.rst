.. ============================================================================
.. grade_release.rst : release 1.2 run of every release
.. ============================================================================

=====================
Release 1.2 run
=====================

One ``make -j4 -k signoff SIGNOFF_ARGS=--release GRADE_TOP_SIGNOFF_ARGS=--record``
ran on a fresh clone of commit c3fd3d5 with an empty build folder. It rebuilt
the frozen release, release 1.0 and release 1.1, built the 1.6 GHz grade, and
ran the whole sign-off command on all seven level and variant runs, then the
project checks of the four releases. It took 148 minutes, and make ended
with exit 2 because one project check failed (section 2).

1. Verdicts
===========

The verdicts of the sign-off command are given in the following table.
``ars_top_1600`` ran with ``--record`` in place of ``--release``, because the
release bars allow no open item and its open items fail them whatever its
figures; its recorded figures are in runs/signoff.csv.

================  ======================  ======================================
Run               Bars                    Verdict
================  ======================  ======================================
ars_lane          release                 SIGNOFF PASS, 29 checks
ars_top           release                 SIGNOFF PASS, 30 checks
ars_lane-eco      release                 SIGNOFF PASS, 30 checks
ars_top-eco       release                 SIGNOFF PASS, 31 checks
ars_top-status    release                 SIGNOFF PASS, 31 checks
ars_lane_1600     release                 SIGNOFF PASS, 29 checks
ars_top_1600      record                  SIGNOFF OPEN, 26 passed, 4 open
================  ======================  ======================================

The four open checks of ``ars_top_1600`` are the ``strips`` run at 0.625 ns
and what the sign-off command cannot do while it fails::

    OPEN  bench     15 of 16 items passed   fail run/test=strips: BENCH FAIL ... the sweep shows no STATUS read decoded at edge g - 1 of a strip into table 0
    OPEN  coverage  1 of 2 items passed     error run: run test=strips of ars_tb does not pass
    OPEN  mutants   0 of 1 items passed     error run: with no mutant on, run test=strips of ars_tb does not pass
    OPEN  gatesim   22 of 24 items passed   fail synth/test=strips, final/test=strips

``make grade-top-coverage`` ran the top's RTL on the eleven other runs in the
same make: coverage passed (3 of 3) and mutants passed (2 of 2), with
survivors 91 and 101, the port-invisible mutants of tb/README.rst.

The final DEFs of the frozen release, release 1.0 and release 1.1 are byte
for byte those of the release 1.1 run of commit 254b801, and their sign-off
figures are the same. The grade's final DEFs, netlists, GDS and timing views
are byte for byte those of the development build from which runs/signoff.csv
took ``ars_lane_1600``'s figures.

2. The route gate of the grade's lane
=====================================

Every project check of releases 1.0 and 1.1 passed (``checks``,
``checks-eco``, ``checks-status``, the route gates, equivalence, feed points
and the ECO timing reports), as did ``check-grade-pins``. ``checks-grade``
failed on one item::

    slack:setup_SS  NOT RUN  build/grade/ars_lane/reports/route_SS.log is older than build/grade/ars_lane/10_final.odb
    route gate ars_lane: FAIL, slack:setup_SS, slack:setup_TT, slack:setup_FF, slack:hold_SS, slack:hold_TT, slack:hold_FF

``signoff-grade-lane`` had three prerequisites in the grade's build and
``signoff-grade-top`` a fourth, and under ``make -j4`` each started a make of
that build of its own, so the lane's stages ran four times side by side (the
log names ``10_final`` four times for the grade's lane), and the last
``10_final`` finished after the route reports. Every result was the same, as the comparison above shows, but the
gate does not judge reports older than the database. The makefile now builds
each grade level in one make of its build (commit 93e21f2). In the same build,
after that commit, ``make grade-lane-report`` wrote the reports again with
the same figures (setup +21.1 ps at SS, hold +9.0 ps at FF) and ``make
checks-grade`` passed: route gates of both levels, flat timing, scan flush,
four-state reset, latency, SLVT share, barred cells, equivalence and feed
points, with the lane's utilization listed open. The whole make signoff was
not run again after the fix.

3. Release 1.2 figures
======================

The grade's figures from this run are given in the following table, slack
in ps from the sign-off command and flat timing from the project checks.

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
Line / branch coverage        99.6 / 97.6 %           99.6 / 98.6 % (eleven runs)
============================  ======================  ======================

Not checked in this run: the DRC and LVS figures are on the sign-off
command's sample of windows, and the SRAMs are black boxes with typical-only
timing views, as in the earlier releases.
