.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

==============================
Design Review of the Plan
==============================

1. Scope
========

The plan was reviewed against the requirements by reviewers who had no part in
it. Each finding is a failing case worked through the plan. A second set of
cases, found by reading the plan and the requirements, was taken after the
first. No requirement was eased by any fix.

2. Findings
===========

The findings, their fixes and the test or run that covers each are listed in
the following table. Testbench runs are named as ``+test=NAME`` of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With ``S2 <= row_start ? P : S2 + S1 + C`` a segment-0 delta is dropped
       by the load and never reaches any pixel.
     - high
     - ``S2 <= (row_start ? P : S2) + (row_start ? 0 : S1) + C``, one
       three-input add (specification 4.3).
     - ``extremes`` (distinct non-zero segment-0 deltas on every lane)
   * - A2
     - Lanes holding their own pending row start let one row's correction
       reads meet the next row's on the single-port table.
     - high
     - Rows start on a 16-cycle grid from the top, lanes start a fixed 16
       edges after ``row_go``, reads carry the segment and go to one lane each,
       two-entry delta queue (specification 5.2, 5.3).
     - ``workload`` and ``slow_slice``, with the slot assertion in the
       correction sequencer
   * - A3
     - A three-word window cannot turn a row boundary in one cycle, so every
       row loses a cycle and throughput reads 3.996.
     - medium
     - Five words per bank, next row's words fetched during the previous
       row's last pixels (specification 4.5).
     - ``workload`` (``pixels_per_cycle`` of 4.0 across row boundaries)
   * - A4
     - ``n-TAPS/2+1 .. n+TAPS/2`` gives four taps at ``TAPS`` = 5.
     - medium
     - ``n-floor((TAPS-1)/2) .. n+ceil((TAPS-1)/2)``, row sets of at most
       ``TAPS+3`` (specification 4.4).
     - reference model tests at 4, 5 and 6 taps
   * - A5
     - 32-bit writes into 64-bit table words overwrite the other half, and
       the kit's SRAM models OR a write into the old word.
     - medium
     - Staging register for the low half, capture register for reads
       (interface 5.3), own SRAM models.
     - ``ahb``; gate simulation with the project's SRAM models
   * - B1
     - A write captured just before a core reset is replayed by the freshly
       reset core side.
     - high
     - Core reset synchronized into ``hclk`` clears the fabric half, which
       answers ERROR; the core side waits for the request to be low
       (interface 6).
     - ``reset_core``, ``reset_min``
   * - B2
     - Same case as A1, seen from the limits.
     - high
     - As A1.
     - As A1
   * - B3
     - At 2 mrad the end lanes need rows about 7 apart, and a renderer that
       keeps slices within 3 rows deadlocks the lockstep.
     - high
     - Independent slices, renderer must allow a lead of 8 rows (interface 3).
     - ``slow_slice`` at +2 and -2 mrad
   * - B4
     - 904-column rows at scale 1.125 make slot reads of consecutive rows meet,
       and 1,024 columns wrap the word address.
     - medium
     - ``COLS`` a multiple of 16, at most 896; ``SWATH_ERR`` outside the swath
       (specification 3, 4.4).
     - ``extremes`` (896 columns back to back at 1.125), ``errors``
   * - B5
     - A coefficient write just after ``ENABLE`` is cleared meets the
       interpolator's reads; correction writes after a swap request land in
       the table about to become active.
     - medium
     - ``BUSY`` and ``COMMIT_PENDING`` gate the accesses with ERROR
       (interface 5.1).
     - ``ahb``
   * - C1
     - A top outline sized from the lanes' cells flat reads 96% once the lanes
       are counted at their outlines.
     - high
     - Top core sized at 62% with each lane at its full outline, spine
       floorplan (specification 7.2, 8.2).
     - floorplan check at both levels, top placement
   * - C2
     - One source point per bump at 50 um reads 2.7% drop at the top.
     - high
     - Source points along the straps under each 16 um pad; 40 um pitch if
       the workload needs it. At the workload's 4.3 W/mm2 the top needed
       dense M7 to M9 straps as well (specification 7.3); the 50 um pitch
       was kept.
     - sign-off ``ir`` at the top: 1.19% on VDD, 1.50% on VSS (run record
       "Top IR drop")
   * - C3
     - Flat hold is a few picoseconds worse than the lane alone.
     - medium
     - The lane repairs hold with 6 ps of margin (specification 8.1).
     - flat timing check (``make check-flat``): hold inside a lane within
       0.1 ps of the lane alone near a miss
   * - C4
     - The locked cell ceilings are twice the estimates, past the machine's
       sign-off capacity.
     - medium
     - No change to the limits; ``TAPS`` chosen at the first synthesis, counts
       recorded; latency measured by an own test.
     - trial synthesis record in runs/
   * - D1
     - ``src_ready`` showed 1 in the cycle the core reset asserted, and the
       beat was lost.
     - high
     - ``src_ready`` is the ready flop gated by the reset flop (specification
       5.1).
     - ``reset_core`` (every accepted beat counted)
   * - D2
     - The kit update bans the SLVT full adder, and the interpolator had no
       margin for the slower LVT one.
     - medium
     - Each level's placed and routed layout is also timed as a forecast
       with the update's capacitance and barred cells, and the setup margin of
       repair is taken from it (specification 8.3).
     - the forecast of each level (``make check-forecast``), recorded in
       runs/
   * - R1
     - A lane cannot know which rows an output row needs before it starts, so
       a correction or curvature beyond the taps reads a missing or released
       row.
     - high
     - Per-lane ``ROW_LO`` and ``ROW_HI`` set the row set for readiness and
       release; a tap outside it sets ``ROW_ERR`` (specification 4.4).
     - ``errors`` (span too small), ``extremes``
   * - R2
     - A strip can start with half-written parameters or the previous strip's
       corrections.
     - high
     - One commit for geometry, lane parameters and the correction table; the
       strip's first row waits for it, shadow writes return ERROR while it is
       pending (specification 6.2).
     - ``strips``, ``ahb``
   * - R3
     - After a core reset the slices can restart at different strips, and the
       lanes then merge two strips.
     - high
     - ``src_ready`` stays 0 until ``ENABLE``; the renderer restarts every
       slice at the same strip; the lane discards beats until a strip start
       (interface 3).
     - ``reset_core``
   * - R4
     - Asynchronous reset assertion reaches synchronous-reset flops untimed
       and can corrupt a write entering the core.
     - high
     - Both assertion and release are synchronized in each clock domain
       (specification 2.2).
     - ``reset_min``; sign-off crossings check (passed at the lane)
   * - R5
     - An AHB write in the first cycle after ``hresetn`` rises is lost with an
       OKAY response.
     - medium
     - An address phase seen while the internal reset is still asserted is
       answered with ERROR once it ends (interface 6).
     - ``reset_fabric``
   * - E1
     - The frozen release was built with the kit update's cell list and
       capacitance, so its database held no barred instance and the ECO would
       have had nothing to replace.
     - high
     - The frozen flow loads nothing of the update; the update appears only in
       the forecast and in the ECO (specification 8.3).
     - the frozen build on the installed kit and its forecast counts of
       barred instances
   * - E2
     - The lanes' marker comparison and the configuration read-back gathered
       all four lanes in one cycle across the top, and the placed forecast
       missed by 31.9 ps on them.
     - medium
     - A register stage in each gather, with the status flag's and the
       read-back's timing restated (specification 5.1 and 5.4).
     - the top's placed forecast; ``errors`` and ``ahb``

