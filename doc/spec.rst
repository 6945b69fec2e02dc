.. ============================================================================
.. spec.rst : resampler specification, floorplan and clocking
.. ============================================================================

======================================================
Anamorphic Reference Resampler (ARS): Specification
======================================================

1. Design
=========

The anamorphic reference resampler maps the rendered reference image of one
swath group onto the sensor grid. It applies separate x and y scales of 0.875 to
1.125, a rotation of up to 2 mrad that changes linearly across the slit, and
per-segment field corrections. Four identical lanes each produce one 10-bit
pixel per core cycle, so the block produces four pixels per cycle.

The block is built in two levels. The lane partition ``ars_lane`` is hardened
once and placed four times as ``u_lane0`` to ``u_lane3``. The top level
``ars_top`` registers the input slices, carries them to the lanes, merges the
lane outputs, reads the field corrections, schedules the rows and holds the
control registers behind an AHB-Lite slave.

The sizing parameter ``TAPS`` (taps per axis) is set in the package ``ars_pkg``
and is never overridden at an instance. The plan is 6. Every width and index
below is given for a general ``TAPS`` of 4 to 6, with the figures for 6 in
parentheses. The ports, registers and the behaviour seen at them are in the
interface specification. This document gives the function, the internal
organisation, the floorplan and the budgets.

The RTL is frozen. It stands as at commit edbb974, and the outlines of
section 7.4 are fixed with it. A later change to the RTL needs a reason from a
report, a review or a failing test, and is recorded with that reason. One such
change was made at the top, a register stage in each of the two gathers of
sections 5.1 and 5.4 (commit 0c295c5), for the kit update's forecast and the
review finding E2. The lane's RTL is unchanged since the freeze.

Release 1.1 adds two read-only fields to ``STATUS`` at the top, ``LIVE_TABLE``
and ``STRIPS`` (interface specification, section 5.2). It is taken as a
functional ECO on release 1.0's routed top (section 8.4). The RTL in the tree
stays release 1.0's, so that its databases still rebuild, and the change is a
patch that the build applies to a copy of the RTL.

Release 1.2 is a speed grade of release 1.1 at 1.6 GHz, implemented anew at
both levels from release 1.1's RTL (section 8.5).

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are listed in the following table.

============  ==========  ==========================  =============================================
Clock         Port        Period                      Domain
============  ==========  ==========================  =============================================
``clk``       ``clk``     0.689 ns (1.45 GHz)         lanes, spine registers, correction tables,
                                                      row scheduler, control registers
``hclk``      ``hclk``    2.5 ns (400 MHz)            AHB-Lite slave, fabric half of the bridge
shift         both        10 ns                       every scan chain, in mode ``shift``
============  ==========  ==========================  =============================================

The speed grade of release 1.2 runs ``clk`` at 0.625 ns (1.6 GHz), as
section 8.5 gives.

``clk`` and ``hclk`` are asynchronous. The register bridge of section 6.4 is the
only data crossing. The reset synchronizers of section 2.2 are the only other
crossings.

2.2 Resets
----------

There are two resets, ``rst_n`` for the core domain and ``hresetn`` for the
fabric domain, both active low. Each is sampled by a two-flop synchronizer in
its own clock domain, so that both its assertion and its release reach the logic
as a register output of that clock, except that the ``hresetn`` pin also stops
the bridge's request at once (section 5.4). Flops that a reset clears have a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. A reset asserted at the
port therefore takes effect in the logic two edges later, and the minimum reset
lengths of the interface specification include that delay.

The core reset is also sampled by a two-flop synchronizer on ``hclk``. Its output
clears the fabric half of the bridge and makes the AHB-Lite slave answer every
access with ERROR while the core is in reset.

The lane receives the synchronized core reset on its ``rst_n`` port and retimes
it through two flops before it fans out. With ``test_mode`` at 1 the
synchronizers are bypassed, so that the reset is controllable from the pins
during test.

2.3 Modes
---------

The timing modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are held at 1 by case analysis and both clocks run at 100 MHz.

Every flop is on a scan chain except the reset synchronizers. A chain never
mixes clocks. Each lane has 16 chains. The top has 4 chains of its own, on
scan bits 64 to 66 for ``clk`` and bit 67 for ``hclk``. The chains of one
clock differ in length by at most one flop, and no chain ends on the first
stage of a synchronizer. Every scan flop inverts from its scan input to its
output, so a chain of ``n`` flops inverts the shifted data ``n`` times. Clock
gates are ASAP7 ``ICGx1`` cells behind the wrapper ``ars_clock_gate``, with
the test enable tied to ``scan_en``. Synthesis infers further gates on enabled
registers, and their test enables are tied to ``scan_en`` when the flops are
swapped. Scan ports stand in the RTL of both levels, with the scan outputs
driven low until the chains are stitched.

3. Data flow
============

Each lane owns one input slice and one output pixel. The renderer writes the
source rows of the lane's 1,024-column swath into the lane's line buffer at two
pixels per cycle. The lane then produces one output pixel per cycle from a
``TAPS`` by ``TAPS`` source neighbourhood. All four lanes run in lockstep, so
the top merges their outputs onto one 40-bit bus with one valid.

A source row holds 1,024 pixels, delivered as 512 beats of two pixels. Source
rows belong to a strip and are numbered from 0 at the start of each strip. A
strip holds at most 2,048 source rows. An output row holds ``R`` pixels, where
``R`` (register field ``COLS``) is a multiple of 16 from 16 to 896. A strip has
``ROWS`` output rows, 1 to 4,095.

Each strip carries its own transform parameters, its own row span and its own
correction table. All of them are written into shadow registers and an
inactive table, committed together by one register write, and made active at
the strip's first output row (section 6.2).

4. Lane
=======

4.1 Units
---------

The lane contains the units in the following table, in data-flow order.

=====================  ========================  ===================================================
Unit                   Module                    Contents
=====================  ========================  ===================================================
Port registers         ``ars_lane``              input skid buffer of the slice, registers on every
                                                 other input and output next to the pins
Write packer           ``ars_lane_writer``       packs two beats into one 32-bit word, writes the
                                                 bank that the bank map gives the current row
Line buffer            ``ars_line_buffer``       twelve ``ars_sram_256x32`` banks
                                                 (``fakeram7_256x32``), one source row each
Bank map               ``ars_bank_map``          bank states, allocation, release, row readiness
                                                 and the slot-to-bank table of each output row
Lane control           ``ars_lane_ctrl``         shadow and active configuration, configuration
                                                 bus, row start delay, row counters, row-rate
                                                 accumulators, delta queue, error flags
Position generators    ``ars_position_gen``      one per axis, two-stage accumulators (4.3)
Coefficient tables     ``ars_coef_table``        two ``ars_sram_128x64`` (``fakeram7_128x64``),
                                                 one per axis
Fetch and window       ``ars_window``            word fetch, a window of five words per bank,
                                                 column shift and row select (4.5)
Interpolator           ``ars_interpolator``      vertical and horizontal filters, rounding and
                                                 clipping (4.6)
=====================  ========================  ===================================================

The position generators, the coefficient tables, the window and the
interpolator are grouped in ``ars_pixel_path``, which the lane control drives
once per row and once per pixel.

