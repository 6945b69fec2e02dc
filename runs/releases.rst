.. ============================================================================
.. releases.rst : history and known limits of the six releases
.. ============================================================================

===============
Release history
===============

The resampler has six releases: the frozen release, release 1.0 (the
kit-update ECO), release 1.1 (the ``STATUS`` fields by ECO), release 1.2
(the 1.6 GHz speed grade), release 1.3 (spare cells and a metal revision)
and release 1.4 (RTL mends in metal). Each release up to 1.3 was judged by
one ``make signoff`` on a fresh clone with an empty build folder, as given in
the following table. Release 1.2's first run, of commit c3fd3d5, left its top
open (section 4.1). Release 1.4 was judged by whole runs of its two new
variants in a development build, and no ``make signoff`` of a fresh clone
was run for it (section 6). The ``make signoff`` run of commit 8cce907, which
judged an earlier release 1.5 and release 1.6, stopped before its top-level
runs, which were then run by hand (section 8.1). Releases 1.5 and 1.6 were
judged by ``make signoff`` of commit 5f0328f (section 8.2).

=========  =======  ==============================================  ===========
Release    Commit   Command                                         Minutes
=========  =======  ==============================================  ===========
Frozen     4247083  ``make signoff SIGNOFF_ARGS=--record``          64
1.0        c9162dd  ``make -j3 signoff SIGNOFF_ARGS=--release``     133
1.1        254b801  ``make -j4 signoff SIGNOFF_ARGS=--release``     125
1.2        d834442  ``make -j4 -k signoff SIGNOFF_ARGS=--release``  129
1.3        7692d1a  ``make -j4 -k signoff SIGNOFF_ARGS=--release``  177
1.5, 1.6   8cce907  ``make -j4 -k signoff SIGNOFF_ARGS=--record``   75, stopped
1.5, 1.6   5f0328f  ``make -j4 -k signoff SIGNOFF_ARGS=--record``   12 + 206
=========  =======  ==============================================  ===========

Sign-off means the installed ``signoff`` command. The project checks of a run
are ``make checks``, ``make checks-eco``, ``make checks-status``, ``make
checks-grade``, ``make grade-bench``, ``make grade-variants``, ``make
checks-spare``, ``make checks-fix``, ``make eco-timing`` and ``make
status-timing``. The run table
names each run, and its ``cell_area_um2`` is the standard-cell area as
the sign-off command counts it, without macros, well taps, end caps and
fillers.

1. Frozen release
=================

The frozen release is commit 4247083. Its run gave SIGNOFF PASS at both
levels, and all project checks passed (Lane sign-off, run 5, and Top
sign-off, run 6).

The RTL is frozen as at commit edbb974, with one later change at the top, a
register stage in each of the two four-lane gathers (commit 0c295c5, RTL
fixes after synthesis, section 3). The frozen flow loads nothing of the late
kit update, which is seen only in the forecast report (Kit update forecast
and repair margins) and in the ECO of release 1.0.

The synthesized cells given for each release are the sign-off command's count
of the synthesized netlist (``synth_cells``), with each lane counted once at
the lane and not at the top. In the frozen release run the synthesis summary
gives the same counts (33,573 and 7,432). The earlier synthesis record
(Synthesis, Figures) counted 7,734 at the top, in a build with the kit update
loaded and an older lane view. A parallel build that synthesized the top
before the lane's timing view existed gave 7,579 (Top sign-off, run 7), and
the top's synthesis now waits for that view.

The frozen block's placed total is 178,168 cells, the four lanes' 163,144 and
the top's own 15,024. This is about 60% of the requirements' estimate of
300,000. ``TAPS`` stays at 6, the largest setting, because both levels
synthesize to about half of their planned size, and no logic was added to
reach a size.

2. Release 1.0
==============

Release 1.0 is commit c9162dd, the frozen release after the late kit update's
ECO. Its run rebuilt both levels on the installed kit, took the ECO of both
levels on those databases and ran the whole sign-off command under its
release bars on each level in both variants. All four runs gave SIGNOFF PASS
under the same locked limits, and all project checks of both releases passed
(Kit-update ECO report). No barred cell of the update remains at either
level. The frozen layouts of that run are byte for byte those of the frozen
release.

