.. ============================================================================
.. interface.rst : ports, registers and port behaviour of the resampler
.. ============================================================================

=================================================
Anamorphic Reference Resampler: Interface
=================================================

1. Top-level ports
==================

The top's ports are listed by interface in the following table. Slice ``i``
uses bits ``16i+15:16i`` of ``src_data`` and bit ``i`` of the other ``src_``
ports. Output pixel ``i`` uses bits ``10i+9:10i`` of ``dst_data``.

=====================  =====  ======  =======  =======================================================
Port                   Dir    Width   Clock    Function
=====================  =====  ======  =======  =======================================================
``clk``                in     1       --       core clock, 1.45 GHz
``rst_n``              in     1       async    core reset, active low
``hclk``               in     1       --       fabric clock, 400 MHz
``hresetn``            in     1       async    fabric reset, active low
``src_data``           in     64      clk      two pixels per slice, pixel of the lower column in
                                               bits 7:0 of the slice
``src_valid``          in     4       clk      beat valid, one per slice
``src_ready``          out    4       clk      beat accepted when valid and ready are both 1
``src_row_start``      in     4       clk      first beat of a source row
``src_strip_start``    in     4       clk      first beat of a strip (with ``src_row_start``)
``dst_data``           out    40      clk      four 10-bit output pixels
``dst_valid``          out    1       clk      pixels valid, no backpressure
``dst_row_start``      out    1       clk      first pixel of an output row
``dst_strip_start``    out    1       clk      first pixel of a strip
``ahb_hsel``           in     1       hclk     AHB-Lite select
``ahb_haddr``          in     16      hclk     byte address
``ahb_htrans``         in     2       hclk     transfer type
``ahb_hwrite``         in     1       hclk     write
``ahb_hsize``          in     3       hclk     size, only 2 (word) is accepted
``ahb_hwdata``         in     32      hclk     write data
``ahb_hready``         in     1       hclk     previous transfer complete
``ahb_hreadyout``      out    1       hclk     this slave's transfer complete
``ahb_hresp``          out    1       hclk     0 OKAY, 1 ERROR
``ahb_hrdata``         out    32      hclk     read data
``test_mode``          in     1       static   bypasses the reset synchronizers
``scan_en``            in     1       static   scan shift enable
``scan_in``            in     68      shift    bits ``16i+15:16i`` lane ``i``, 67:64 the top
``scan_out``           out    68      shift    as ``scan_in``
=====================  =====  ======  =======  =======================================================

2. Port timing
==============

The port budgets are given in the following table. They count from the mean
clock arrival at the port registers. Every top port is registered at the edge.

===============  ==============================================  =========
Ports            Budget                                          Clock
===============  ==============================================  =========
``src_*``        280 ps input delay, 280 ps output delay on      ``clk``
                 ``src_ready``
``dst_*``        310 ps output delay                             ``clk``
``ahb_*``        1.25 ns input and output delay                  ``hclk``
``scan_*``       280 ps input and output delay, 4 ns in mode     ``clk``,
                 ``shift``                                       bit 67
                                                                 ``hclk``
===============  ==============================================  =========

Every input, the clocks and resets included, is driven by a
``BUFx4_ASAP7_75t_R``, and every output drives 4 fF. The other budgets are the
same in mode ``shift``. ``rst_n`` and ``hresetn`` are asynchronous and are
bounded only by the core period on their way to the synchronizers.

3. Swath slices
===============

A beat is taken at a rising ``clk`` edge at which ``src_valid`` and
``src_ready`` of its slice are both 1. A source row is 512 beats, columns ``2b``
and ``2b+1`` in beat ``b``. ``src_row_start`` marks beat 0 of every row, and
``src_strip_start`` marks beat 0 of the first row of a strip. The four slices
are independent: each ``src_ready`` depends only on its own lane's line buffer
and the spine stages in front of it.

At a rotation of 2 mrad the end lanes need source rows about 7 rows apart for
the same output row, so the renderer must let any slice lead another by up to
8 source rows. This lead suffices while ``B(j) + ROW_HI`` (specification,
section 4.4) differs by at most 7 between any two lanes at every output row. A
lane that sets ``CFG_ERR`` does not count in this condition, because it frees
its rows at every output row and waits for none of them (specification,
section 4.7). A renderer that couples its slices more tightly
stalls the block at rotations above about 1 mrad.