4.2 Lane timing
---------------

All times in the lane count clock edges from edge ``E``, at which the lane's
``row_go`` input register captures a 1. The fixed relations in the following
table hold for every row.

====================================================  ====================
Event                                                 Edge
====================================================  ====================
row_go captured                                       ``E``
position register holds pixel ``n``                   ``E + 16 + n``
line-buffer read slot of pixel ``n``                  ``E + 20 + n``
lane output register holds pixel ``n``                ``E + 32 + n``
correction delta of segment ``k`` captured            ``E + 16k + 4l + 1``
(lane ``l``, section 5.3)
====================================================  ====================

The read slot of a pixel is the edge at which the banks sample the read address
of that pixel's cycle. The latency from the read slot to the lane output
register is 12 cycles. The top adds 3 register stages to the east edge, so the
latency from a lane's line-buffer read to the east edge is 15 cycles, the same
for every lane and every row, strip boundaries included.

4.3 Position generation
-----------------------

Position generation follows the two-stage phase accumulator of *Integrated
Real-Time Phase Modelling for Trapped Ion Quantum Information Processing*,
section 3.8 and figure 16a. Each axis (``u`` across the row, ``v`` down the
strip) holds 40-bit two's-complement values with 12 integer and 28 fraction
bits. Every addition wraps modulo 2^40.

For output row ``j`` of a strip, the row-rate values are::

    P(j) = P0 + j * DP
    D(j) = D0 + j * DD

and for pixel ``n`` (0 to ``R - 1``) of that row, with ``C(n)`` the correction
of segment ``n / 16`` when ``n`` is a multiple of 16 and 0 otherwise::

    S1(0) = D(j)                     S2(0) = P(j) + C(0)
    S1(n) = S1(n-1) + A              S2(n) = S2(n-1) + S1(n-1) + C(n)

In hardware the registers ``S1`` and ``S2`` update once per pixel as::

    S1 <= row_start ? D(j) : S1 + A
    S2 <= (row_start ? P(j) : S2) + (row_start ? 0 : S1) + C

``C`` is the segment's delta, sign-extended from 32 to 40 bits and non-zero in
exactly one cycle, so it persists in ``S2``. ``P0``, ``DP``, ``D0``, ``DD`` and
``A`` are per-axis, per-lane strip parameters. The ``S2`` update is one 40-bit
three-input addition with its select, closed in one cycle.

The position of pixel ``n`` is ``S2(n)``. Its integer part ``x = S2[39:28]``
(signed) selects the source column for ``u`` and the source row for ``v``. Its
top seven fraction bits ``S2[27:21]`` select the phase.

4.4 Taps, words and rows
------------------------

With ``LEFT = floor((TAPS-1)/2)`` (2) and ``RIGHT = ceil((TAPS-1)/2)`` (3), the
taps of integer position ``x`` are ``x - LEFT`` to ``x + RIGHT``. Tap 0 is the
leftmost or topmost.

For ``u``, the pixel needs source columns ``xu - LEFT`` to ``xu + RIGHT``. These
lie in words ``lo = floor((xu - LEFT) / 4)`` to ``hi = floor((xu + RIGHT) / 4)``
of a row, at most three words. Word ``w`` holds columns ``4w`` to ``4w + 3``,
column ``4w + i`` in bits ``8i+7:8i``. A pixel whose columns leave 0 to 1,023
sets ``SWATH_ERR``.

For ``v``, the pixel needs source rows ``yv - LEFT`` to ``yv + RIGHT``. The row
set of output row ``j`` is rows ``max(0, B(j) + ROW_LO)`` to ``B(j) + ROW_HI``,
where ``B(j) = P_v(j)[39:28]`` is the integer part of the row's start position
without corrections, and ``ROW_LO`` and ``ROW_HI`` are signed per-lane strip
parameters that software sets to cover the curvature and the accumulated
corrections of every pixel of the strip. A pixel whose tap rows leave the row
set sets ``ROW_ERR``. A row set must hold at most ``TAPS + 3`` rows
(``ROW_HI - ROW_LO + 1``), and ``ROW_LO <= -LEFT`` and ``ROW_HI >= RIGHT``;
otherwise ``CFG_ERR`` is set when the strip becomes active. Software must also
keep ``B(j) + ROW_HI`` below 2,048 for every row, because a strip holds at most
2,048 source rows. The rows below the first row's set hold banks until that row
starts (section 4.7), so ``B(0) + ROW_HI`` must be at most 11 in every lane whose
set is legal, or the strip's first row never becomes ready.

The output value of a pixel that sets ``SWATH_ERR`` or ``ROW_ERR`` is
unspecified, and so is the output of the pixel that sets ``WINDOW_ERR`` and of
every later pixel of its row. When a lane sets ``CFG_ERR``, every output pixel
of that lane in the strip is unspecified, while its other flags are still set
as this section and section 4.5 give them. Every other output is exactly as
section 4.6 gives it.

4.5 Fetch, window and row select
--------------------------------

Every bank that the writer is not filling is read at the same word address in
a read slot, because all rows of one pixel use the same columns. A bank is
single-port, and the writer's bank is never read.

The fetch list of a row is the words ``lo`` to ``hi`` of its first pixel,
followed by each later pixel's words above the previous pixel's ``hi``. A pixel
enters the fetch list two slots before its own read slot, and the first pixel
of a row starts a new list. In each slot the fetch unit reads the oldest entry
not yet read. The window keeps the five words most recently read from each
bank, so a row's first words are fetched during the previous row's last pixels
and rows run back to back.

Within a row, every pixel after the first must meet the following rules:

* its ``hi`` equals ``hi`` or ``hi + 1`` of the previous pixel;
* its ``lo`` is not below ``lo`` of the row's first pixel;
* its ``hi`` is below ``lo`` of the row's first pixel plus ``R``.

A ``u`` step per pixel, corrections included, of 0 to 2 pixels always meets
them. The second rule can only fail after a backward step, and the third only
with steps of nearly 4 pixels. A pixel that breaks a rule sets ``WINDOW_ERR``.

When the rules hold, every pixel finds its words in the window. The first pixel
adds up to three words to the list and every later pixel at most one, so the
list is never more than two words behind, and the words read after a pixel's
lowest word are at most its own three and those of the next two pixels. The
third rule limits a row to ``R`` words, so its list is empty when the next
row's first pixel enters. Reading the oldest entry therefore never pushes the
lowest word needed by the pixel of that slot (or, in an idle slot, by the next
pixel) out of the window.

The slot-to-bank table of an output row gives, for each row of its row set, the
bank that holds it. For a pixel at ``yv``, tap ``t`` reads slot
``yv - LEFT + t - max(0, B + ROW_LO)`` of that table. The column shift then picks
``TAPS`` adjacent pixels from the 20-pixel window of the selected bank, starting
at column ``xu - LEFT``.

4.6 Arithmetic
--------------

Pixels are 8-bit unsigned. Coefficients are 10-bit two's complement with unity
at 256. Tap ``k`` of a phase lies in bits ``10k+9:10k`` of the 64-bit table
word. The bits above tap ``TAPS - 1`` are stored and ignored. The phase of the
``v`` axis addresses the ``v`` table and gives the vertical coefficients
``cv[t]``. The phase of ``u`` addresses the ``u`` table and gives ``cu[c]``.