The sign-off command refused an earlier start of the release run, and a
second start failed the frozen top's record check. Both are described in the
Kit-update ECO report, section 5, and in Top sign-off, run 7.

The ECO's repair at the update's capacitance works on the whole level, so it
also changes cells that were not barred. The cells that sign-off counts as
resized (``cells_resized``) are split in the following table.

=====  =======  ================  =================================
Level  Resized  Barred instances  Resized by the repair
=====  =======  ================  =================================
Lane   16,824   12,429            4,395, of which 1,820 registers
Top    1,367    747               620
=====  =======  ================  =================================

The lane's barred instances are those named by ``eco barred:`` in
build/ars_lane_eco/reports/eco.log, and they keep their names at their twin
or on the last gate of their tree. The repair resizes registers because the
ECO frees the scan flops for resizing. The repair's own line in the same log
(``eco repair:``) reads 581 cells added, 7,429 resized and 2,788 moved in the
lane. It counts against the replaced layout, so it takes in the new tree
gates and cannot be matched to the 4,395. The lane's 7,209 moved cells and
39,920 rerouted nets cannot be split between the replacement and the repair
from the ECO's logs (Kit-update ECO report, section 2).

3. Release 1.1
==============

Release 1.1 is commit 254b801. It adds the read-only fields ``LIVE_TABLE``
and ``STRIPS`` to ``STATUS`` at the top (interface specification, section
5.2) as a functional ECO on release 1.0's routed top, under the kit update's
cell list and capacitance (specification, section 8.4). The RTL and testbench
in the tree are release 1.0's, and ``rtl/`` and ``tb/`` are unchanged since
that release. The change is the patches in eco/, which the build applies to
copies.

Its run rebuilt the frozen release and release 1.0 at both levels and release
1.1, and ran the whole sign-off command under its release bars on all five
level and variant runs (``ars_lane``, ``ars_top``, ``ars_lane-eco``,
``ars_top-eco`` and ``ars_top-status``). All five gave SIGNOFF PASS under
the same locked limits, and all project checks of the three releases passed
(Release 1.1 ECO record). The ECO added 68 cells and removed 45. It moved
none of release 1.0's cells and rerouted only the nets that it touched.

A first release 1.1 run, of commit cac4dc2, judged three top levels at once
beside a CI trial. It ran out of memory in release 1.1's run, while its other
four runs passed. ``make signoff`` now runs at most two top levels at a time
(Release 1.1 ECO record, section 5).

The following limits of release 1.1 are known and stay listed.

- The ECO script's own list of rerouted nets misses a scan net whose input it
  takes off behind a buffer (``net4370``). The router reconnected it and the
  layout is correct, but the script counts 147 nets where it rerouted 148
  (Release 1.1 ECO record, section 2).
- Release 1.1 has no register that names it. ``ID`` stays ``0x41525301``, and
  releases 1.0 and 1.1 both read 0 in the new bits before the first strip
  (Design Review of the Plan, finding S5). The change was limited to the two
  fields asked for.
- The patch matches nets of the reference and the database by their values
  on random inputs, which is not a proof. The final netlist is proved equal
  to the patched RTL by the sign-off command's ``equiv`` check and by ``make
  equiv-status``.
- The bench's ``wrap`` run (257 strips) runs in the sign-off command's bench
  and mutants and in ``make signoff``, but CI runs the variant's bench and
  coverage without its mutants. Only the ``strips`` sweep decodes ``STATUS``
  reads exactly at the strip switch, and only the ``wrap`` run reaches bit 7
  of ``STRIPS``.

4. Release 1.2
==============

Release 1.2 is commit d834442, the speed grade of release 1.1 at 1.6 GHz
(0.625 ns) on the updated kit, with release 1.1's function, ports, pins and
outlines (specification, section 8.5). Both levels are built anew from
release 1.1's patched RTL, under the sign-off names ``ars_lane_1600`` and
``ars_top_1600``.