``src_ready`` is 0 while the core is in reset and while ``CTRL.ENABLE`` is 0.
After a core reset, each slice must restart with the first beat of a strip, and
all four slices must restart at the same strip. The lane discards beats until
it sees ``src_strip_start``, and sets ``INPUT_ERR`` for each beat that it
discards. A ``src_row_start`` that does not fall on beat 0 of a row, a missing
one, or a ``src_strip_start`` without ``src_row_start`` also sets
``INPUT_ERR``. Only ``src_strip_start`` realigns the writer. A strip start that
arrives inside a row ends that row, its beats are dropped and ``INPUT_ERR`` is
set.

4. Output pixels
================

``dst_valid`` is 1 for each cycle that carries four pixels, one per lane, and
the comparator must take every such cycle. ``dst_row_start`` marks the first
pixel of each output row and ``dst_strip_start`` the first pixel of a strip's
first row. An output row is ``COLS`` consecutive valid cycles. Rows follow one
another with no gap when their source rows are present. Each output pixel leaves
the east edge 15 cycles after its read slot (specification, section 4.2), the
same for every lane and every row. Its words may have been read earlier, as
early as two slots before the first read slot of its row.

5. Register map
===============

5.1 Access rules
----------------

Every access must be a 32-bit word access (``ahb_hsize`` = 2) to a mapped
address. Every access crosses the register bridge and completes with
``ahb_hreadyout`` low until it is done. An access returns a two-cycle ERROR
response, with no effect, in the cases of the following table.

==========================================================  ===================================
Case                                                        Addresses
==========================================================  ===================================
``ahb_hsize`` is not 2                                      all
unmapped address                                            all
core in reset                                               all
``BUSY`` is 1                                               coefficient tables, reads and writes
``COMMIT_PENDING`` is 1                                     writes to ``GEOM``, lane shadow
                                                            registers and the inactive
                                                            correction table
write                                                       read-only registers, active table
==========================================================  ===================================

An address that is not a multiple of 4 is unmapped.

5.2 Registers
-------------

The registers are listed in the following table. Reset values are 0. A lane
block lies at ``0x0100 + 0x80 l`` for lane ``l``.

================  ==========================  ======  ==================================================
Address           Name                        Access  Fields
================  ==========================  ======  ==================================================
``0x0000``        ``ID``                      RO      ``0x41525301`` (releases 1.0 to 1.2),
                                                      ``0x41525303`` (release 1.3, bits 7:0 set in
                                                      metal)
``0x0004``        ``CTRL``                    RW      [0] ``ENABLE``, [1] ``COMMIT`` (write 1 to
                                                      commit, reads 0), [5:4] ``READ_LANE``
``0x0008``        ``STATUS``                  RO/W1C  [0] ``BUSY``, [1] ``COMMIT_PENDING``,
                                                      [2] ``LANE_MISMATCH`` (W1C), [3] ``GEOM_ERR``
                                                      (W1C), [4] ``LIVE_TABLE``, [15:8] ``STRIPS``
                                                      (release 1.1)
``0x000C``        ``GEOM``                    RW      [9:0] ``COLS``, [27:16] ``ROWS`` (shadow)
lane + ``0x00``   ``U_P0_LO``, ``U_P0_HI``    RW      bits 31:0 and 39:32 of ``P0`` of ``u``
lane + ``0x08``   ``U_DP_LO``, ``U_DP_HI``    RW      ``DP`` of ``u``
lane + ``0x10``   ``U_D0_LO``, ``U_D0_HI``    RW      ``D0`` of ``u``
lane + ``0x18``   ``U_DD_LO``, ``U_DD_HI``    RW      ``DD`` of ``u``
lane + ``0x20``   ``U_A_LO``, ``U_A_HI``      RW      ``A`` of ``u``
lane + ``0x28``   ``V_P0_LO`` ... ``V_A_HI``  RW      the same five values of ``v``, to ``0x4C``
lane + ``0x50``   ``ROWSPAN``                 RW      [5:0] ``ROW_LO``, [13:8] ``ROW_HI``, signed
lane + ``0x54``   ``LANE_STATUS``             W1C     [0] ``CFG_ERR``, [1] ``ROW_ERR``,
                                                      [2] ``WINDOW_ERR``, [3] ``SWATH_ERR``,
                                                      [4] ``INPUT_ERR``, [5] ``CORR_ERR``
``0x1000``        ``COEF_U``                  RW      128 entries of 8 bytes, ``u`` coefficients
``0x1400``        ``COEF_V``                  RW      128 entries of 8 bytes, ``v`` coefficients
``0x2000``        ``CORR_NEXT``               RW      256 entries of 8 bytes, inactive table
``0x3000``        ``CORR_LIVE``               RO      256 entries of 8 bytes, active table
================  ==========================  ======  ==================================================

