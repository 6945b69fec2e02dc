.. ============================================================================
.. synthesis.rst : synthesis of both levels at TAPS = 6
.. ============================================================================

=======================
Synthesis
=======================

Both levels were synthesized at ``TAPS`` = 6 from their complete RTL, with the
slow-corner libraries of LVT, RVT and SLVT, the late kit update's don't-use
list and wire capacitance, registers kept by name and polarity, ``ICGx1``
clock gates on enabled registers, high effort and four threads (``make
synth-lane``, ``make synth-top``). At the top the four lanes are hardened
blocks, which had no timing view yet. Each netlist was proved equivalent to
its RTL (``make equiv-lane``, ``make equiv-top``), and the early sign-off
checks of both levels (lock, sdc, constrained, exceptions) passed on them.

Cause
=====

A first trial of the lane ran before its bank map was written, with a
stand-in kept in the build folder. Its slowest paths were the row-start and
row-go selects in front of the 40-bit accumulators, which missed 689 ps by
up to 32 ps even without wires, and the interpolator's products::

    u_ctrl.row_start -> u_pixel_path.u_u_position.s2[39]      -31.7 ps
    row_go_q -> u_ctrl.go_v_p[38]                             +3.2 ps

Fix
===

The lane's RTL was re-pipelined on those paths, and synthesis moved to high
effort, which the estimate rated 1.3% better. On the complete lane no group
misses the period less 60 ps without wires but the vertical products.

Figures
=======

The figures of both levels are in the following table. The slack is
synthesis's estimate, which counts the wires, buffers and clock tree that
layout will add.

=========================  ==============  ==============  ==============
Figure                     Lane, trial     Lane            Top
=========================  ==============  ==============  ==============
Cells                      37,105          35,063          7,734
Registers                  6,479           6,626           2,781
Clock gates                194             221             272
Planned cells              70,000          70,000          20,000
Standard-cell area         5,423 um2       5,219 um2       1,266 um2
Macro area                 4,816 um2       4,816 um2       1,376 um2
LVT share                  19.9%           21.6%           2.3%
RVT share                  67.7%           67.1%           96.7%
SLVT share                 12.4%           11.4%           1.0%
Estimated slack at 689 ps  -17 ps          -16 ps          0 ps
=========================  ==============  ==============  ==============

Both levels come out at half their planned sizes or less at ``TAPS`` = 6, so 5
and 4 were not tried and the package keeps 6. SLVT stays far below its 35%
ceiling.

Paths
=====

The estimate's latest lane path is the slice ready, which the reset register
drives through a gate and the reset's fan-out, and the next is a vertical
product::

    rst_pipe[1] -> src_ready                        slack -15.8 ps
    u_row_select.tap_pixels[68] -> vprod[1][2][17]  slack  -7.2 ps

The lane groups in the following table need more than the period less 60 ps
by one of two timings at 689 ps with ideal clocks: with wires by fan-out and
no buffering (the synthesis report), and without wires (OpenROAD). The two
bracket what layout will see.

=======================================================  =========  ========  =====
Start and end (register words)                           By fanout  No wires  Paths
=======================================================  =========  ========  =====
``u_row_select.tap_pixels`` to ``u_interpolator.vprod``  -49.4      +51.9     179
``u_coef_table.taps_far`` to ``u_interpolator.hprod``    -37.7      over 60   91
``u_coef_table.taps_far`` to ``u_interpolator.vprod``    -33.3      +59.2     185
``u_interpolator.vert`` to ``u_interpolator.hprod``      -31.7      over 60   6
``u_interpolator.hprod`` to ``u_interpolator.quarter``   -30.9      over 60   18
``u_ctrl.row_start`` to ``u_v_position.s2``              -24.1      over 60   31
``row_go_q`` to ``u_ctrl.go_count``                      -16.3      over 60   10
``u_ctrl.row_start`` to ``u_u_position.s2``              -4.9       over 60   29
=======================================================  =========  ========  =====

At the top every group meets the period less 60 ps without wires. By fan-out
the core reset's tree comes closest, into the slice spine's skid buffers
(+16.9 ps, 72 paths) and the row scheduler (+28.9 ps).

Not checked
===========

The top was timed without the lanes' views, so paths into and out of the
lanes are not judged. In mode ``shift`` OpenROAD leaves the 1,585 lane
registers behind clock gates unclocked, because a gate whose test enable is
held at 1 passes no rising edge there. In mode ``func`` the top's core reset
bypass is built as one ``OA222`` cell, which case analysis on ``test_mode``
does not cut, so ``rst_n`` still reaches the core registers under its bound.
A trial with the bypass term on a wire of its own in the reset synchronizer
(``test_mode && !rst_n``) was cut, and ``rst_n`` then reached only the
synchronizers' first stages.