4.1 First release run
---------------------

The first release 1.2 run, of commit c3fd3d5, rebuilt all four releases and ran the whole sign-off
command on all seven level and variant runs. ``ars_lane``, ``ars_top``,
``ars_lane-eco``, ``ars_top-eco``, ``ars_top-status`` and ``ars_lane_1600``
gave SIGNOFF PASS under the release bars. ``ars_top_1600`` ran with
``--record``, because its open items fail the release bars whatever its
figures. It gave SIGNOFF OPEN with 26 checks passed, and its bench, coverage,
mutants and gate simulation are open on the one testbench run of section 4.2.
The frozen, release 1.0 and release 1.1 layouts of the run are byte for byte
those of the release 1.1 run (every final DEF compared), and their sign-off
figures are the same (Release 1.2 run, section 1). The run's entries in the
run table are lane_release12_frozen, top_release12_frozen,
lane_release12_eco, top_release12_eco, top_release12_status, lane_release12
and top_release12.

All project checks of the four releases passed, with the grade's floorplan
utilization listed open, except that the route gate could not judge the
grade's lane in that run. ``make -j4`` had started four makes of the grade's
build side by side. They built the lane's stages four times over, with the
same results, and left its route reports older than its final database.
The makefile now builds each grade level in one make (commit 93e21f2). In the
same build ``make grade-lane-report checks-grade`` then passed all grade
checks, the route gate included (Release 1.2 run, section 2). The whole ``make
signoff`` was not repeated after that fix.

4.2 Open items of the first run
-------------------------------

The first run did not sign off release 1.2 at 1.6 GHz. Its open items are
listed below. Section 4.4 gives the run that closed the first one.

- The testbench's ``strips`` run fails at 0.625 ns whatever the design. Its
  ``STATUS`` sweep needs the fabric clock's edges to walk across the core
  cycle. At 0.625 ns the 2.5 ns fabric period is exactly four core periods,
  so no read lands at the edge before or at a strip's switch. The same run
  passes at 0.627 ns. The testbench is release 1.1's and is locked for this
  release, so the run stays in the top's sign-off bench. The top's coverage,
  mutants and the ``strips`` items of gate simulation are open with it,
  because the sign-off command does not run or rerun them while a run
  fails. The top's coverage and mutants pass on the same RTL with the top's
  other eleven runs (``make grade-top-coverage``). The lane's bench, which
  leaves the run out at 0.625 ns, passes them too (Closure of the 1.6 GHz
  grade, section 6).
- The grade's lane fills 63.58% of release 1.0's fixed core at the
  floorplan, 0.08 points above the window for which the outline was sized.
  The update's bars on the three-input-group AND-OR and OR-AND gates make the
  same logic 5% larger. Placement at 68.8% routes with no violation (Closure
  of the 1.6 GHz grade, section 4).
- The grade's mutant survivors stand in signoff/pending as the project's own
  rows. They are 95, 98 and 101 in the lane's sign-off mutants and 91 and
  101 on the top's eleven-run bench (Release 1.2 run, section 1), all
  port-invisible (ARS Top-Level Testbench, section 5). The testbench is
  locked for this release, so they stay.

No target of releases 1.0 and 1.1 is open.

4.3 Implementation
------------------

No RTL change was needed at 1.6 GHz. The trial (Trial of the 1.6 GHz grade)
closed every stage from the line-buffer read to the lane's output with the
15-cycle latency, and the clipping and three delay stages keep 190 ps or
more. The closure (Closure of the 1.6 GHz grade) changed the implementation
in four places:

- The top repairs to 35 ps for the flat view's port paths.
- The lane's channels between bank pairs take a strap of either net at their
  row ends for IR drop.
- The top's port buffers are SLVT ``BUFx6f``.
- The top takes release 1.1's 355 signal pins from a list.

The sign-off command allows at most twelve runs a bench, so the grade's
fifteen runs are split over the lane's and the top's benches (specification,
section 8.5). The top's bench holds the ten runs at 0.625 ns, and the lane's
bench holds the five crossing runs at 0.627 ns.