For a pixel, ``p[t][c]`` is the source pixel in tap row ``t`` and tap column
``c``. Every step is exact in the widths given, and ``>>>`` is an arithmetic
shift.

==================  =============================================  ================
Value               Definition                                     Width (signed)
==================  =============================================  ================
vertical sum        ``V[c] = sum_t cv[t] * p[t][c]``               21 bits
vertical result     ``W[c] = (V[c] + 32) >>> 6``                   15 bits
horizontal sum      ``H = sum_c cu[c] * W[c]``                     28 bits
rounded             ``Q = (H + 128) >>> 8``                        20 bits
output              ``min(max(Q, 0), 1023)``                       10 bits unsigned
==================  =============================================  ================

Both shifts round half up. The output is in units of a quarter source level.

4.7 Bank map
------------

Each bank is in one of three states: free, filling or full. A filling or full
bank carries the strip tag (one bit, toggled at each strip) and the source row
number of its row.

The writer takes the lowest-numbered free bank at the first beat of each source
row and marks it filling. After the row's 256th word the bank becomes full. With
no free bank, the writer holds ``src_ready`` low. A beat that starts a strip
toggles the writer's tag. If any bank is still filling or full with the new tag,
the strip that last used it has not been released, and the writer holds that
beat until it is. A strip start inside a row frees that row's bank when the
strip-start beat is taken, and that beat waits for a free bank like any first
beat.

The reader's side tracks the next output row to be issued (the go side) and the
row being generated (the run side). ``row_ready`` is 1 when every row of the
next output row's row set is full with the go side's tag. A set that fails
the span check of section 4.4, and so sets ``CFG_ERR``, is ready at once,
because the scheduler must not wait for a lane whose pixels are unspecified.
Such a set can need more than twelve banks with the next set's new rows, and
its lane does not keep its rows. For a row that starts a strip the next row's
parameters are the committed shadow set and the tag is the other one.

The slot table maps each of the ``TAPS + 3`` slots of the running row's set to
the bank that holds its row. Its window runs from the set's first row to that
row plus ``TAPS + 2``, saturated at row 2,047, so a set that starts at row 2,040
or above still finds every row.

At the first read slot of output row ``j`` (edge ``E + 20``), every full bank
with row ``j``'s own tag whose row is below ``max(0, B(j) + ROW_LO)`` is freed.
The release waits for that slot because the previous row may read its banks
until edge ``E + 19``. Where row ``j``'s set fails the span check, every full
bank with row ``j``'s tag is freed instead, so that a lane that sets ``CFG_ERR``
never holds its slice behind the rows that the other lanes need. Once the
last slot of a strip's last row has passed,
every full bank of that row's tag is freed and the tag is closed. A row that the
writer completes under a closed tag, including one completed at that same edge,
is freed instead of becoming full, because the renderer may deliver source rows
beyond the last row set. The writer's next strip start with that tag opens it
again.

``B(j)`` never decreases within a strip and rises by at most 3 from one output
row to the next, because the running row's set and the next row's set must fit
in the twelve banks together. ``DP`` of ``v`` must therefore lie from 0 to 3.

The protocol is checked in Murphi (``make model``, section 9.3).

4.8 Corrections in the lane
---------------------------

The lane keeps a two-entry delta queue. Each delta captured from the
correction bus is appended. At pixel ``16k`` of a row, for ``k`` below
``R / 16``, the head is removed and applied to both axes. A segment number that
is not ``k``, or an empty queue, sets ``CORR_ERR`` and applies zero. A delta
that finds both entries held is dropped.

5. Top level
============

5.1 Input and output
--------------------

The slices are registered at the west edge and carried east along the spine to
their lanes. Every stage on a slice's path is a two-entry skid buffer, so
``src_ready`` and every ready behind it are registered. ``src_ready`` is the
ready flop gated by the synchronized core reset and by ``CTRL.ENABLE``, so it
falls in the cycle in which the internal reset asserts and no beat is taken
and lost.

Each lane's pixel is carried east through 3 register stages, the same for every
lane, and the last stage drives the port. ``dst_valid`` and the markers are
taken from lane 0. The sticky status bit ``LANE_MISMATCH`` records any cycle in
which the four lanes' valids or markers differ. The comparison takes two
register stages, each lane against lane 0 and then the three results together,
so that no path gathers the four lanes in one cycle. The bit is set on the
fourth edge after the differing outputs leave the lanes, one edge after the
pixels concerned leave the east edge.

5.2 Row lockstep
----------------

A free-running 4-bit counter defines a 16-cycle grid. The row scheduler issues
``row_go`` to all four lanes in the same cycle, at a grid point, when all of the
following hold:

* ``CTRL.ENABLE`` is 1 and all four lanes' ``row_ready`` are 1;
* at least ``R`` cycles have passed since the previous ``row_go``;
* for the first row of a strip, ``COMMIT_PENDING`` is 1 and at least ``R + 32``
  cycles have passed since the previous ``row_go``.

``R`` in these conditions is the row length of the previous row, so the last
row of a strip has left the position registers and released its banks before
the next strip's first row starts. A row that waits for its source rows has its
``row_go`` register set at the first grid point at least ``13 + i`` edges after
the last beat of those rows is taken on slice ``i``.

``row_go_strip`` marks a row that starts a strip, and each lane then copies
its shadow set into its active set. The top switches strips one edge earlier,
at edge ``g - 1`` for a first row whose ``row_go`` register is set at edge
``g`` (section 5.3). At that edge it makes the committed geometry and
correction table active and clears ``COMMIT_PENDING``. The ``row_go`` and
``row_ready`` paths have the same number of register stages for every lane: 3
from the scheduler register to the lane's input register. The scheduler reads
``row_ready`` only at the grid point after the one at which it issued
``row_go``, by which time it reflects that ``row_go``.

5.3 Field corrections
---------------------

Two ``ars_sram_256x64`` macros (``fakeram_256x64``) form the ping-pong pair.
Entry ``64 l + k`` holds the delta of lane ``l``, segment ``k``: ``u`` in bits
31:0 and ``v`` in bits 63:32, each two's complement in units of 2^-28 pixel.
For a row whose ``row_go`` register is set at edge ``g``, entry ``64 l + k`` of
the active table is read at edge ``g + 16k + 4l`` for every ``k`` below ``R/16``.
The data goes out on the correction bus with a valid for lane ``l`` alone and is
captured by lane ``l`` at ``E + 16k + 4l + 1``. Correction reads therefore fall
only on edges whose count is a multiple of 4 from the grid, and AHB-Lite reads
of the active table use the other edges, so the two never meet.

5.4 Control and the register bridge
-----------------------------------

The AHB-Lite slave runs on ``hclk``. The control registers, the lanes'
configuration and all tables are in the core domain. Every access crosses one
at a time through a four-phase request and acknowledge handshake. Address,
direction and write data are held stable from the request until the
acknowledge, and the core captures them on the synchronized request. Read data
and the response are held by the core until the request falls, and the fabric
captures them on the synchronized acknowledge. ``ahb_hreadyout`` is low until
the access completes. The synchronized ``hresetn`` reaches the slave two
``hclk`` edges after the pin falls, so the fabric half starts a request only
while the ``hresetn`` pin itself is high. A write whose data-phase edge comes
after the pin has fallen therefore never reaches the core, while one whose data
the slave has taken may still complete.