3. Review of the register change
================================

The specification of release 1.1 (interface 5.2, 5.4 and 6, specification
8.4) and its ECO plan were read by a reviewer who had no part in them, working
cases through the RTL patch, the scheduler and the bridge. The testbench's
author, who wrote the checks from the specification alone, found the last
five. The findings, their fixes and the test or run that covers each are
listed in the following table. The RTL patch held in every timing case
worked, and no finding changed it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - A clock gate for the counter left with its test enable low breaks the
       chain in shift, and a register hung on a gated leaf (such as the
       gated clock of ``access_rdata``) counts almost never.
     - high
     - The reference gives the counter no clock gate. The new registers take
       the nearest leaf net that no clock gate drives (``clknet_leaf_*_clk``)
       and join the ``clk`` chains (specification 8.4).
     - ``status clock`` lines of the ECO log; scan flush of release 1.1
       (check-status-top); ``wrap``
   * - S2
     - The frozen check keeps placement and clock tree, so the removed cells
       and the new registers fail it with no ``except`` list.
     - medium
     - The patch script writes the 53 names (8 registers, 45 removed cells),
       the sign-off file lists them with one reason, and
       ``make check-status-except`` fails when the two differ.
     - sign-off ``frozen``; check-status-except, shown failing on a list one
       name short
   * - S3
     - Matching nets on random values can take a wrong net: the carry into
       ``strips[7]`` is 1 on one value in 256 and can read all zero, equal to
       an unrelated decode, so ``STRIPS`` would never reach 128.
     - medium
     - A net that reads a new register, or that is 1 or 0 on fewer than 256
       of 4,096 values, is never matched. Every end point of the patched
       database is compared with the reference before the layout, and the
       final netlist is proved equal to the patched RTL.
     - logic patch's own comparison, shown failing on a patch with one cell
       left out; sign-off ``equiv``; equiv-status; ``wrap``
   * - S4
     - The bench's patch was still empty, so the release 1.1 bench would not
       see a counter that never counts.
     - medium
     - The bench checks every ``STATUS`` read against the strips sent, a
       sweep of reads around the strip start and the wrap at 256.
     - ``strips``, ``ahb``, ``errors``, ``reset_core``, ``reset_fabric``,
       ``reset_min``, ``wrap``
   * - S5
     - Software cannot tell release 1.0 from 1.1 by a register: ``ID`` stays
       ``0x41525301``, and both read 0 in the new bits before the first strip.
     - medium
     - None. The change is limited to the two ``STATUS`` fields, and a new
       ``ID`` would be a further change of function. The release is told by
       the hand-off (integration notes, section 6). It stays listed as open.
     - none
   * - S6
     - The row on a ``STATUS`` read that meets a strip start said that every
       field is taken at the decode edge, but ``BUSY`` lags by one edge.
     - low
     - The row names ``BUSY`` as the exception (interface 5.4).
     - ``ahb``
   * - S7
     - "The first pixel leaves later, by the latency of section 4" reads as
       15 edges, but the pixel leaves at ``g + 38``.
     - low
     - The edge is given (interface 5.2).
     - ``strips`` (the sweep takes ``g`` from the first pixel)
   * - S8
     - Specification 5.2 said the table swap and the fall of
       ``COMMIT_PENDING`` come with ``row_go_strip``, which reads as edge
       ``g``, against ``g - 1`` in the interface.
     - low
     - Specification 5.2 gives edge ``g - 1``.
     - ``strips``
   * - S9
     - "A read decoded at ``g`` or later returns ``COMMIT_PENDING`` = 0" is
       false after the next commit.
     - low
     - The row says "up to the next commit".
     - ``strips``
   * - S10
     - ``LIVE_TABLE`` is undefined when no strip runs.
     - low
     - Before the first strip it reads 0 and the first strip reads macro 1
       (interface 5.2).
     - ``ahb``, ``reset_core``
   * - S11
     - The lane timing table pointed to section 6.3 for the correction
       capture, which is in section 5.3 (also in release 1.0).
     - low
     - Reference corrected.
     - none