4.4 Sign-off run
----------------

The grade's own bench patch moves the fabric clock's phase before each aimed
``STATUS`` read, so that the ``strips`` sweep places reads beside a strip's
switch at 0.625 ns. Every check of release 1.1's bench stays, and two RTL
variants whose fields switch one edge late or early fail the run (The strips
sweep at 0.625 ns). One ``make -j4 -k signoff SIGNOFF_ARGS=--release`` of a
fresh clone of commit d834442 then gave SIGNOFF PASS under the release bars
in all seven runs, ``ars_top_1600`` with 31 checks, and every project check
of the four releases passed in 129 minutes (Release 1.2 sign-off run). The
grade lane's route gate passed in that run without a rerun. Every final DEF
is byte for byte that of the first run. The top's mutants on its full bench
leave 91 and 101, as the eleven-run bench did, and the stand-in
configuration for the top's coverage and mutants is gone. The lane's 63.58%
at the floorplan and the mutant survivors stay listed in signoff/pending.
The run's entries in the run table end in ``_release12s``.

5. Release 1.3
==============

Release 1.3 prepares the 1.45 GHz part for fixes in the metal layers alone
(specification, section 8.6). It is an ECO with every layer open on release
1.0's ECO lane and release 1.1's top, under the kit update's cell list and
capacitance. Both levels take spare cells, 401 in the lane and 1,525 at the
top, in grid groups of 30 um and dense blocks beside the register file, the
scheduler and the lane control, and ``ID`` bits 7:0 come from pairs of tie
cells, so that ``ID`` reads ``0x41525303``. The function, ports, pins,
outlines, clock trees and scan chains are release 1.1's. The logic patch,
the layout, the spares by kind and the slack before and after are in the
Release 1.3 ECO record, and the trial that rebuilt release 1.1's change from
the spares in metal is in the Spare trial of release 1.3.

Two faults were found before release. The first whole run of the top's
``spare`` variant failed the ``[frozen]`` clock-tree keep on the 150 spare
flip-flops as added cells, and the top's sign-off file now excepts the
spares, as the lane's does. The first trial found the ``regs`` block short of
11 cells of six kinds, because release 1.1's gates become two or three spares
each, and the blocks were sized again from the trial's rebuild.

Two release runs, of commits 3651a25 and 5f09d7b, were stopped after the
out-of-memory killer ended ``ars_top-eco`` at 13.7 GB, the first with a CI
trial beside it and the second with the frozen top's run, two lane runs and
layout builds. make signoff now starts the top-level runs once every lane
run and release 1.3's layout are done. One ``make -j4 -k signoff
SIGNOFF_ARGS=--release`` of a fresh clone of commit 7692d1a then gave SIGNOFF
PASS under the release bars in all nine runs and passed every project check
of the five releases in 177 minutes (Release 1.3 ECO record, section 5).
Every final DEF of releases 1.0 to 1.2 is byte for byte that of the release
1.2 run, and release 1.3's are those of its development build. The run's
entries in the run table end in ``_release13s``.

6. Release 1.4
==============

Release 1.4 mends three faults that the RTL of every earlier release
carries, the 1.6 GHz grade included (specification, section 8.7), in the
metal layers of release 1.3 alone. The mends take 29 of the lane's free spare
cells and 6 of the top's, and ``ID`` bits 2:0 move to the other tie cell of
their pairs, so that ``ID`` reads ``0x41525304``. Every cell of release 1.3,
fill included, keeps its place, and the timing of both levels is release
1.3's within 0.2 ps. The logic patch, the mapping onto the spares, the layout
figures, the tests and the two attempts that failed on the way are in the
Release 1.4 ECO record.