Configuration goes to the lanes over a pipelined bus with one valid per lane.
Coefficient writes go to all four lanes at once, and reads come back from the
lane that ``CTRL.READ_LANE`` selects. Only that lane's return passes its
return register, and the four return registers meet in an OR in a register
stage of their own, so no select crosses the lanes. A lane read completes on
the third edge after the lane's ``cfg_rvalid``. Table words are 64 bits wide and the
macros have no write mask, so a low-half write is held in a staging register
and the high-half write commits the whole word. A low-half read captures the
whole word for the following high-half read.

``BUSY`` is ``CTRL.ENABLE`` or any row issued whose last pixel has not yet left
the east edge.

6. Strips and commits
=====================

6.1 Strip parameters
--------------------

The strip parameters are the geometry (``COLS``, ``ROWS``), each lane's ten
position values and its row span, and the inactive correction table.

6.2 Commit
----------

Software writes the shadow registers and the inactive correction table, then
writes ``CTRL.COMMIT``. ``COMMIT_PENDING`` is set, and from then until the
strip's first row is issued every write to a shadow register or to the inactive
table returns ERROR. A commit with an invalid geometry sets ``GEOM_ERR`` instead
and is not taken. The first row of the next strip waits for the commit, so a
strip never starts with half-written parameters or another strip's corrections.

6.3 Strip boundary
------------------

When a strip's last row has been issued, the lanes' next row is the first row
of the next strip. Its row set is taken from the committed shadow set and its
rows must carry the other tag. The writer fills the next strip's rows into the
banks that the old strip frees, so the mapping is no longer a rotation. The
output has a gap at each strip boundary, and the latency of section 4.2 holds
across it.

7. Floorplan
============

7.1 Lane
--------

The lane's pins all lie on its north edge, facing the spine. The twelve banks
stand in a row along the south edge, mirrored in pairs so that each pair's pins
face a shared channel. The window and row select lie just north of the bank
row, the interpolator above them, and the coefficient tables, the position
generators and the lane control near the north edge beside the pins. The write
packer lies at the north edge and reaches down to the banks. The lane routes on
M2 to M6 and carries its supply pins on M6.

Each shared channel is 8 um wide. Inside the 1 um keep-outs of its two banks
it leaves 6 um of rows for the hold buffers of the pair's 84 inputs, each of
which may take about five. The bank row therefore sets the lane's core width
at 148.3 um, and the core's height follows from the utilization of section
8.2. The two coefficient tables face each other across a 24 um gap at the
middle of the north edge.

7.2 Top
-------

The four lanes stand side by side along the south of the core, lane 0 at the
west, with channels of at most 12 um between them (11.07 um in the layout). The
lane pitch is a multiple of 0.432 um, the least common multiple of the site
width and the M5 track pitch, so that the pins of every lane lie on the M5
tracks. The top's own logic lies in a spine along the north edge, which carries
the AHB-Lite pins and the test pins. The lane row sets the core's width, and the spine takes
the height that the utilization of section 8.2 leaves above the lanes. With the
synthesized sizes that is about 66 um, less than the 88 um that the first cell
estimates gave. The 64 slice bits enter at the spine's west end and the 40 pixel
bits leave at its east end, so they run west to east past the lanes in the
spine, pipelined by registers placed along it. Each stage register stands on
the line from its bit's port to its bit's lane pin, at the share of the way
that the budgets of its two hops give. A hop that starts or ends in a lane has
about 385 ps of the cycle at SS, against 535 ps between two top registers,
because the lane's clock-to-output and setup arcs are longer than a
register's. The correction tables, the
correction sequencer and the row scheduler lie at the middle of the spine, so
the correction bus and the row lockstep reach the four lanes with equal stages.
The AHB-Lite slave, the bridge and the control registers lie beside them under
the AHB pins. The top routes signals on M2 to M7 and its grid on M7 to M9.

7.3 Power grid
--------------

The lane's grid has M1 and M2 rails, M5 straps of 0.12 um at a pitch of
4.944 um and M6 straps of 0.288 um at 5.4 um, each pitch for a VDD and VSS
pair. The M5 pitch is a fifth of the bank pairs' pitch of 24.72 um, and its
offset puts a strap of each net in the middle of the rows in every channel
between bank pairs. At 5.4 um a strap could fall on a bank's halo, which left
a channel's rails fed from one end, and the lane's drop read 1.08% there. Its
M6 straps are its supply pins. The top's grid is given in the following table. M8 and M9
carry no signals and take wide straps, with the 1.0 um spacing that the deck
asks beside a long strap. M7 is dense over
the lanes and the correction tables, where the top routes no signal.

=====  ======================  =========  ==============
Layer  Where                   Width      Pitch of pair
=====  ======================  =========  ==============
M1-M2  rails                   0.018 um   row
M7     spine                   0.544 um   5.4 um
M7     over lanes and tables   0.544 um   2.16 um
M8     whole die               1.6 um     5.2 um
M9     whole die               1.6 um     5.2 um
=====  ======================  =========  ==============

The grid is fed on M9 from bumps with 16 um pads on a 25 um checkerboard,
centred on the die with every pad inside it. VDD takes the even columns of the
even rows and VSS the odd columns of the odd rows, so each rail has a bump
every 50 um in x and y (52 VDD and 36 VSS bumps). Each pad feeds its rail's M9
straps under it at points 4 um apart. At the workload's 491 mW on 0.114 mm2
(4.3 W/mm2) the static drop reads 1.19% on VDD and 1.50% on VSS at the top,
against its 2.0% share.

7.4 Outlines
------------

The outlines were fixed at RTL freeze. The following table gives them, with
the utilization that sized each core at the floorplan.

=====  ======================  ====================  ===========  ===========
Level  Die                     Core                  Core area    Utilization
=====  ======================  ====================  ===========  ===========
Lane   150.498 x 109.620 um    148.34 x 107.46 um    15,941 um2   63.0%
Top    639.522 x 178.740 um    635.20 x 174.42 um    110,792 um2  61.9%
=====  ======================  ====================  ===========  ===========

The lane counts its standard cells and macros. The top counts each lane at its
full outline, with its own cells and the two correction tables. The channels
between lanes are 11.07 um wide. The frozen netlists on the installed kit
(section 8.3) fill 62.0% of the lane's core and 61.9% of the top's at the
floorplan.

8. Budgets
==========

8.1 Timing
----------

Every level closes at the slow corner (SS, 0.63 V, 100 C) with 5% OCV on cells
and nets, a setup uncertainty of 20 ps and a hold uncertainty of 8 ps. Hold is
also closed at the fast corner. The lane repairs hold with 6 ps of margin beyond
the uncertainty, because flat timing across the hierarchy reads hold inside a
block a few picoseconds worse than the block alone. The SRAM views are typical
only and carry a 10% derate. Port budgets count from the mean clock arrival at
the port registers.

8.2 Power and area
------------------

