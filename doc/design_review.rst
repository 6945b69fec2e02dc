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