Release 1.4 was judged by whole sign-off runs of ``ars_lane-fix`` and
``ars_top-fix`` in the development build in which its layouts were made:
first with ``--record``, which wrote the variants' record, then under the
release bars (runs ``*_fix_record`` and ``*_fix_release`` of the run table).
All four runs gave SIGNOFF PASS, with 30 checks in the lane and 31 at the top
under the release bars.
``make checks-fix`` passed, and a clean CI
run of commit d270b8b passed its 49 steps. No ``make signoff`` of a fresh
clone was run for release 1.4, and the earlier releases were not judged
again. Their RTL, bench patches and layout scripts are those of release 1.3's
run, apart from a comment of the top's constraints, an option of
flow/eco/logic_patch.py and of flow/spare/spare_map.py that they do not use,
flow/spare/trial.tcl, which only the spare trial runs for them and which
now takes its label from its caller and its threads and routing layers from
the level's settings (the same values at the top), and the lane's sign-off
file, which now takes its design file as a variable
with the former file as its default.

7. Release 1.5
==============

Release 1.5 mends the bank release of a lane that sets ``CFG_ERR``
(specification, section 8.8) on release 1.4's routed databases. A lane whose
set fails the span check frees every full bank of its tag at each output row,
and a next set that fails the check is ready at once. The lane's logic patch
adds 29 LVT gates and 44 buffer taps in free sites and removes 7 spares that
release 1.4 had taken. Every other cell of release 1.4 keeps its place, and
the flow's timing of the lane is release 1.4's (+5.9 ps of setup at SS,
+8.0 ps of hold at FF). The top moves ``ID`` bit 0 to the other tie cell of
its pair in the metal layers, so that ``ID`` reads ``0x41525305``. The twelve
layout attempts, the patch and the layout figures are in the Release 1.5 ECO
record.

Commit 8cce907 carried an earlier release 1.5 made in the metal layers alone,
from 50 spares, which freed the banks only of a lane whose ``ROW_LO`` lay
outside -8 to -1. Release 1.6's ``cfg_stop`` strip 11 stopped its RTL, and
the full check in spares missed setup by 94 and 87 ps. Its sign-off runs are
in section 8.1, and its scripts run at commit ce93e1d.

8. Release 1.6
==============

Release 1.6 is the 1.6 GHz grade with every mend (specification, section
8.9), laid out anew by release 1.2's flow from release 1.1's RTL and one
patch, ``eco/grade_fix_rtl.patch``. In the development build of commit
8cce907 the lane closed at +21.3 ps of setup at SS and +6.4 ps of hold at FF
in the flow, and the top at +36.5 ps and +9.5 ps (runs ``*_grade_fix_1``).
``make checks-grade-fix`` passed there, with flat timing at +15.7 ps of setup
at SS and +8.7 ps of hold at FF, and ``make grade-fix-bench`` passed its 24
runs. The lane fills 63.53% of its core at the floorplan, as release 1.2's
lane does, and stays listed.
Release 1.2's layout runs only in ``make signoff-history`` and at commit
d834442, its release run.

8.1 Sign-off run of commit 8cce907
----------------------------------

This run judged the earlier release 1.5, made in metal alone (section 7), and
release 1.6. ``make -j4 -k signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
8cce907 with an empty build folder, ``--record`` because the four variants
had no record yet. It rebuilt the lanes from the frozen release through
release 1.5 and release 1.6's lane, started both lane runs 5 and 12 minutes
in, and ended after 75 minutes with exit 2 without reaching the top-level
runs, for the following reason. The design is therefore not signed off by
one ``make signoff``.

- ``ars_lane_1600-fix`` gave SIGNOFF PASS with 28 checks.
- ``ars_lane-span`` gave SIGNOFF FAIL, 26 passed, with gatesim, size and
  equiv stopped by a missing file: its sign-off file names the patched lane
  synthesized as the frozen lane was (build/ars_lane_span/synth/synth.v),
  which no rule of make signoff built. Release 1.4's rule had the same gap,
  and the development build had made the file by hand. Commit 7aadcda adds
  the file to both lanes' rules.
- Every top-level run waits for both lane runs, so make stopped there.

In the same clone the missing netlist was then built and the remaining runs
were started by hand with make signoff's own commands: ``ars_lane-span``
again, ``ars_top_1600-fix`` after its layout, and ``ars_top-span``. All four
levels passed, so both releases are signed off by whole runs in that clone,
though not by one ``make signoff``. The
verdicts of all runs are given in the following table, from each run's last
line or, for the hand run of ``ars_lane-span``, whose console log a second
start of the same run overwrote, from its report.json.