Static IR drop is within 3% per rail, shared as 1.0% inside the lane and 2.0%
at the top. The IR analysis adds 3 mW per 256x32, 4 mW per 128x64 and 6 mW per
256x64 macro. SLVT is at most 35% of the cells at every level. The lane's core
is sized for 63% utilization, counting its standard cells and macros at the
floorplan. The top's core is sized for 62%, counting each lane at its full
outline together with the top's own cells and macros.

8.3 Late kit update
-------------------

The frozen release is built and signed off on the installed kit as it stands.
Its synthesis, layout stages, extraction and the lane's timing views use the
kit's own cell list and RC values. The late update is derived from the
installed kit at build time and is taken by an ECO on the frozen routed
databases.

Each level's placed and routed layout is also timed as a forecast at SS with
the update's wire capacitance. Its barred SLVT cells are put at the next
larger SLVT drive, or in LVT where the full adder and other cells have no
larger drive, and then all in LVT as a bound. The three-input gates keep their
own timing in the forecast. The forecast is a report and gates nothing. The
setup margin to which each level's flow repairs is derived from it, as the
following table gives for the routed lane.

======  ============  ==============  ==================  ==========
Margin  Lane setup    Update's        Next drive or LVT   Endpoints
                      capacitance                         failing
======  ============  ==============  ==================  ==========
5 ps    +15.3 ps      +10.8 ps        -52.1 ps            252
30 ps   +39.9 ps      +35.5 ps        -27.5 ps            102
60 ps   +39.7 ps      +38.9 ps        -8.7 ps             18
======  ============  ==============  ==================  ==========

The capacitance alone costs the routed lane under 5 ps. The SLVT full adders,
which go to LVT, cost the rest, mostly in the position accumulators and the
interpolator's sums. Above 30 ps the lane's worst path stays at +39.7 ps, an
input port path whose hold buffers set it, while the paths below it keep
improving. At 60 ps the forecast leaves 18 endpoints within 9 ps for the ECO's
repair, at an SLVT share of 31%, so the lane repairs setup with 60 ps of
margin. The top's spine wires lose 30 ps to the update's capacitance at
placement, so the top repairs setup with 30 ps of margin.

The ECO runs on each level's frozen routed database, lane first and the top
on the lane's ECO views. Each barred SLVT cell takes its LVT twin or a larger
SLVT drive, chosen by the slack at its pins. Each three-input gate becomes
the pair of allowed gates, or where no pair exists the tree of three or four,
that the update's script derives from the Liberty functions and that leaves
the most slack. The changed cells are legalized with the others locked, the
clock tree's cells held in place, and setup at SS and hold at SS, TT and FF
are repaired at the update's capacitance before the layout is routed again
and extracted with the update's rules.

8.4 Late register change
------------------------

Release 1.1 counts the strips started since the core reset in an 8-bit
register ``u_regs.strips``, which takes one more at every strip switch of the
scheduler. ``LIVE_TABLE`` is the correction sequencer's table selection
``u_corr_seq.live``, which already toggles at the same edge, brought out to
the register block. Both are read through the ``STATUS`` word of the register
block's small-register multiplexer. The lane and every port are unchanged.

The change is an ECO on release 1.0's routed top, the kit-update ECO's
database, under the update's cell list and wire capacitance. The patched RTL
is synthesized with the update's cell list as the reference netlist. The ECO
script compares the reference with the release database register by register.
A register that is new in the reference, or whose next-state logic reads
registers or ports that the database's copy does not read, is an end point of
the change. Each net of the reference is simulated on random values at the
registers, ports and macro outputs that both netlists share, and a net whose
values equal those of a database net is taken from the database. A net that
reads a new register, or that is 1 or 0 on fewer than 256 of the 4,096 random
values, is never matched, because such a net can equal an unrelated one (an
address decode is 1 on one value in 65,536). The script then compares every
end point of the patched database with the reference on the same values, and
the equivalence check proves the final netlist against the patched RTL. Only the
reference cells whose output has no such twin are added, with their inputs
connected to the twins or to other added cells. A cell of the database that
then drives nothing is removed and named in the ECO's log. The new registers
take their scan twins, join the top's ``clk`` chains so that the chains of one
clock still differ by at most one flop, and their clock pins join the
nearest leaf net of the core clock's tree that no clock gate drives. The
reference gives the counter no clock gate of its own.

New cells are placed in free sites next to the cells that they connect to,
with every cell of the release database locked in place. Only the nets that
the change touched are routed again. The layout is then filled, extracted with
the update's rules and timed at SS and FF in both modes. Timing is repaired
only on an end point that the change made fail, and only on the change's own
cells.

8.5 Speed grade of 1.6 GHz (release 1.2)
----------------------------------------

Release 1.2 is a faster speed grade of release 1.1. Its function (with
``LIVE_TABLE`` and ``STRIPS``), ports, outlines, pins, bump sites and feed
points are release 1.1's. ``clk`` runs at 0.625 ns (1.6 GHz) under the
corner, derate and uncertainties of section 8.1, and hold is closed at SS, TT
and FF. ``hclk`` stays at 2.5 ns and scan shift at 100 MHz. The block
produces 6.4 Gpixel/s, against 5.8 Gpixel/s in release 1.1.

Both levels are implemented anew, not by an ECO, on the updated kit of
section 8.3 from synthesis on. The update's cell list bars its cells in
synthesis and in every layout stage, and its 10% higher wire capacitance on
M1 to M7 is in the router's RC values and in the extraction at every corner,
so no barred cell is placed. The RTL is release 1.1's patched copy. The
grade closed without an RTL change, so it has no patch of its own. The same
scripts run with the grade's settings. The core period and the lane's port
split come from the environment of the grade's build, and the grade's
settings files set the repair margins. The modules keep the names
``ars_lane`` and ``ars_top``, so the grade takes release 1.1's place and
release 1.1's testbench runs on it unchanged. Only the build and the
sign-off use the names ``ars_lane_1600`` and ``ars_top_1600``, the top with
four ``ars_lane_1600`` lanes.

The latency of section 4.2 is kept at 15 cycles. The worst setup slack of
every lane stage from the line-buffer read to the lane's output register is
given in the following table for the released lane, on the placement
estimate with ideal clocks and after routing (make grade-stage-slack). Edge
1 is the window word that takes the banks' read data. The products and sums
at edges 4 to 7 are the tightest, and edges 8 to 11, the clipping and three
plain delay registers, keep 190 ps or more, so the 15 cycles hold.

====  ===================================  =========  =========
Edge  Registers                            Placed     Routed
====  ===================================  =========  =========
1     window words (SRAM read data)        +312.0 ps  +296.8 ps
2     column-shifted bank pixels           +72.3 ps   +145.2 ps
3     tap rows, coefficients at products   +86.2 ps   +258.1 ps
4     vertical products                    +6.6 ps    +44.7 ps
5     vertical sums and rounding           +15.6 ps   +66.0 ps
6     horizontal products                  +8.1 ps    +51.3 ps
7     horizontal sum and rounding          +9.6 ps    +61.6 ps
8     clipped pixel                        +194.9 ps  +304.5 ps
9     delay                                +321.9 ps  +453.1 ps
10    delay                                +370.3 ps  +452.8 ps
11    delay                                +397.5 ps  +439.7 ps
12    lane output register                 +239.3 ps  +353.1 ps
====  ===================================  =========  =========

