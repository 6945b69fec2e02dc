.. ============================================================================
.. rtl_fixes.rst : RTL changes called for by trial synthesis
.. ============================================================================

==========================
RTL fixes after synthesis
==========================

1. Slice input of the skid buffer
=================================

The lane's trial synthesis at 689 ps (4 threads, synthesis estimate with
fan-out wires) showed the slice's valid pin driving the enable of all 18 data
flops of the lane's input skid buffer. Those paths missed the lane's 269 ps
input share by 42 to 52 ps. The data registers now load in every cycle in
which their slot is free or being emptied, whatever the valid says, and only
the two occupancy flops look at the pin. A word loaded without a beat is never
marked valid. The lane and top unit benches and all nine testbench runs pass
unchanged.

The following table compares the slice input paths before and after.

===========================  =====================  =======================
Run                          Worst slice input      Source
===========================  =====================  =======================
lane trial synthesis         -42 to -52 ps          before the change
synth_lane (CI trial)        not among the paths    after the change; the
                             under +21.6 ps         list ends at +21.6 ps
===========================  =====================  =======================

2. Reset bypass
===============

Synthesis merged the test-mode bypass of the top's reset synchronizers into a
single OA222 cell. Case analysis on ``test_mode`` does not cut a path through
such a cell, so in mode ``func`` the ``rst_n`` pin still reached about 2,700
core registers, both in timing and in the crossings search. The bypass is now
written as its own AND gate ahead of the OR, at both levels. The sign-off
crossings check has not yet been run on a routed layout to confirm the cut.

3. Four-lane gathers at the top
===============================

This change was made after the RTL freeze. Its reason is the placed top's
kit-update forecast and the review finding E2 (Design Review of the Plan,
section 2). On the placed top of commit cfe881c the update missed by 31.9 ps
on 11 endpoints, all in two gathers that brought the four lanes to one
register in one cycle: the lanes' marker comparison into the status flag
(``u_pixel_spine.*_first`` to ``u_pixel_spine.mismatch``) and the
configuration read-back (``u_cfg_bus.read_lane`` through the lane select to
``u_cfg_bus.rdata``). The lanes span about 600 um, and placement cannot
shorten those paths.

Both gathers now take a register stage more. Each lane's markers are compared
with lane 0's in a register of their own (``lane_differs``), and the flag ORs
the three results an edge later. On the read-back, each lane's return
register takes the lane's data only when that lane was read
(``read_select``), so the four returns meet in an OR into ``gather_data``
with no select, and ``rdata`` loads from there. ``LANE_MISMATCH`` sets one
core edge later than before and a lane read takes one more core cycle, both
inside an access that holds ``ahb_hreadyout`` low (specification, sections
5.1 and 5.4). The lane's RTL is unchanged.

The first placement with the new RTL put the lanes' return registers near the
middle of the spine, and the forecast then missed by 47.7 ps from lane 0's
``cfg_rdata`` pins into them. The top's global placement now holds each
return register one lane hop from its lane pin on the line to the AHB-Lite
read data pins, as it holds the spine stages. The following table gives the
placed top's forecast (SS, update capacitance, barred SLVT cells at the next
SLVT drive).

==================================  ===========  ===========  ==================
Top placement                       Installed    Update       Worst path
==================================  ===========  ===========  ==================
cfe881c, update loaded in the flow  n/a          -31.9 ps     the two gathers
0c295c5, register stages            -12.2 ps     -47.7 ps     lane 0 to
                                                              ``return_data``
e33955d, return registers held      +44.8 ps     +14.4 ps     no failing path
==================================  ===========  ===========  ==================

The testbench's nine runs passed in the simulator with the new RTL, and the
sign-off command's lock, design, bench, coverage and mutants checks of the top
passed (mutants: 2 of 2 items, with the two known survivors of the lane's
correction queue, testbench README section 5).