4. Review of the speed grade
============================

The plan of the 1.6 GHz speed grade (specification 8.5) was read by one
reviewer against the requirements and the grade's two limits files, with the
budgets recomputed at 0.625 ns. The findings, their fixes and the test or run
that covers each are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A stage has (0.625 - 0.020) / 1.05 = 0.576 ns at 0.625 ns, against
       0.637 ns at 1.45 GHz, and after the update the full adder and half
       adder have no SLVT cell and one drive. The 15-cycle latency may not
       hold by retiming alone.
     - high
     - The trial lists the worst slack of every stage on the chain from the
       line-buffer read to the lane's output at 0.625 ns. The latency is
       never lengthened. If three different attempts do not close, the best
       period reached stands as the open figure.
     - run record of the grade's trial; stage-slack report of the routed
       lane. The stages close without an RTL change, and edges 8 to 11 keep
       190 ps or more.
   * - G2
     - The plan's spine of about 88 um and its top core figures predate the
       fixed outline, in which only 69 um stand above the 109.620 um lanes.
     - medium
     - The grade's top keeps release 1.0's outline, and every register or
       buffer that the grade adds at the top must fit in the 69 um spine.
     - floorplan check and utilization script on the grade's top (61.96%,
       spine 64.8 um of rows); the top's placement
   * - G3
     - At 0.625 ns the bench's two clocks are phase-locked
       (2.5 / 0.625 = 4), so the crossing and reset runs see one alignment
       only.
     - medium
     - ``errors``, ``ahb``, ``reset_core``, ``reset_fabric`` and
       ``reset_min`` also run at 0.627 ns.
     - those runs at 0.627 ns in the grade's sign-off benches, split over the
       lane's and the top's bench because a bench holds at most twelve runs.
       ``strips`` failed its ``STATUS`` sweep at 0.625 ns for the same phase
       lock, which G5 covers.
   * - G4
     - A bump pitch of 40 um would change the chip's bump map and break the
       drop-in. Release 1.1's worst rails of 0.84% and 1.52% scale to about
       0.93% and 1.68%.
     - low
     - The grade keeps release 1.1's feed points and bump pitch, and any IR
       margin is found inside the block.
     - sign-off ``ir`` of both grade levels (lane 0.93% and 0.84%, top
       1.32% and 1.66%); feed-point check
   * - G5
     - The ``strips`` run's ``STATUS`` sweep releases each strip's rows on
       the design's 16-cycle grid and aims its reads by choosing among the
       next 32 grid points. At 0.625 ns a grid step is 10 ns, exactly four
       fabric periods, so every candidate puts the fabric edge at one phase
       of the core cycle. The latest read that showed the old fields and the
       earliest that showed the new ones were 2.5 ns apart, and the run
       failed with no read decoded at edge ``g - 1`` or ``g``, whatever the
       design. G3 named the AHB, error and reset runs as the crossing runs
       and missed this one.
     - high
     - A bench patch of the grade's own (eco/grade_tb.patch) moves the
       fabric clock's phase before each aimed read, with every check of
       release 1.1's bench unchanged, and the run stays at 0.625 ns.
     - ``strips`` at 0.625 ns in the top's sign-off bench (old fields up to
       -7.749 ns from edge ``g``, new from -7.499 ns, reads decoded at
       ``g - 1`` 7 and 6 and at ``g`` 6 and 5 into tables 0 and 1);
       ``strips`` at 0.627 ns in both grade benches; make grade-variants,
       in which the run fails on RTL whose fields switch one core edge late
       and on RTL whose fields switch one edge early