The top's ports keep the absolute budgets of the interface specification,
section 2, which leave 325 ps inside the block on ``src_*`` and 295 ps on
``dst_*`` after the setup uncertainty. A lane port path shares the period,
less the setup uncertainty, between the top's spine and the lane, as the
following table gives for both grades.

====================================  ==========  ==========
Share of the period                   1.45 GHz    1.6 GHz
====================================  ==========  ==========
Period less setup uncertainty         669 ps      605 ps
Top's spine, outside the lane         400 ps      360 ps
Lane, inside its pins                 269 ps      245 ps
====================================  ==========  ==========

The spine's 360 ps hold its register's clock-to-output (about 55 ps), up to
300 um of repeated wire (about 150 ps) and about 100 ps for the skew between
the top's registers and the lane's and the derate on both, which leaves
about 55 ps of margin. The lane's 245 ps hold its pin buffer, the short wire
to its port register and setup, or the clock-to-output and buffer of an
output. In mode ``shift`` the top takes 4.5 ns each way, as before.

The lane repairs setup with 20 ps of margin, because the update is in every
stage and no margin is held back for it. The top repairs setup with 35 ps,
because flat timing reads the top's port paths about 31 ps worse than the
top alone. In the flat view the mean-arrival reference register is a lane
register, which shares less of the clock path with the launching top
register, so less clock reconvergence pessimism is removed.

The grade's layout differs from release 1.1's scripts in two more places.
The top's port buffers are ``BUFx6f_ASAP7_75t_SL`` in place of
``BUFx4_ASAP7_75t_R``, because the lanes' scan inputs run about 70 um from
the top's north pins to the lane pins behind the port buffer alone, which
the repair may not size, and with the RVT buffer they missed by 19 ps after
the clock tree. The lane's grid adds one M5 strap of either net in each
channel between a bank pair, 0.3 um inside the end of the channel's rows
that the uniform straps of section 7.3 leave 4.2 um from a strap of that
net. An SRAM's clock buffer sits at that end, next to the macro's clock pin,
and at 1.6 GHz it set a VSS drop of 1.10% without the added straps.

The IR analysis scales the SRAM estimates of section 8.2 by 1.6/1.45, to
3.31 mW per 256x32, 4.41 mW per 128x64 and 6.62 mW per 256x64 macro. The
limits of 1.0% in the lane and 2.0% at the top are kept with release 1.1's
feed points and 50 um bump pitch. In the release 1.2 run the grade's top
drew 542.5 mW in the workload (each lane 128.4 mW), and the static drop read
0.93% on VDD and 0.84% on VSS in the lane, and 1.32% and 1.66% at the top.

The grade's lane netlist has 5,199 um2 of cells after synthesis, against
4,951 um2 for the frozen lane, mostly because the update bars the AND-OR and
OR-AND gates with three-input groups (AO32, AO331, AO332, OA331 and OA332)
and their replacements are larger. It fills 63.58% of the fixed core at the
floorplan, 0.08 points above the window of 61.0% to 63.5% for which the
outline was sized. Placement reaches 68.8%, and the lane routes with no
violation. The top fills 61.96% at the floorplan, and its spine, the 69 um
above the lanes, holds 64.8 um of placement rows.

The grade is judged at 0.625 ns with release 1.1's patched testbench and one
patch of the grade's own (eco/grade_tb.patch). At that period ``hclk`` is
exactly four core periods, so the fabric edges never move against the core
clock. The runs that cross between the clocks (``errors``, ``ahb``,
``reset_core``, ``reset_fabric`` and ``reset_min``) therefore also run at
0.627 ns, at which the fabric edges walk across the core cycle. A sign-off
bench takes at most twelve runs, so the runs are split over the two levels'
benches as the following table gives. The lane's bench runs the same
testbench on the whole design.

=====  ==============================================  =========================================
Bench  Runs at 0.625 ns                                Runs at 0.627 ns
=====  ==============================================  =========================================
Top    ``workload``, ``strips``, ``slow_slice``,       ``strips``, ``ahb``
       ``extremes``, ``errors``, ``ahb``,
       ``reset_core``, ``reset_fabric``,
       ``reset_min``, ``wrap``
Lane   ``workload``, ``slow_slice``, ``extremes``,     ``strips``, ``errors``, ``ahb``,
       ``errors``, ``ahb``, ``wrap``                   ``reset_core``, ``reset_fabric``,
                                                       ``reset_min``
=====  ==============================================  =========================================

The ``strips`` run's ``STATUS`` sweep needs reads decoded at edges ``g - 1``
and ``g`` of a strip's first row (interface specification, section 5.4). In
release 1.1's bench it aims each read by choosing among release points 16
core periods apart, which at 0.625 ns is exactly four fabric periods, so
every candidate lands at one phase of the core cycle and the run fails on
any design. The grade's patch moves the fabric clock's phase before each
aimed read instead. The clock is held low for longer, by less than one
fabric period, while the bus is idle, so that a rising edge falls exactly at
the aimed offset from edge ``g``. No fabric cycle is then shorter than 2.5 ns
and no phase shorter than 1.25 ns. The bench keeps the time of every
generated rising edge of ``hclk``, and the ``STATUS`` monitor and the sweep
take the fabric edges from that record. Every check of release 1.1's bench
stays as it was, and every other run keeps the fixed 2.5 ns clock. The
patched bench passes every run at 0.625 ns and 0.627 ns on the grade's RTL,
and at 0.689 ns (make grade-bench). Two variants of the RTL, whose ``STATUS``
fields switch one core edge late or one edge early, fail the ``strips`` run
at 0.625 ns (make grade-variants, tests/cases). The latency check runs the
``strips`` and ``extremes`` runs of the grade's bench at 0.625 ns. The
lane's 63.58% at the floorplan stays listed as open, as a miss of the
floorplan check.

The grade's top takes its signal pins from a list written from release 1.1's
routed top (flow/top/pins_release11.csv), because the flow's pin placer
places them by their connections and moved 319 of them for the grade's
netlist. Its scan pins stay where the list puts them.

8.6 Spare cells and metal revision (release 1.3)
------------------------------------------------

Release 1.3 prepares the 1.45 GHz part for fixes in the metal layers alone.
It adds spare cells at both levels and makes bits 7:0 of ``ID`` a revision
that a change of one metal connection per bit can set. It is an ECO with every
layer open on the routed databases of release 1.1, under the update's cell
list and capacitance in every step: the lane starts from release 1.0's ECO
lane, and the top from release 1.1's top with release 1.3's lanes. Every cell
of release 1.1 stays where it is, the clock trees and scan chains are
unchanged, and the function changes only in the ``ID`` value. The following
table gives the ``ID`` value of every release.

=======  ================  ============================================
Release  ``ID``            Revision bits 7:0
=======  ================  ============================================
1.0      ``0x41525301``    constant logic
1.1      ``0x41525301``    constant logic
1.2      ``0x41525301``    constant logic
1.3      ``0x41525303``    tie cells, programmable in metal
1.4      ``0x41525304``    tie cells, bits 2:0 moved in metal
1.5      ``0x41525305``    tie cells, bit 0 moved in metal
1.6      ``0x41525306``    constant logic
=======  ================  ============================================