======================  =========  ================================================
Run                     Started    Verdict
======================  =========  ================================================
``ars_lane_1600-fix``   by make    SIGNOFF PASS, 28 passed
``ars_lane-span``       by make    SIGNOFF FAIL, 26 passed, gatesim, size and equiv
                                   stopped on the missing netlist
``ars_lane-span``       by hand    SIGNOFF PASS, 29 passed
``ars_top_1600-fix``    by hand    SIGNOFF PASS, 30 passed (102 minutes)
``ars_top-span``        by hand    ended by the out-of-memory killer after 20
                                   minutes, beside three other runs
``ars_top-span``        by hand    SIGNOFF PASS, 30 passed (61 minutes)
======================  =========  ================================================

The following figures come from the passing runs' reports.

::

    ars_lane_1600-fix slack: setup SS +26.4 ps, hold SS +21.6 ps, TT +9.1 ps, FF +4.5 ps
    ars_lane_1600-fix ir: VDD 0.97 %, VSS 0.84 % (at most 1); power 128.3 mW
    ars_lane_1600-fix mutants: 30 of 30; control 17 of 20 (survivors 95, 98, 101)
    ars_top_1600-fix slack: setup SS +44.9 ps, hold SS +19.1 ps, TT +10.6 ps, FF +8.9 ps
    ars_top_1600-fix ir: VDD 1.31 %, VSS 1.66 % (at most 2); power 541.7 mW
    ars_top_1600-fix mutants: 30 of 30; control 18 of 20 (survivors 91, 101)
    ars_lane-span slack: setup SS +9.0 ps, hold SS +21.9 ps, TT +14.0 ps, FF +7.9 ps
    ars_lane-span ir: VDD 0.84 %, VSS 0.77 % (at most 1); power 117.6 mW
    ars_lane-span frozen: 0 changes; equiv: 6626 of 6626 registers proved equal
    ars_top-span slack: setup SS +27.4 ps, hold SS +38.9 ps, TT +21.5 ps, FF +12.1 ps
    ars_top-span ir: VDD 1.21 %, VSS 1.52 % (at most 2); power 496.5 mW
    ars_top-span frozen: 0 changes; mutants: 30 of 30, control 18 of 20 (survivors 91, 101)

