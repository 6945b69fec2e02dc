.. ============================================================================
.. integration.rst : notes for chip integration of the resampler
.. ============================================================================

=============================================
Anamorphic Reference Resampler: Integration
=============================================

1. Instances
============

The ASIC carries six resamplers, one per sensor swath group, ahead of its defect
comparators. Each is one ``ars_top``, delivered as a hardened block with its
four lanes inside. The block has its own clock tree from ``clk`` and ``hclk`` and
its own reset synchronizers, so it needs only the two clocks, the two resets
and the static test controls at its north edge.

2. Connections
==============

The renderer connects to the west edge and must follow the slice protocol of
the interface specification, section 3. It must let any slice lead another by
up to 8 source rows. This lead suffices while ``B(j) + ROW_HI`` (specification,
section 4.4) differs by at most 7 between any two lanes at every output row.
After a core reset the renderer must restart all four slices at the same strip.
The comparator connects to the east edge, takes every
``dst_valid`` cycle and aligns the four pixels of a cycle by position, because
they come from the same output column of the four lanes. The AHB-Lite slave
sits on the 400 MHz fabric and answers ERROR on every access while the core is
in reset.

3. Clocks and resets
====================

``clk`` and ``hclk`` are asynchronous and need no phase relation. Each reset
must stay asserted for at least 32 ``clk`` cycles and at least 4 ``hclk``
periods. ``test_mode`` must be 0 in functional operation. In scan shift both
clocks run at 100 MHz with ``test_mode`` and ``scan_en`` at 1. The scan chains
are listed in the interface specification, section 1: 16 chains per lane and 4
of the top, one clock per chain.

4. Power
========

The block's grid ends on M9 and is fed from bumps with 16 um pads on a 25 um
checkerboard centred on the block, VDD and VSS alternating, so that each rail
has a bump every 50 um in x and y. The bump sites are those of the
specification, section 7.3; the chip's bump array must land a bump of the same
rail on each of them. The block draws 491 mW in the sustained workload
(4.3 W/mm2). Its share of the static IR-drop budget is 3% per rail, of which
1.0% inside each lane and 2.0% at the top.

5. Software sequence
====================

Configuration for each strip is written into the shadow registers and the
inactive correction table, then committed by ``CTRL.COMMIT``. The first row of
the next strip waits for the commit. Coefficient tables are written only while
``BUSY`` is 0, that is with ``ENABLE`` cleared and the pipeline drained.
Table words are written low word first and read low word first.

6. Views
========

The block comes in five releases. The frozen release is built and signed
off on the installed kit. Release 1.0 is the frozen release after the late
kit update's ECO, on the update's cell list and wire capacitance. Release 1.1
is release 1.0 with the ``STATUS`` fields ``LIVE_TABLE`` and ``STRIPS``
(interface specification, section 5.2) added by a functional ECO at the top,
and is the one to integrate with the updated kit at 1.45 GHz. Release 1.2 is
its speed grade at 1.6 GHz. The ports, pins, outline, grid and clock tree of
the first three are those of the frozen release, so they are interchangeable
in a floorplan. Their timing views differ, and release 1.1's
top differs from release 1.0's only inside the register block.

``make handoff`` collects the views in ``build/handoff``, under ``frozen``,
``eco`` (release 1.0) and ``release11``, one folder a level, as the following
table gives. Release 1.1 changes only the top, so ``release11`` holds the
top's views alone. Its lanes are release 1.0's, and their views are those
under ``eco/ars_lane``. The timing views are written one
corner a session from the routed database and its extraction, with the
constraints' port drivers left out, so that a view's clock-to-output arcs are
those of its own corner.

=========================  ====================================================
View                       Contents
=========================  ====================================================
``final.gds``              merged layout, SRAMs as empty cells
``LEVEL.lef``              abstract: outline, pins, and obstructions on the
                           routing layers
``LEVEL_SS.lib`` ... FF    timing view at SS, TT and FF, mode ``func``
``final.v``                routed netlist with scan
``LEVEL_SS.spef``, FF      parasitics of the routed database at SS and FF,
                           with the update's rules from release 1.0 on
``LEVEL_func.sdc``,        constraints of modes ``func`` and ``shift``
``LEVEL_shift.sdc``
=========================  ====================================================

In each release the top is built on the lane's abstract, timing views and
GDS of the same release, and those lane views are the partition release that
the top uses.

Release 1.3 is release 1.1 with spare cells at both levels and ``ID`` bits
7:0 set by tie cells (specification, section 8.6). It reads ``ID``
``0x41525303``, against ``0x41525301`` for releases 1.0 to 1.2, and is the one
to integrate where a later fix in the metal layers alone must stay possible.
Its ports, pins, outline, grid, clock tree and timing budgets are release
1.1's, and ``make handoff`` puts both levels' views under ``release13``.

A revision bit is changed in metal as follows. The bit's net leaves the
output pin of the tie cell that drives it and joins the output pin of its
partner, ``u_regs.u_revision.g_bit[i].u_high`` (``H``, tie-high) or ``u_low``
(``L``, tie-low), which stands next to it in the same row. The change is a
short wire on M1 and M2 across the pair, adds no cell and keeps every base
layer. Every such release must read a new ``ID``, so the revision bits count
the releases that share one set of base layers.

Spare cells for later fixes are named ``spare_*``, with their places in
``spares.txt`` of each level's build folder. Each group has its own tie-low
and tie-high cells, every spare input is tied and every output is open. A fix
takes a spare's inputs off its tie net and its output onto the net to drive,
in the metal layers alone. A spare flip-flop that a fix uses must then be
clocked from a leaf net of the clock tree and joined to a scan chain.

Release 1.2 has release 1.1's function. ``clk`` runs at 0.625 ns, while
``hclk`` stays at 400 MHz and scan shift at 100 MHz. The block is still
``ars_top`` with four ``ars_lane`` inside, and its outline, pins, bump sites
and feed points are release 1.1's, so it drops into release 1.1's place in
the floorplan and in the chip's bump map. Its sign-off names are
``ars_lane_1600`` and ``ars_top_1600`` (specification, section 8.5). Both
levels are implemented anew on the updated kit, so release 1.2 hands off the
lane as well as the top, and the lanes inside its top are its own.

``make handoff`` collects release 1.2's views under ``release12``, one folder
a level, with the contents of the table above, timed at 0.625 ns. Each of
its SDC files sets the core period to 625 ps and the spine's share of a lane
port path to 360 ps ahead of the level's constraints, so a lane port has
360 ps outside the lane in place of 400 ps. The top's ports keep the budgets
of the interface specification, section 2. The IR analysis of release 1.2
takes 3.31 mW per 256x32, 4.41 mW per 128x64 and 6.62 mW per 256x64 macro,
the estimates of the specification, section 8.2, scaled to 1.6 GHz. Its
power and drop are given in the specification, section 8.5.

7. Lane partition
=================

The lane is placed four times inside the top and is not an integration
object of its own. Its ports all lie on its north edge on M5, its supply pins
are its M6 straps, and the top's M7 straps join them. Every lane port is
registered next to its pin and has 400 ps of the core period outside the lane
(interface, section 7), which the top's spine stages are placed to meet.

8. Estimates
============

The SRAMs have typical timing views only, which every corner takes with a
10% derate, and they are black boxes in DRC and LVS. Paths into and out of
the SRAMs, the power of the SRAMs and the drop that it causes are therefore
estimates. The top is timed and checked on the lane's abstract and timing
views, not flat, except in the project's flat timing check, which reads both
routed netlists and their parasitics.

