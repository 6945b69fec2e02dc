.. ============================================================================
.. grade_bench.rst : the strips sweep at 0.625 ns
.. ============================================================================

================================
The strips sweep at 0.625 ns
================================

The ``strips`` run of release 1.1's patched testbench failed at 0.625 ns on
every design, and with it the top's bench, coverage, mutants and gate
simulation of ``ars_top_1600`` in the release 1.2 run of commit c3fd3d5
(Release 1.2 run, section 1). This record covers the grade's own bench patch
that fixes the run, the RTL variants that show the run can fail, and the
review of the patch. The release run that followed is in the Release 1.2
run record.

1. Cause
========

The sweep commits 28 copies of strip 3 and releases each strip's rows on the
design's 16-cycle grid. It then aims one ``STATUS`` read at a chosen offset
from edge ``g`` by choosing, among the next 32 grid points, the one whose
fabric edge lies nearest the aim. At 0.625 ns a grid step is 10 ns, exactly
four fabric periods, so every candidate puts the fabric edge at one phase of
the core cycle. The latest old read and the earliest new read stayed 2.5 ns
apart, and no read was decoded at edge ``g - 1`` or ``g``::

    ERROR bench: the sweep shows no STATUS read decoded at edge g - 1 of a strip into table 0

2. Fix
======

eco/grade_tb.patch is applied by make after release 1.1's bench patch, to the
grade's copy only (build/grade_src/tb). Both grade levels' sign-off benches
and the grade's latency check read that copy. The patch changes the
following:

- The fabric clock generator keeps the time of every rising edge, and holds
  the clock low for longer by a requested stretch of less than one period.
  No cycle is shorter than 2.5 ns and no phase shorter than 1.25 ns.
- The ``STATUS`` monitor and the sweep take fabric edge times from that
  record, not from a fixed period.
- Before each aimed read, on an idle bus with both resets released, the
  sweep stretches one low phase so that a rising edge falls exactly at the
  aimed offset from the predicted edge ``g``. The aim is put on an odd half
  picosecond, as every fabric edge of release 1.1's bench is, so that no
  fabric edge meets a core edge.
- The sweep fails a read whose address phase is not at its aim, and the
  move fails when the bus is busy, a reset is asserted or a move is pending.

Every check of release 1.1's bench is kept as it was. Only the ``strips`` run
calls the move, and the other nine runs at 0.625, 0.627 and 0.689 ns print
exactly the output of release 1.1's bench (27 logs compared, the
simulator's own lines aside).

3. Results
==========

make grade-bench ran all ten runs at the three periods on the grade's RTL,
which is release 1.1's patched copy, so the runs at 0.689 ns are release
1.1's RTL at its own period. All 30 passed. The sweep's figures are given in
the following table, from the Verilator runs of make grade-bench. The
sign-off command's bench gave the same lines at 0.625 ns and 0.627 ns.

=========  ==============  ==============  ===============  ===============  =========
Period     Old fields up   New fields      At ``g - 1``     At ``g``         Clock
           to              from            (table 0 / 1)    (table 0 / 1)    moved
=========  ==============  ==============  ===============  ===============  =========
0.625 ns   -7.749 ns       -7.499 ns       7 / 6            6 / 5            32.6 ns
0.627 ns   -7.750 ns       -7.500 ns       7 / 6            6 / 5            22.4 ns
0.689 ns   -8.000 ns       -7.750 ns       7 / 6            6 / 5            31.4 ns
=========  ==============  ==============  ===============  ===============  =========

The offsets are those of the read's address phase from edge ``g``. At
0.625 ns the run checked 290 ``STATUS`` reads, of which 7 old and 8 new met a
strip start into table 0, and 8 old and 6 new one into table 1.

4. Variants
===========

Two variants of the grade's RTL are kept as patches in tests/cases. In
``status_late`` both fields are shown through one more register, so they
switch at edge ``g`` with ``COMMIT_PENDING`` still falling at ``g - 1``. In
``status_early`` the register read adds the strip switch, so both fields
switch at edge ``g - 2``. make grade-variants runs the ``strips`` run of the
grade's bench at 0.625 ns on each and fails unless the run ends in BENCH
FAIL. Both fail, the late variant with 36 bench errors and the early one
with 41. The first two lines of each, and the early variant's first line
from the sweep, are::

    status_late:
    ERROR bench @69122.689 ns: STATUS read 00000801 at 69121.439 ns: STRIPS 8 with COMMIT_PENDING 0, after STRIPS 8 with 1 and 0 commit writes
    ERROR bench @69123.939 ns: sweep strip 4: STATUS 00000801 is neither 00000803 nor 00000911
    status_early:
    ERROR bench @18281.621 ns: STATUS read 00000113 at 18280.371 ns: STRIPS 1 with COMMIT_PENDING 1, after STRIPS 0 with 1 and 0 commit writes
    ERROR bench @18324.121 ns: STATUS read 00000111 at 18322.871 ns: STRIPS 1 with COMMIT_PENDING 0, after STRIPS 1 with 1 and 0 commit writes
    ERROR bench @65742.939 ns: sweep strip 3: STATUS 00000803 is neither 00000713 nor 00000801

The make target was seen to fail on a passing log ("the strips run passed")
and on an empty one ("the run gave no verdict"). The two checks that the
patch adds were seen to fail on copies of the bench: one without the move
fails every aimed read ("the read's address phase at 58965.370 ns, not at
the aimed 58964.939 ns"), and one that moves twice fails every move.

5. Review
=========

One reviewer who had not written the patch read it against release 1.1's
bench and ran both benches. No check was found weakened, narrowed or
skipped. The one medium finding was that the moved fabric edges met core
edges (5,404 times at 0.625 ns), so that the simulator's event order decided
two sweep reads. The findings and fixes are in the Design Review of the Plan,
section 5. The figures in section 3 are from the fixed patch.

6. Open
=======

The sweep's premise that a read alone on an idle bus is decoded a fixed time
after its address phase is release 1.1's, and the patch keeps it. The
``strips`` run at 0.625 ns is not in the lane's sign-off bench, which holds
twelve runs, and the lane's bench runs it at 0.627 ns.