5. Review of the grade's bench patch
====================================

The grade's bench patch was read line by line against release 1.1's patched
bench by one reviewer who had not written it. The reviewer built both
benches and ran all ten runs at 0.625, 0.627 and 0.689 ns on each, the
``strips`` run on both RTL variants at all three periods, and instrumented
copies. The other 27 runs printed the same output on both benches, and no
check of release 1.1's bench was found weakened, narrowed or skipped. The
shortest fabric cycle measured was 2.5000 ns and the shortest high phase
1.2500 ns. The findings and their fixes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - B1
     - Each aim was taken from the predicted edge ``g``, which lies on the
       core clock's whole-picosecond grid, so the moved fabric edges met core
       edges (5,404 times at 0.625 ns, 51 at 0.627 ns and 52 at 0.689 ns).
       Two sweep reads were sampled on a core edge, one of them the read
       that set the divide, so the simulator's event order decided them.
       Release 1.1's bench keeps every fabric edge on an odd half
       picosecond, and no fabric edge meets a core edge there.
     - medium
     - The aim is put on an odd half picosecond before the move.
     - ``strips`` at 0.625 ns (old fields up to -7.749 ns, new from
       -7.499 ns); the reviewer's count with the same line gave no meeting
       edge at any of the three periods
   * - B2
     - The move checked only that the clock was high and no stretch was
       pending. A stretch of 0.0 looked like no move, and nothing checked
       that the bus was idle or the resets released. None of this could be
       reached from the one caller.
     - low
     - A flag marks a pending move. The move fails the run when the clock is
       low, a move is pending, the bus is busy or a reset is asserted, and
       then leaves the clock alone.
     - a copy of the bench that moves the clock twice in a cycle fails the
       ``strips`` run on every move
   * - B3
     - Nothing reported a read whose address phase missed its aim.
     - low
     - The sweep fails a read whose recorded address-phase edge is more
       than 0.1 ps from its aim.
     - a copy of the bench without the move fails the ``strips`` run on
       every aimed read
   * - B4
     - The bench README and a comment placed the move at the falling edge
       before the release, and the comment on the read's margin was unclear.
     - low
     - Both say that the clock moves once a strip, at the first falling
       edge after the bus has drained, and that the aim is taken from the
       predicted edge ``g``.
     - none (wording)


