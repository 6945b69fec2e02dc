.. ============================================================================
.. top_signoff.rst : whole sign-off runs of the routed top
.. ============================================================================

=====================
Top sign-off
=====================

Whole sign-off runs read the routed top of run 6 of the routing record,
rebuilt by ``make top-final`` from the committed scripts, with the lane of
runs/lane_signoff.rst (SIGNOFF PASS) as its hardened block.

Run 1
=====

The first run, at commit edbb974, could not read the top's final netlist.
The scan enable's buffer tree gives 138 buffers and the nets they drive one
name each, which a Verilog reader refuses::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the
    same name was already created

The rtl, structure, crossings, equiv, gatesim, power and ir checks stopped
on it, and parasitics found those 138 nets without parasitics. The top's final
stage now gives such nets a suffix, as the lane's does (commit 650bab9). The
run was stopped after that reading.

Run 2
=====

The second run started at 01:37 on commit 650bab9 with ``--record`` and ended
after 43 minutes on 5 cores with SIGNOFF FAIL: 26 checks passed, and
structure, crossings and ir failed. Its checks are in the following table.

=============  =========  ==================================================
Check          Verdict    Figure or cause
=============  =========  ==================================================
slack          pass       36 of 36 items
clocks         pass       16 of 16 items
gatesim        pass       18 of 18 items
lvs            pass       7 of 7 items
routing        pass       6 of 6 items
power          pass       4 of 4 items
structure      fail       ``ahb_htrans[0]`` unread and not listed
crossings      fail       91 crossings of the bridge and resets not listed
mutants        pass       2 of 2 items
drc            pass       231 of 1,152 windows sampled
levels         pass       the lane's whole run of the same layout passed
ir             fail       VDD 11.89%, VSS 7.43%, against 2.0%
=============  =========  ==================================================

The run wrote 15 figures to runs/signoff.csv: setup slack +41.5 ps, hold
slack +5.4 ps, power 488.6 mW on the workload, die area 114,310 um2.

Structure and crossings were mended in the configuration: the unread bit is
listed with its reason (NONSEQ and SEQ are taken alike), and the bridge's
request and acknowledge are listed as synchronisers, its held address, data
and response as qualified data, and both reset pins as resets. A run of those
two checks alone then passed, 7 of 7 items each.

IR drop
=======

The worst points of both rails lie at the centres of the lanes and of the
correction tables::

    drop/VDD: 11.888 % (at most 2), 83.2 mV at u_lane0 (78.105, 57.108)
    drop/VSS: 7.4324 % (at most 2), 52 mV at u_lane3 (561.511, 57.112)

The voltage file gives each lane and each table one node, at its centre, on
M1. The west table reads 9.2% at its centre, and fillers in the channel
beside lane 0 read 8.3%, while the average drop of the rail is 3.5%. The
drop is largest where the blocks' currents enter the top's grid, and the
joins of the top grid to the lanes' M6 pins and to the tables' M4 pins are
the first suspects. No fix
has been tried yet, and the misses stand in signoff/pending.

Run 3
=====

The third run started at 03:27 on commit fe56ac8, with the new power grid of
the run record "Top IR drop", and ended after 49 minutes on 5 cores with
SIGNOFF FAIL. Every check passed but one::

    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2904 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ars_lane: no run of its own has judged this GDS
    SIGNOFF FAIL ars_top (not signed off): 28 passed; failed: levels

The lane's layout was unchanged, but make had streamed its GDS again, and the
file differed from the one that the lane's run 2 judged only by its time
stamps. The streaming now writes none (commit 1e33832), and the lane was run
whole again on the new file (lane sign-off record, run 3).

Run 4
=====

The fourth run started at 04:20 on commit b74e065, with the spine stages of
the run record "Top spine stages", one minute after the lane's run 3. All
checks passed but levels, which read the lane's report while the lane's run
had emptied its folder::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ars_lane: no run of its own has judged this GDS

A run of levels alone after the lane's run had ended passed (1 of 1 items).
A top run must start after its lanes' runs have ended.

Run 5
=====

The fifth run started at 05:29 on commit cfe881c with ``--record``, on the
layout of run 4, and passed in 49 minutes on 6 cores::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.1864 % (at most 2), 8.31 mV at u_lane3
            drop/VSS 1.4974 % (at most 2), 10.5 mV at u_lane0
    PASS  drc          3 of 3 items passed, 2958 s
            note: the deck ran on 231 of the die's 1152 windows
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS ars_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The main figures are in the following table, and all recorded ones are in
runs/signoff.csv.