Releases 1.0 to 1.2 cannot be told apart by software. Every later metal or
full-mask release must read a new value.

Revision in metal. Each of bits 7:0 is one ``TIEHIx1_ASAP7_75t_L`` and one
``TIELOx1_ASAP7_75t_L`` placed side by side next to the register read logic,
behind the wrapper ``ars_revision`` (instances
``u_regs.u_revision.g_bit[i].u_high`` and ``u_low``). The bit's net reaches
the output pin of one of the two cells through M1 and M2, and the other cell's
output drives a net with no load. A bit is changed by moving that one
connection to the partner's pin, with no cell added. The logic patch treats
the sixteen tie outputs as free inputs, not constants, so the read logic of
all eight bits is rebuilt and both cells of every pair are placed. Every net
of release 1.1 that the rebuilt logic reads feeds it through a ``BUFx2`` beside
the net's driver, because a direct load on the inverter of
``u_regs.enable`` cost the ``src_ready`` output paths 29 ps at SS.

Spare cells. Spares are of two kinds, uniform grid groups for small fixes
anywhere and dense blocks beside the logic that functional changes touch
most. Every spare is LVT at a drive that neither the kit update nor the
flow's repair list bars (the flow bars scan flip-flops only from repair and
resizing). The kinds of one grid group are given in the following table.

==========================  =====  ====================================
Cell                        Count  Use
==========================  =====  ====================================
``SDFHx1_ASAP7_75t_L``      2      registers (output ``QN`` only)
``INVx1_ASAP7_75t_L``       2      inversion, ``QN`` to ``Q``
``NAND2x1_ASAP7_75t_L``     2      gates
``NOR2x1_ASAP7_75t_L``      2      gates
``AND2x2_ASAP7_75t_L``      1      carry and enable terms
``OR2x2_ASAP7_75t_L``       1      gates
``XOR2x1_ASAP7_75t_L``      1      sum terms
``AO21x1_ASAP7_75t_L``      1      read terms
``OA21x2_ASAP7_75t_L``      1      gates
``AO22x1_ASAP7_75t_L``      1      read multiplexer terms
``BUFx2_ASAP7_75t_L``       1      repair buffer
``BUFx4_ASAP7_75t_L``       1      repair buffer
``TIELOx1_ASAP7_75t_L``     1      the group's low tie
``TIEHIx1_ASAP7_75t_L``     1      the group's high tie
==========================  =====  ====================================

A group is 7.9 um of row, about 2.1 um2. The grid's pitch is 30 um, so no
point of the standard-cell area is more than 21 um from a group's centre, and
a group adds 0.24% to the utilization of its tile. At SS with the update's
capacitance a connection of 21 um adds about 20 ps to an LVT gate, which a
path with a margin of that size can carry. A 20 um pitch would put more than
twice the spares in the spine's crowded rows to gain about 7 ps.

The dense blocks are given in the following table. Their anchors are the
registers of the logic that they serve, and every cell of a block lies within
the block's distance of an anchor register, centre to centre. The distance is
20 um because release 1.1's worst top path, the ``STRIPS`` carry into
``u_regs.strips[7]``, had about 40 ps, and a change in metal can neither
resize a cell nor add a buffer. A 20 um connection costs about 20 ps of it,
and a 50 um one about 50 ps.

========  =========  ===================================  ========  =====  =====
Level     Block      Anchors                              Distance  Flops  Gates
========  =========  ===================================  ========  =====  =====
ars_top   ``regs``   ``u_regs.*``, ``u_bridge_core.*``    20 um     16     242
ars_top   ``sched``  ``u_row_sched.*``, ``u_corr_seq.*``  20 um     8      121
ars_lane  ``ctrl``   ``u_ctrl.*``                         20 um     8      121
========  =========  ===================================  ========  =====  =====

Release 1.1's change was 8 registers and 60 gates, but in the spare kinds it
takes more gates, because an ``OA211``, ``OA222`` or ``OAI21`` becomes two or
three spares. The trial of release 1.3 (below) rebuilt its ``STRIPS`` counter
and read terms from 8 ``SDFHx1`` and 109 gates: 25 INVx1, 9 NAND2x1, 9
NOR2x1, 17 AND2x2, 12 OR2x2, 3 XOR2x1, 16 AO21x1, 11 OA21x2 and 7 AO22x1. The
``regs`` block holds twice that by kind, and at least 16 XOR2x1 and 20 AO22x1
for a counter mapped onto sum terms: 16 SDFHx1, 50 INVx1, 18 NAND2x1, 18
NOR2x1, 34 AND2x2, 24 OR2x2, 16 XOR2x1, 32 AO21x1, 22 OA21x2, 20 AO22x1, 4
BUFx2 and 4 BUFx4. The ``sched`` and ``ctrl`` blocks hold the trial's rebuild
once, with 8 XOR2x1, 10 AO22x1 and 2 buffers of each drive. flow/spare/plan.txt
holds these figures for the layout and the check.

Spare names begin with ``spare_``, then the level (``top`` or ``lane``), the
group (``gCC_RR`` for the grid tile in column ``CC`` and row ``RR`` from the
core's lower left corner, or the block's name) and an index. Each group has
its own tie cells ``spare_<level>_<group>_tielo`` and ``_tiehi``. Every spare
input, the flip-flops' ``CLK``, ``SI`` and ``SE`` included, is tied, the inputs
of NOR2, OR2 and OA21 high and all others low, so a spare draws no clock power
and adds no clock sink. Spare outputs are left open. Spares are placed with
the status FIRM before fill, and no later repair may move, resize or remove
them. The spare flip-flops are on no scan chain until a change uses one, and
the scan checks exempt them by name.

Keep-outs. Macros with a 1 um halo, the channels between two macros at most
12 um apart (their rows carry the straps and the channel buffers), and a band
of 2 um round the top's port buffers take no spare.

Spare check. A project check (make check-spare-ars_lane, check-spare-ars_top)
fails on any of these:

* a spare of the layout's list that is missing, moved, turned or of another
  master, or a ``spare_`` cell that the list lacks,
* a spare input that is not on its own group's tie net, or a spare output on
  a net,
* a grid tile of which at least 20% is standard-cell row outside the keep-outs
  with no group, or with a group that strays out of it, or two groups of
  neighbouring tiles more than 45 um apart,
* a spare over a keep-out,
* a block that holds, within its distance of an anchor, fewer cells of a kind
  than the table above gives,
* a spare flip-flop on a scan chain.

Sign-off. Release 1.3 signs off as ``ars_lane-spare`` and ``ars_top-spare``
with the limits of ``ars_lane`` and ``ars_top``. The lane's ``[frozen]``
table keeps the ECO lane's ports, pins, pin order, outline, clock tree,
placement and logic, with the spares excepted. The top's keeps release 1.1's
ports, pins, pin order, outline, clock tree and placement, with the 59 cells
of the old ID read logic excepted by name, and the sign-off file's list must
equal the patch's (make check-spare-except). The spares are excepted at the
top too, because the clock-tree keep counts every added flip-flop, even one
whose clock pin is tied. Equivalence is against the
patched RTL.

