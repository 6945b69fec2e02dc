.. ============================================================================
.. lane_signoff.rst : whole sign-off runs of the routed lane
.. ============================================================================

=====================
Lane sign-off
=====================

Two whole sign-off runs read the routed lane of run 3 of the routing record
(build/ars_lane, rebuilt by ``make lane-final`` from the committed scripts).

Run 1
=====

The first run, at commit bb4613d, passed every check but gate-level simulation. All 18
gate-level items failed at the first edge from a random start state, on an
assertion of the top's row scheduler that the lane's testbench simulates as
RTL::

    fail synth/test=workload: fails from seed3, ones: %Error:
    ars_row_sched.sv:159: Assertion failed in ars_tb.dut.u_row_sched

The assertion was judged while the synchronized reset was still random,
before the reset had acted. It now also requires the raw reset pin to be high,
which the testbench holds low from time zero (commit edbb974). The record
check had no runs/signoff.csv to compare with.

Run 2
=====

The second run started at 01:03 on commit edbb974 with ``--record``, on the
same layout, and gave the verdict below in 20 minutes on 4 cores::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 176 windows
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ars_lane: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The main figures are in the following table, and all of them are in
runs/signoff.csv.

==========================  ============
Figure                      Run 2
==========================  ============
Setup slack                 +20.8 ps
Hold slack                  +9.6 ps
Die area                    16,498 um2
Core area                   15,940 um2
Cell area                   6,122 um2
Synthesized cells           33,605
Wire length                 243,070 um
Power, workload             115.8 mW
==========================  ============

Notes of the run that limit what it shows: the DRC deck sampled 36 of 176
windows, the SRAMs are black boxes in DRC and LVS and have typical-only
timing views, and the IR drop is static with ideal supplies on the lane's M6
pins. The lane is signed off at its own level only, and the top has not yet
passed a whole run.

Run 3
=====

The lane's GDS had been streamed again from the same layout, with a new time
stamp, so the top's levels check found no lane run on that file (top sign-off
record, run 3). The streaming now writes no time stamps (commit 1e33832). The
third run started at 04:19 on commit b74e065 with
``--record``, on the same layout (the DEF's checksum is that of run 2), and
passed in 18 minutes on 5 cores::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ars_lane: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures equal those of run 2: setup +20.8 ps, hold +9.6 ps at FF, static
drop 0.95% against the lane's 1.0%, 115.8 mW, line coverage 99.6% and branch
coverage 97.6%.

Run 4
=====

The first run of ``make signoff SIGNOFF_ARGS=--record`` for the frozen release
started at 07:13 on a fresh clone of commit 0f28a5b, with the flow on the
installed kit, the setup margin of 60 ps and the top's gather stages. The lane
failed its drop alone, and the run was stopped before the top::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.0779 % (at most 1), 7.54 mV at clkbuf_sram5251 (65.07, 40.23)
    SIGNOFF FAIL ars_lane (not signed off): 27 passed; failed: ir

Its timing passed: setup +38.9 ps at SS, hold +21.4, +12.7 and +6.9 ps at SS,
TT and FF.

The drop's map showed the rails at y = 40.23 um falling from 0.6982 V at the
left end of the channel between banks 4 and 5 to 0.6925 V at its right end.
The channel's rows run from 59.88 to 65.88 um, and the M5 straps of VDD stood
at 60.48 and 65.88 um, so the second one lay on bank 5's halo and never met
the rails. The rails were fed from one end, and the SRAM clock buffer at the
far end drew its current through 5 um of rail. The M5 straps now repeat five
times in the bank pairs' pitch of 24.72 um, at 4.944 um, with an offset that
puts a strap of each net in the middle of every channel's rows (commit
4247083). A run of the power and drop checks alone on the new lane read
0.84% on VDD and 0.77% on VSS at 116.2 mW.

==========================  ============  ============
Figure                      Run 4         After
==========================  ============  ============
Drop, VDD                   1.08%         0.84%
Drop, VSS                   0.84%         0.77%
Power, workload             116 mW        116.2 mW
==========================  ============  ============

Run 5, frozen release
=====================

The second run of ``make signoff SIGNOFF_ARGS=--record`` started at 07:43 on a
fresh clone of commit 4247083 with an empty build folder, and ended in 64
minutes with both levels and every project check passing. Its lane part
passed whole::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS ars_lane: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==========================  ======================
Figure                      Run 5
==========================  ======================
Setup slack, SS             +47.5 ps
Hold slack, SS / TT / FF    +19.8 / +11.9 / +8.4 ps
Static drop, VDD / VSS      0.84% / 0.77%
Power, workload             116.2 mW
Die area                    16,498 um2
Placed cells                40,786
Synthesized cells           33,573
SLVT share                  29.6%
Line / branch coverage      99.6% / 97.6%
==========================  ======================

Not shown by this run: the DRC deck sampled 36 of 176 windows, and the SRAMs
are black boxes in DRC and LVS with typical-only timing views.

Run 6, release 1.0
==================

The release 1.0 run (``make -j3 signoff SIGNOFF_ARGS=--release`` on a fresh
clone of commit c9162dd, empty build folder) rebuilt the lane, whose DEF came
out byte for byte as in run 5, and judged it under the release bars, which
add the comparison with the record::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS ars_lane: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its figures are those of run 5 to the last digit: setup +47.5 ps at SS, hold
+19.8 / +11.9 / +8.4 ps at SS / TT / FF, drop 0.84% VDD, 116.2 mW, 40,786
placed cells. The same run's ECO of this lane passed its own sign-off
(kit-update ECO report). An earlier start of the release run at commit
7a1367f passed the lane in the same way and stopped at the top (top
sign-off record, run 7).