``LANE_MISMATCH`` is set on the fourth core edge after the lanes' outputs
differ, one edge after the pixels concerned leave the east edge. A read of a
lane register or a coefficient table completes on the third core edge after the
lane returns its data, and ``ahb_hreadyout`` stays low until then.

``LIVE_TABLE`` names the correction macro that the running strip reads (0 or
1), and ``STRIPS`` counts the strips started since the core reset, modulo 256.
A strip starts at the event that swaps the correction tables, so every strip
start toggles ``LIVE_TABLE`` and adds one to ``STRIPS``, and ``LIVE_TABLE``
always equals bit 0 of ``STRIPS``. Both fields change at edge ``g - 1``, where
``g`` is the edge at which the scheduler's ``row_go`` register is set for the
strip's first row (specification, section 5.3). ``COMMIT_PENDING`` falls at
the same edge, and the first correction read of the strip, at edge ``g``, is
from the new table. The strip's first pixel leaves the east edge at edge
``g + 38`` (3 stages to the lanes, its read slot 20 edges later and the
latency of section 4). Both fields are 0 after the core reset, read only and
ignore writes. Before the first strip after a core reset no strip runs,
``LIVE_TABLE`` reads 0 and the first strip reads macro 1. The fields were
added in release 1.1, and earlier releases read 0 in bits 4 and 15:8.

The ``_HI`` registers hold 8 bits, and their upper bits read 0. In every
register, bits outside the listed fields read 0 and ignore writes. The lane
registers and ``GEOM`` are shadows. The active copies are not readable.

5.3 Tables
----------

Entry ``e`` of a table lies at ``base + 8e``. Its low word (bits 31:0) is at
``base + 8e`` and its high word (bits 63:32) at ``base + 8e + 4``. A low-word
write is held in the staging register, which all tables share, and has no other
effect. A high-word write stores the high word and the staging register into the
entry as one 64-bit word. A low-word read reads the whole entry, returns its low
word and keeps the whole word in the capture register, which all tables share.
A high-word read returns bits 63:32 of the capture register and reads no table.
Software therefore writes low then high, and reads low then high, with no other
table access between them.

Coefficient writes go to the same entry of all four lanes. Coefficient reads
come from the lane that ``CTRL.READ_LANE`` selects.

5.4 Requests that meet
----------------------

The following table gives the outcome wherever two requests can meet on one
address or resource.

============================================================  ===============================================
Case                                                          Outcome
============================================================  ===============================================
correction read in its slot and an AHB read of ``CORR_LIVE``  the AHB read waits for the next edge that is
                                                              not a slot; both return the table's data
AHB write to ``CORR_NEXT`` during a strip                     goes to the inactive macro, never meets a slot
coefficient access while ``BUSY``                             ERROR, no effect
``CTRL.ENABLE`` cleared mid-row                               the row and any issued rows finish; ``BUSY``
                                                              stays 1 until their last pixel has left
write to a shadow register or ``CORR_NEXT`` after ``COMMIT``  ERROR until the strip's first row is issued
``COMMIT`` while ``COMMIT_PENDING``                           no further effect
AHB read of ``STATUS`` and a strip start                      every field but ``BUSY``, which lags by one
                                                              edge, is taken at the core edge that
                                                              decodes the read: decoded at ``g - 1`` it
                                                              returns the old ``LIVE_TABLE`` and ``STRIPS``
                                                              with ``COMMIT_PENDING`` = 1, decoded at ``g``
                                                              or later, up to the next commit, the new ones
                                                              with ``COMMIT_PENDING`` = 0, never a mix
AHB read of ``CORR_LIVE`` or ``CORR_NEXT`` and a strip start  one whole entry of the macro that has that
                                                              role on either side of the switch
writes meeting reads in the line buffer                       cannot occur: the writer's bank is never read
two AHB accesses                                              one at a time through the bridge
============================================================  ===============================================

6. Resets
=========

Each reset must stay asserted for at least 32 ``clk`` cycles and at least 4
``hclk`` periods, so that both synchronizers, the lanes' reset pipeline and the
bridge handshake are cleared. What each reset alone does is given in the
following table.