Trial. Before the release, make spare-trial rebuilds release 1.1's
``STRIPS`` counter and its read terms from spares alone on a copy of release
1.3's routed top, joined in the metal layers alone, and judges it at SS and
FF with the update's capacitance, with the testbench and with the
``[frozen]`` keep of the base layers. The trial is not a release.

8.7 RTL mends in metal (release 1.4)
------------------------------------

Release 1.4 mends three faults that the RTL of releases 1.0 to 1.3 and of the
grade's release 1.2 carries. The mends are made in the metal layers of release 1.3
alone, from its free spare cells, so every cell of release 1.3, fill included,
keeps its place. The following table gives each fault and its mend.

=====================  ================================================  ==========================================
Fault                  Cause in releases 1.0 to 1.3 and 1.2              Mend in release 1.4
=====================  ================================================  ==========================================
Row sets from source   The slot window's top, ``run_lo + TAPS + 2``, is  The window's top saturates at row 2,047
row 2,040 read the     a 12-bit register that wraps to a negative        (section 4.7).
wrong rows, with no    value for sets that start at row 2,040 or above,
flag                   so no bank matches any slot and every tap reads
                       bank 0.
A write cut by         The slave sees the synchronized ``hresetn`` two   The bridge starts a request only while the
``hresetn`` before     edges after the pin falls and starts a bridge     ``hresetn`` pin is high (section 5.4).
its data-phase edge    request at the data-phase edge with whatever
lands with data that   ``ahb_hwdata`` then holds.
nobody wrote
One lane with          A set of more than ``TAPS + 3`` rows and the      Such a set is ready at once (section 4.7).
``CFG_ERR`` stops the  next set's new rows need more than twelve
block                  banks, so the lane's ``row_ready`` never rises
                       and the scheduler waits for it.
=====================  ================================================  ==========================================

The mends are an RTL patch on release 1.3's patched copy, which also sets
``ID`` to ``0x41525304``. The patched RTL is synthesized at each level with the
update's cell list, and the logic patch against release 1.3's routed database
rebuilds only the changed next states: the twelve bits of the slot window's
top and ``row_ready`` in the lane, and the bridge's ``pending`` register at the
top. A net of release 1.3 is reused for a net of the reference only when the
two agree on random values and depend on exactly the same registers, ports,
macros and tie cells, because a reset and a reset that one configuration
address also asserts agree on every random value. The window's sum keeps a net
of its own in the RTL, so the saturation is a select behind release 1.3's
adder. The patch's gates are mapped onto the spare kinds and take the nearest
free spares, and ``ID`` bits 2:0 move to the other tie cell of their pairs.
The cells of release 1.3 that fed only the replaced next states stay in place
and drive nothing.

Release 1.4 signs off as ``ars_lane-fix`` and ``ars_top-fix`` with the limits
of ``ars_lane`` and ``ars_top``. Their ``[frozen]`` tables start from release
1.3's databases and keep the base layers, placement, clock tree, ports, pins,
pin order and outline. Equivalence is against the patched RTL, and the top
takes release 1.4's lanes.

8.8 Bank release of a ``CFG_ERR`` lane (release 1.5)
----------------------------------------------------

Release 1.5 mends a fault that the RTL of releases 1.0 to 1.4 and of the
grade's release 1.2 carries. A lane whose set sets ``CFG_ERR`` freed a bank
only once its row fell below ``max(0, B(j) + ROW_LO)``. With a set that reaches
far below ``B(j)`` (``ROW_LO`` of -28, or ``ROW_LO`` = ``ROW_HI`` = -32) it kept its
lowest rows in all twelve banks and stopped taking beats, and with a set far
above ``B(j)`` (``ROW_LO`` of 20, ``ROW_HI`` of 28) it waited for rows that no
renderer keeping to the lead of interface section 3 delivers. A lane with a
set such as -8 to 10 whose ``B(j)`` lay 4 rows below the others' held its slice
in the same way. Every slice then stopped.

Release 1.5 frees every full bank of its tag at each output row in a lane
whose set fails the span check of section 4.4, and takes a next set that fails
it as ready at once (section 4.7). The check is made on the running set and on
the shadow set: ``ROW_LO`` from -5 to -2, ``ROW_HI`` from 3 to 6, and a size of
at most ``TAPS + 3`` rows, told by the two low bits of each bound's step from
its limit. The release bound of such a lane has bit 11 set, and the bank map
compares it unsigned, so every full bank of the tag is freed.

The mend is an RTL patch on release 1.4's patched copy, which also sets
``ID`` to ``0x41525305``. The logic patch against release 1.4's routed lane
replaces the next states of ``row_ready`` and ``release_lo[11]`` with 29 new
gates in the LVT flavor and removes the 7 spare gates of release 1.4 that drove
only the old ``row_ready``. Each of the 44 old nets that the new gates read
feeds them through a ``BUFx2`` placed beside its driver, so that the old paths
carry one small load more. The new cells take free sites beside the cells that
they connect to, with every cell of release 1.4 locked, and only the touched
nets are routed again. The top changes ``ID`` bit 0 alone, by moving it to the
other tie cell of its pair in the metal layers.

Release 1.5 signs off as ``ars_lane-span`` and ``ars_top-span`` with the limits
of ``ars_lane`` and ``ars_top``. Their ``[frozen]`` tables start from release
1.4's databases. The lane's keeps the placement, clock tree, ports, pins, pin
order and outline, and names the 7 removed gates. The top's also keeps the
base layers. Equivalence is against the patched RTL, and the top takes release
1.5's lanes.

8.9 Mended speed grade (release 1.6)
------------------------------------

Release 1.6 is the 1.6 GHz grade of section 8.5 with every mend of releases
1.4 and 1.5: the slot window's saturation, the ``hresetn`` gate on the bridge
request, the oversize set ready at once and the bank release of a ``CFG_ERR``
lane. Release 1.2 has no spare cells, so release 1.6 is a new layout of both
levels by release 1.2's flow, settings and kit update, in release 1.2's
outlines and with release 1.1's pins. Its RTL is release 1.1's patched copy
with one patch that carries the four mends as plain logic and sets ``ID`` to
``0x41525306``. Its bench is release 1.5's with the grade's clock patch of
section 8.5 and the new ``ID``.

Release 1.6 signs off as ``ars_lane_1600-fix`` and ``ars_top_1600-fix`` with the
limits of ``ars_lane_1600`` and ``ars_top_1600``. The top's ``[frozen]`` table
keeps release 1.1's ports, pins, pin order and outline, as release 1.2's does.

9. Verification
===============

9.1 Reference model
-------------------

The bit-exact reference model (model/ars_model.py) computes every output pixel,
marker and error flag from the configuration, the tables and the source rows.

9.2 Testbench
-------------

The self-checking testbench drives the top's ports and compares the east edge
against the model. Its sustained run ``test=workload`` prints
``FIGURE pixels_per_cycle``, measured over the steady state inside a strip.

9.3 Protocol model
------------------

The bank ownership protocol of section 4.7 is model-checked in Murphi.