==========================  ===================
Figure                      Run 5
==========================  ===================
Setup slack, SS             +27.8 ps
Hold slack, SS / TT / FF    +17.6 / +8.7 / +6.8 ps
Clock skew, latency, slew   25.6 ps, 350 ps, 25.1 ps
Static drop, VDD / VSS      1.19% / 1.50%
Power, workload             488.5 mW (4.27 W/mm2)
Die area                    114,308 um2
Core area                   110,792 um2
Placed utilization          62.9%
Cells, all levels           141,524
Line / branch coverage      99.6% / 98.5%
==========================  ===================

Not shown by this run: the DRC deck sampled 231 of 1,152 windows, the SRAMs
are black boxes in DRC and LVS with typical-only timing views, each lane's
current is drawn at the middle of its M6 straps in the IR analysis, and the
project's kit-update what-if on the placed top is open (signoff/pending).

Run 6, frozen release
=====================

The top's part of the frozen release run (commit 4247083, fresh clone, empty
build folder, ``make signoff SIGNOFF_ARGS=--record``) ran on the lane's views
and GDS of the same run, after the lane's SIGNOFF PASS, and passed whole::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 231 of the die's 1152 windows
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS ars_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    signoff: both levels and every project check passed

The shift-mode slew of the scan enable over lane 1's return registers, which
failed a timing run of the layout before it at 0.336 ns against 0.32 ns, is
inside the limit once the tree keeps its buffer sizes (commit a4bdc67).

==========================  ======================
Figure                      Run 6
==========================  ======================
Setup slack, SS             +27.8 ps
Hold slack, SS / TT / FF    +37.4 / +21.5 / +8.8 ps
Clock skew, latency, slew   41.3 ps, 340 ps, 29.0 ps
Static drop, VDD / VSS      1.19% / 1.50%
Power, workload             490.6 mW (4.29 W/mm2)
Die area                    114,308 um2
Placed cells (own)          15,024
Synthesized cells           7,432
Cells, all levels           141,651
SLVT share                  10.1%
Line / branch coverage      99.6% / 98.5%
==========================  ======================

The project checks of the same run: both route gates, equivalence of both
final netlists, the feed points, SLVT share, scan flush through all 68
chains, the four-state reset runs, latency (15 cycles in both runs), flat
timing (setup +41.6 ps at SS, hold +6.2 ps at FF, both modes) and the
forecast report, all passing.

Not shown by this run: the DRC deck sampled 231 of 1,152 windows, the SRAMs
are black boxes in DRC and LVS with typical-only timing views, and each
lane's current is drawn at the middle of its M6 straps in the IR analysis.

Run 7, first release 1.0 run
============================

The first ``make -j3 signoff SIGNOFF_ARGS=--release`` started at 15:21 on a
fresh clone of commit 7a1367f with an empty build folder. A first start with
both ``--record`` and ``--release`` was refused by the sign-off command,
which compares a release's figures with the record and writes the record
only in a run of its own. The lane passed whole under the release bars (29
checks, the record among them). The top failed one check::

    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 2073.3, recorded as 2119.8 (within 42.4)
            fail setup_slack_ns: 0.041924, recorded as 0.027841 (within 0.0138)
    SIGNOFF FAIL ars_top (not signed off): 29 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, faults

The top's netlist was not that of the frozen release. Its synthesis counted
7,585 cells against 7,438, because it ran beside the lane's layout and
found no lane timing view. The Makefile named the lane's slow view through
a wildcard, which a serial build (the frozen release run) expands after the
lane has written it, and a parallel build before. The top then sized its
paths into the lanes without their timing. Every other check of the top
passed on that netlist.

The top's synthesis and its fast corner now name the routed lane's views as
prerequisites (commit c9162dd), so the order of a parallel build no longer
changes the top. The run was stopped there and started again on that commit.

==========================  ================  ================
Figure                      Run 6 (frozen)    Run 7
==========================  ================  ================
Synthesized cells           7,432             7,579
Cell area                   2,119.8 um2       2,073.3 um2
Setup slack, SS             +27.8 ps          +41.9 ps
Hold slack, FF              +8.8 ps           +10.2 ps
Power, workload             490.6 mW          490.4 mW
==========================  ================  ================

Run 8, release 1.0
==================

The release 1.0 run (``make -j3 signoff SIGNOFF_ARGS=--release`` on a fresh
clone of commit c9162dd, empty build folder) synthesized the top against
the lane's slow view, 7,438 cells as in the frozen release, and its DEF came
out byte for byte as in run 6. Under the release bars it passed whole::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS ars_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Its figures are those of run 6: setup +27.8 ps, hold +37.4 / +21.5 / +8.8 ps
at SS / TT / FF, drop 1.19% VDD and 1.50% VSS, 490.6 mW, 15,024 placed
cells, 7,432 synthesized cells in the sign-off command's count. The same
run's ECO of the top passed its own sign-off (kit-update ECO report).
