.. ============================================================================
.. flat_timing.rst : routed timing across the hierarchy, results
.. ============================================================================

==============================
Flat timing
==============================

The sign-off command times the top against the lane's Liberty views, so the
paths inside a lane and the real clock arrival at its registers are never
seen together. ``make check-flat`` closes that gap on the routed layouts. It
extracts each level's final database with the platform's RC rules into
``build/flat/``, links the top's final netlist to the lane's, and reads the
top's parasitics and the lane's for each of ``u_lane0`` to ``u_lane3``. The
flat design is timed with the top's constraints in modes ``func`` and
``shift``, at SS for setup and hold and at FF for hold, one session each,
with propagated clocks. The lane alone, with its own constraints and the same
parasitics, is timed in the same four sessions to give the reference for hold
inside a lane. The check fails on negative slack, on a missing input, on any
driver left without parasitics and on a session that gives no verdict.

1. Inputs
=========

The check read the following files.

==========================  ==================================================
Input                       Source
==========================  ==================================================
lane netlist                ``build/ars_lane/final.v``
top netlist                 ``build/ars_top/final.v``, fillers and taps linked
                            as empty cells
parasitics                  ``build/flat/ars_lane_{SS,FF}.spef`` (42,332 nets)
                            and ``build/flat/ars_top_{SS,FF}.spef`` (14,918
                            nets), from ``10_final.odb`` of each level
constraints                 the top's, and the lane's for the lane alone
cell and SRAM views         every Vt of the corner, the three SRAM views
==========================  ==================================================

The RC rules hold one process model, so both corners read the same wires. The
top's constraints derate only the top's SRAMs, so the flat sessions give the
lanes' SRAMs the same doubled derate that the lane's own constraints apply.

2. Results
==========

Every session met. The worst paths are given in the following table, with
the hold inside a lane flat and alone.

=========  ========  ========  ===================  =====================
Session    Setup     Hold      Hold inside a lane   Hold inside, alone
=========  ========  ========  ===================  =====================
func SS    16.0 ps   16.8 ps   26.7 ps              26.7 ps
func FF    ``-``     6.4 ps    9.9 ps               9.9 ps
shift SS   5607 ps   16.8 ps   26.7 ps              26.7 ps
shift FF   ``-``     6.4 ps    9.9 ps               9.9 ps
=========  ========  ========  ===================  =====================

The worst setup path in ``func`` lies inside ``u_lane2``, from
``u_row_select.tap_pixels[91]`` to ``u_interpolator.vprod[1][5][14]``, and
reads the same 16.0 ps as the lane alone. The worst hold at both corners is
the AHB input ``ahb_haddr[3]`` into ``u_ahb.access_addr[3]``. Inside a lane
the worst hold is a scan path between two ``cfg_rdata`` registers of one
leaf buffer (``u_lane0`` at FF, ``u_lane1`` at SS).

The top's own routed report, which times the lanes by their views, gave its
worst setup as 7.4 ps, from ``u_lane2`` to ``scan_out[33]``. Flat, the same
output reads 16.2 ps, because the view's clock-to-output arc of 368 ps puts
the data 9.4 ps later than the flat path through the lane's own tree and
registers. The top's worst hold at FF was 6.1 ps there and 6.4 ps flat.

3. Hold inside a lane
=====================

The lane repairs hold with 6 ps of margin for the loss that flat timing may
show inside it. Each of the about 13,700 hold endpoints of every lane was set
against the same endpoint alone. The endpoint counts below are over the four
lanes.

=========  ===========================  ==================================
Session    Endpoints under 20 ps alone  Worst loss flat
=========  ===========================  ==================================
func SS    none                         ``-``
func FF    3,308                        0.1 ps at ``u_lane3`` ``bank_pixels[302]/SI``
shift SS   none                         ``-``
shift FF   3,308                        0.1 ps at ``u_lane3`` ``bank_pixels[302]/SI``
=========  ===========================  ==================================

The clock tree inside a lane is common to launch and capture, so the longer
path from the top's root cancels in clock reconvergence pessimism removal, and
the loss stays within the margin. Over all endpoints the mean loss is 0.0 ps.

In mode ``func`` a few endpoints with ample slack read worse flat, by up to
36.6 ps at SS and 18.4 ps at FF. The worst at FF is ``u_lane2``
``u_interpolator.hprod[4][17]``, with 95.9 ps left flat against 114.3 ps
alone. On that path the full adder ``_44426_`` gives its B to SN arc 14.7 ps
alone and -3.7 ps flat, with the same input slew and load. The flat session
applies a multi-input switching reduction to the adder's early delay, and the
lane alone does not. The arrival windows at the adder's inputs are wider flat
(87.6 ps at B alone, 97.5 ps flat), because the longer clock path carries the
derate, which is the likely reason that the inputs count as switching
together. Mode ``shift`` shows no such change.

4. Failing runs
===============

Three damaged inputs, kept under ``build/flat/bad/``, each failed the check.

===============================  ==============================================
Input                            Verdict
===============================  ==============================================
top constraints at 660 ps        ``flat func SS: FAIL, setup WNS -13.0 ps`` on
                                 the ``vprod`` path above, exit 2
lane netlist missing             ``flat timing: not run, build/flat/bad/absent.v
                                 is missing``, exit 2
placed lane database in place    extraction refused the unrouted lane, and each
of the routed one                session failed as ``not run``, its lane SPEF
                                 missing, exit 2
===============================  ==============================================

5. Wall time
============

The whole check took 38 s to 48 s over its runs, with two extractions of
about 1.5 s each and eight timing sessions of 2 to 9 s. The flat sessions
link about 370,000 cells, fillers included.

6. Not covered
==============

- The typical corner, at which the top is not closed.
- 249 drivers have no parasitics, all full-adder outputs CON and SN (61 in
  each lane and 5 at the top), although the SPEF files hold their nets. The
  same drivers are bare in the lane alone.
- The late kit update's RC rules, which the lane's own routed reports use.
- Crosstalk, since coupling capacitance is read as grounded.
- Port budgets count from the register nearest the mean clock arrival. Flat,
  that mean includes the lanes' registers, so port paths read against another
  reference than at sign-off.
- Whether sign-off applies the multi-input switching reduction of
  section 3 was not checked.