The project checks of make signoff all passed in that clone: feed points,
``make checks-span`` (barred cells, SLVT share, scan, flat timing at +5.9 ps
of setup at SS and +8.0 ps of hold at FF, reset, latency, route gates, the
revision flip test with ``0x41525305`` unflipped, both equivalences, the
mapper's damaged copy, release 1.4's fault tests on release 1.5 and the
``cfg_stop`` run on release 1.4), ``make checks-grade-fix`` (flat timing at
+15.7 ps and +8.7 ps, with the lane's utilization of 63.53% open), ``make
grade-fix-bench`` (24 runs), ``make grade-fix-variants``, the grade's pin
list, and the three unit fault tests and four bench fault runs on release
1.2, which each failed with their own fault's message.

8.2 Sign-off run of commit 5f0328f
----------------------------------

``make -j4 -k signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
5f0328f with an empty build folder, ``--record`` because release 1.5's lane
is a new layout. The first start built every lane layout and the first
stages of the top's, and was stopped by hand after 12 minutes, because its
lane runs read the lock as not applicable: the clone had no locked limits
beside it. The locked limits were then put beside the clone and make was
started again in the same build folder. It built the rest, started both lane
runs at once and both top-level runs 2 minutes after the lanes ended, and
ran the project checks. Every final DEF is byte for byte that of the
development build of the same commit. The verdicts are given in the following
table.

======================  ===============  =========================================
Run                     Minutes          Verdict
======================  ===============  =========================================
``ars_lane-span``       75               SIGNOFF PASS, 29 passed
``ars_lane_1600-fix``   74               SIGNOFF PASS, 28 passed
``ars_top-span``        107              SIGNOFF PASS, 30 passed
``ars_top_1600-fix``    110              SIGNOFF PASS, 30 passed
======================  ===============  =========================================

The following figures come from the runs' reports.

::

    ars_lane-span slack: setup SS +9.0 ps, hold SS +21.9 ps, TT +14.0 ps, FF +7.9 ps
    ars_lane-span ir: VDD 0.84 %, VSS 0.77 % (at most 1); power 117.6 mW
    ars_lane-span frozen: placement with 7 excepted changes; cells added 73, removed 7, moved 0, resized 0
    ars_lane-span mutants: 30 of 30; control 17 of 20 (survivors 95, 98, 101)
    ars_top-span slack: setup SS +27.3 ps, hold SS +38.9 ps, TT +21.5 ps, FF +12.1 ps
    ars_top-span ir: VDD 1.21 %, VSS 1.52 % (at most 2); power 496.5 mW
    ars_top-span mutants: 30 of 30; control 18 of 20 (survivors 91, 101)
    ars_lane_1600-fix slack: setup SS +26.4 ps, hold SS +21.6 ps, TT +9.1 ps, FF +4.5 ps
    ars_lane_1600-fix ir: VDD 0.97 %, VSS 0.84 % (at most 1); power 128.3 mW
    ars_top_1600-fix slack: setup SS +44.9 ps, hold SS +19.1 ps, TT +10.6 ps, FF +8.9 ps
    ars_top_1600-fix ir: VDD 1.31 %, VSS 1.66 % (at most 2); power 541.7 mW

Make ended with exit 0 after 206 minutes and printed "releases 1.5 and 1.6
at every level and every project check passed". The project checks were the
feed points, ``make checks-span`` (barred cells, SLVT share of 16.9% and
8.9%, scan, flat timing at +5.9 ps of setup at SS and +8.0 ps of hold at FF,
reset, latency of 15 cycles, route gates, the revision flip test with
``0x41525305`` unflipped, both equivalences, the sign-off file's 7 removed
cells, release 1.4's fault tests on release 1.5 and the ``cfg_stop`` run on
release 1.4, which failed as it must), ``make checks-grade-fix`` (flat timing
at +15.7 ps and +8.7 ps, with the lane's utilization of 63.53% open), ``make
grade-fix-bench`` (24 runs), ``make grade-fix-variants``, the grade's pin
list, and the three unit fault tests and four bench fault runs on release
1.2, which each failed with their own fault's message. The unit bench of
failing row sets (``make span-units`` and ``span-units-old``) joined ``make
checks-span`` in commit 1b36fa5, after this run, and passed there in the
development build.

``make handoff`` then ran in the same build and exited 0. build/handoff holds
release15 and release16, each with both levels (GDS, abstract LEF, Liberty at
SS, TT and FF, netlist, SPEF at SS and FF, and SDC of both modes).

9. CI and release targets
=========================

``make ci``, which ``.ci/run`` calls, runs the following steps:

- the reference model's tests
- at both levels, the sign-off command's lock, design, testbench, coverage
  and mutant checks
- the reset runs from a random start state in the four-state simulator
- the layout flow at full size through detailed routing at both levels, with
  the early sign-off checks
- the floorplan and route gates, and the equivalence of each level's final
  netlist with its RTL
- the check that the sign-off file's feed points are those of the top's grid
- each level's timing views
- the project's own checks, with the kit-update forecast
- the kit-update ECO of both levels, with its equivalence and checks
- for release 1.1, the patched copies, their bench and coverage, the register
  change ECO, its equivalence with the patched RTL and its checks
- for release 1.3, in a separate group once release 1.1's top exists, the
  patched copies, their bench and coverage, the spare ECO of both levels and
  ``make checks-spare`` (the sign-off file's exceptions, barred cells, SLVT
  share, scan, flat timing, reset, latency, route gates, the spare check and
  its six bad inputs, the revision flip test and both equivalences)
- for release 1.4, in release 1.3's group after it, the patched copies, their
  bench and coverage, the mends in metal at both levels and ``make
  checks-fix`` (barred cells, SLVT share, scan, flat timing, reset, latency,
  route gates, the revision flip test, both equivalences, the mapper's bad
  input, the fault tests on release 1.4 and on release 1.3, and the patched
  bench's fault runs on release 1.3)
- for release 1.5, in release 1.3's group after release 1.4, the patched
  copies, their bench and coverage, the lane's ECO with new cells, the top's
  ``ID`` change in metal and ``make checks-span`` (barred cells, SLVT share,
  scan, flat timing, reset, latency, route gates, the revision flip test,
  both equivalences, the sign-off file's removed cells, release 1.4's fault
  tests on release 1.5, the unit bench of failing row sets on releases 1.5
  and 1.6 and its failure on releases 1.4 and 1.2, and the patched bench's
  ``cfg_stop`` run on release 1.4)
- for release 1.6, in a separate group beside the rest, ``make
  grade-fix-bench`` (every run at 0.625 and 0.627 ns), ``make
  grade-fix-variants``, the three unit fault tests on release 1.6 and on
  release 1.2 and the bench's fault runs on release 1.2, the sign-off
  benches and coverage of both levels, the layout of both levels through
  detailed routing with the early sign-off checks, and ``make
  checks-grade-fix`` (floorplan and route gates, equivalence, flat timing,
  scan, reset, latency, SLVT share, barred cells and feed points)

Release 1.2's layout and its checks left CI when release 1.6 replaced it.

A clean run of commit 7a4afd2 passed its 55 steps in 93 minutes, beside the
top-level runs of the release run of section 8.2, and one of commit 140f0f4
in 95 minutes. A clean run of commit d270b8b passed its 49 steps in 75 minutes, beside a
whole sign-off run of release 1.4's top, and one of commit 8c0f18d in 72
minutes, beside those of its lane.

``make signoff`` judges the releases in use, 1.5 and 1.6. It rebuilds both
levels of the frozen release and every ECO up to release 1.5, and both levels
of release 1.6 under build/grade_fix, and runs the whole sign-off of
``ars_lane-span``, ``ars_top-span``, ``ars_lane_1600-fix`` and
``ars_top_1600-fix``. Under ``make -j4`` the two lane runs go first, then the
two top-level runs. The project checks of both releases follow: ``make
checks-span``, ``make checks-grade-fix``, ``make grade-fix-bench``, ``make
grade-fix-variants``, the grade's fault tests, the pin list of the grade's
top and the feed points.

``make signoff-history`` runs the eleven whole sign-offs of releases 1.0 to
1.4 and their project checks, as ``make signoff`` did up to release 1.4.
``SIGNOFF_ARGS`` takes ``--record`` or ``--release``, in separate runs.
``make handoff`` collects the hand-off views of releases 1.5 and 1.6 (GDS,
abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode), and
``make handoff-history`` those of the earlier releases. ``make model`` runs
the Murphi models of the bank ownership protocol. These targets run outside
CI.

10. Results up to release 1.4
=============================

The following table gives the figures of releases 1.0 to 1.4 as the README
gave them up to release 1.4: those of releases 1.0 to 1.3 from the release
1.3 run of commit 7692d1a, and those of release 1.4 from its whole runs in
the development build of commit d270b8b. Cells give lane / top.

.. csv-table::
   :file: results_to_1.4.csv
   :header-rows: 1

11. Limits of all releases
==========================

The following limits hold for all releases and stay listed.

- Mutants that no port can show are listed in the testbench description (ARS
  Top-Level Testbench, section 5).
- The IR analysis draws each lane's current at the middle of its M6 straps,
  not over its area. Current density is not checked, because the kit has no
  limits for it.
- Releases 1.0 to 1.2 read the same ``ID`` (``0x41525301``), so software
  cannot tell them apart (Design Review of the Plan, finding S5). Releases 1.3
  to 1.6 read ``0x41525303`` to ``0x41525306``.
- DRC runs on a sample of windows at each level, 36 of 176 in the lane and
  231 of 1,152 at the top, which is the sign-off command's choice. The SRAMs
  are black boxes in DRC and LVS and have typical-only timing views, so their
  figures are estimates.