6. Review of the spare-cell plan
================================

The plan of release 1.3 (specification 8.6) was read by one reviewer against
release 1.1's change, the scan rules of section 2 and the top's floorplan.
The findings, their fixes and the test or run that covers each are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - Release 1.1's read logic holds ``0x41525301`` as constants. A logic
       patch that takes the tie cells as constants copies only the cones
       whose value changes, so ``0x41525303`` rebuilds bit 1 alone, and its
       partner tie cell, which drives nothing, is never placed. Only
       ``0x41525301`` would then be reachable in metal.
     - high
     - The logic patch takes the sixteen tie outputs as free inputs
       (``--free-cell``), rebuilds the read logic of all eight bits and
       places both cells of every pair side by side. A test flips each
       bit's connection in a copy of the final netlist and reads ``ID``
       through the bus.
     - make spare-flip on release 1.3's final netlist (0x41525303 unflipped,
       each of the eight single flips read as expected); the top's sign-off
       bench with the new value; the patch without the option rebuilds bit 1
       alone and adds one cell
   * - H2
     - The spine's core is 64.8 um high, so a 30 um grid gives two rows of
       groups in it, and the worst spine point sees 2 groups (4 flip-flops)
       within 50 um, against the 8 registers and 60 gates of release 1.1's
       change. A pitch check would pass while the capacity fails.
     - high
     - Dense blocks beside the logic that changes: at the top the register
       file with the bridge's core half (twice release 1.1's change by
       kind, within 20 um of its registers) and the scheduler with the
       correction sequencer, in the lane its control. The spare check
       counts flip-flops and gates by kind within each block's distance.
     - make check-spare-ars_top and check-spare-ars_lane (make
       check-spare-bad fails a block short of one kind); the trial
   * - H3
     - One XOR2, one AND2 and one AO21 per group run out within reach, so
       part of the ``STRIPS`` carry chain would come from groups 30 to 80 um
       away. A 50 um net at SS with the update's capacitance slows an LVT
       XOR2 stage by about 50 ps, and release 1.1's worst top path ends at
       ``u_regs.strips[7]`` with about 40 ps.
     - high
     - The dense block of H2, and a trial before release that builds
       release 1.1's counter and read terms again from spares alone on a
       copy of release 1.3's routed top, joins them in metal, times the copy
       at SS and FF with the update's capacitance and judges it with the
       ``[frozen]`` keep of the base layers.
     - make spare-trial and its run record: on the released layout 111
       spares, all from the ``regs`` block within 12.8 um, setup +40.8 ps at
       SS and hold +12.5 ps at FF, bench and base-layer keep pass. The first
       trial found the block short of 11 cells, and the blocks were sized
       again from it.
   * - H4
     - The top's ``[frozen]`` placement keep fails on any start cell that is
       removed, and the logic patch removes the cells that drove only a
       replaced next state. The plan excepted only the spares.
     - medium
     - The top's sign-off file excepts by name the 59 cells that the patch
       removes, and make check-spare-except compares the list with the
       patch's own.
     - the ``frozen`` check of ``ars_top-spare``; check-spare-except
   * - H5
     - Section 2 put every flop but the reset synchronizers on a chain, and
       the floorplan check fails on any scan flop on no chain, while the
       grid alone adds about 84 unchained spare flip-flops at the top. The
       name pattern gave a group's two flip-flops one name.
     - low
     - Section 2 and the chain checks exempt unused spares by name
       (``spare_*``), and every spare name carries its group and an index.
     - the floorplan and scan checks of release 1.3 (38 spare flip-flops in
       the lane and 150 at the top on no chain, every chain flushed); the
       old check fails on the same files
