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