==============  ====================================================================================
Reset           Effect
==============  ====================================================================================
``rst_n``       Clears the core-domain registers: lanes, bank maps, spine stages, scheduler,
                registers (``ENABLE`` = 0, ``STRIPS`` = 0) and the table selection
                (``LIVE_TABLE`` = 0). The table staging and capture registers (section 5.3) are
                not cleared. SRAM contents are kept but are undefined for use, so the lanes must
                be configured again. ``src_ready`` falls in the cycle in which the internal reset
                asserts and stays 0 until software sets ``ENABLE``. The fabric side answers every
                access with ERROR while the core is in reset, and an access pending at the reset
                is answered with ERROR. After the reset the core side accepts a request only once
                it has seen the request low, so a request is never taken twice. A table write in
                flight at the reset may have landed.
``hresetn``     Clears the AHB-Lite slave and the fabric half of the bridge. The core keeps running.
                While ``hresetn`` is low, ``ahb_hreadyout`` is 1 from the fourth ``hclk`` edge after
                it falls (the fifth after power-up). A request that the core has already captured
                completes in the core and its response is dropped; one that it has not captured has
                no effect. A write whose data-phase edge comes after ``hresetn`` falls is never
                captured. In releases 1.0 to 1.3 such a write, up to two ``hclk`` edges after the
                fall, can land with the data then on ``ahb_hwdata`` (specification, section 8.7).
                After the reset, software tells whether a cut ``COMMIT`` was taken from
                ``COMMIT_PENDING`` or, once the strip has started, from ``STRIPS``. Release 1.0
                cannot tell once the strip has started. An address phase that the slave sees while
                its internal reset is still asserted after ``hresetn`` rises is answered with ERROR
                once that reset ends, with ``ahb_hreadyout`` low until then.
==============  ====================================================================================

7. Lane ports
=============

The lane's ports are listed in the following table. Every input is registered
inside the lane next to its pin, and every output comes from a register there.

=======================  =====  ======  ====================================================
Port                     Dir    Width   Function
=======================  =====  ======  ====================================================
``clk``                  in     1       core clock
``rst_n``                in     1       synchronized core reset, active low
``test_mode``            in     1       test mode
``scan_en``              in     1       scan shift enable
``scan_in``              in     16      scan chain inputs
``scan_out``             out    16      scan chain outputs
``src_data``             in     16      slice data
``src_valid``            in     1       slice valid
``src_ready``            out    1       slice ready, from a register
``src_row_start``        in     1       row marker
``src_strip_start``      in     1       strip marker
``dst_data``             out    10      output pixel
``dst_valid``            out    1       output valid
``dst_row_start``        out    1       row marker
``dst_strip_start``      out    1       strip marker
``row_ready``            out    1       every source row of the next output row is present
``row_go``               in     1       start the next output row
``row_go_strip``         in     1       with ``row_go``, the row starts a strip
``cfg_valid``            in     1       configuration access for this lane
``cfg_write``            in     1       write
``cfg_addr``             in     10      lane address (7.1)
``cfg_wdata``            in     64      write data
``cfg_rvalid``           out    1       read data valid
``cfg_rdata``            out    64      read data
``corr_valid``           in     1       correction delta for this lane
``corr_seg``             in     6       segment
``corr_du``              in     32      ``u`` delta
``corr_dv``              in     32      ``v`` delta
=======================  =====  ======  ====================================================

The lane's ``src_ready`` is registered and the slice path into the lane is a
two-entry skid buffer. ``row_ready`` reflects a captured ``row_go`` within 8
edges. A read on the configuration bus returns ``cfg_rvalid`` with its data a
fixed 4 edges after the lane captures the request. The configuration bus carries
at most one access every 8 cycles.

Every lane port, the scan ports and ``rst_n`` included, has 400 ps of input or
output delay outside the lane, counted as at the top, and 4.5 ns in mode
``shift``. The top's spine takes that share of the core period for its register
and its wire to the lane's edge, and the lane keeps the rest for its port
registers. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs drive 4 fF.

7.1 Lane addresses
------------------

The lane's configuration addresses are given in the following table. Register
data uses bits 31:0 of ``cfg_wdata`` and ``cfg_rdata``.

================  ====================================================================
Address           Contents
================  ====================================================================
``0x000-0x013``   shadow position values, in the order of the register map (word
                  ``i`` is lane offset ``4i``)
``0x014``         ``ROWSPAN`` shadow
``0x015``         ``LANE_STATUS``, write 1 to clear
``0x016``         ``GEOM`` shadow (the top writes it to every lane with its own)
``0x100-0x17F``   ``u`` coefficient table, 64 bits
``0x180-0x1FF``   ``v`` coefficient table, 64 bits
================  ====================================================================
