.. ============================================================================
.. synthesis.rst : trial synthesis of both levels at TAPS = 6
.. ============================================================================

=======================
Trial synthesis
=======================

Both levels were synthesized at ``TAPS`` = 6 from the slow-corner libraries of
LVT, RVT and SLVT, with the late kit update's don't-use list and wire
capacitance, registers kept by name and polarity, ``ICGx1`` clock gates on
enabled registers and four threads (``make synth-lane``, ``make synth-top``).
The top's RTL is complete, with the four lanes as hardened blocks that have no
timing view yet. The lane's bank map was not yet written, so the lane ran with
a stand-in kept in the build folder, and its figures will move when the bank
map lands. Each netlist was proved equivalent to its RTL (``make equiv-top``
for the top, and the same job on the trial lane).

Figures
=======

The figures of both levels are in the following table. The timing estimate
counts wires, buffers and the clock tree that layout will add.

=========================  ==============  ==============
Figure                     Lane (trial)    Top
=========================  ==============  ==============
Cells                      37,105          7,793
Registers                  6,479           2,781
Clock gates                194             284
Planned cells              70,000          20,000
Standard-cell area         5,423 um2       1,272 um2
Macro area                 4,816 um2       1,376 um2
LVT share                  19.9%           1.0%
RVT share                  67.7%           98.5%
SLVT share                 12.4%           0.4%
Estimated slack at 689 ps  -17 ps          +1 ps
=========================  ==============  ==============

Both levels come out well under their planned sizes at ``TAPS`` = 6, so 5 and
4 were not tried and the package keeps 6. SLVT stays far below its 35% ceiling.

Paths
=====

The estimate's latest lane path is the slice ready, which a reset register
drives through a gate::

    rst_pipe[1] -> src_ready        arrives 109.7, needed 93.0, slack -16.8

The groups in the following table need more than the period less 60 ps. The
slack is at 689 ps with ideal clocks, first with wires by fan-out and no
buffering (the synthesis report), then without wires (OpenROAD), so the two
bracket what layout will see.

=======================================================  =========  ========  =====
Start and end (register words)                           By fanout  No wires  Paths
=======================================================  =========  ========  =====
``u_ctrl.row_start`` to ``u_u_position.s2``              -147.6     -31.7     36
``u_ctrl.row_start`` to ``u_v_position.s2``              -145.1     -20.2     34
``row_go_q`` to ``u_ctrl.go_v_p``                        -115.1     +3.2      39
``u_coef_table.taps_far`` to ``u_interpolator.vprod``    -103.0     +5.6      192
``src_valid`` (port) to ``u_skid.main_data``             -68.1      +27.0     18
``u_coef_table.taps_far`` to ``u_interpolator.hprod``    -58.6      +30.0     97
``u_row_select.tap_pixels`` to ``u_interpolator.vprod``  -54.4      +37.0     177
``u_interpolator.vprod`` to ``u_interpolator.vert``      -37.8      +47.3     71
``u_interpolator.hprod`` to ``u_interpolator.quarter``   -26.9      +52.6     19
=======================================================  =========  ========  =====

At the top every group meets the period less 60 ps without wires. By fan-out
the skid buffers of the slice spine come closest, from ``side_full`` to their
data registers (-26.2 ps, 127 paths), since one full flag enables 36 data bits.

Not checked
===========

The lane's bank map is a stand-in, so its paths (``u_bank_map``) are left out
of the table. The top was timed without the lanes' views, so paths into and
out of the lanes are not judged. In mode ``shift`` OpenROAD leaves the 1,585
lane registers behind clock gates unclocked, because a gate whose test enable
is held at 1 passes no rising edge there. In mode ``func`` the top's core
reset bypass is built as one ``OA222`` cell, which case analysis on
``test_mode`` does not cut, so ``rst_n`` still reaches core registers through
it under its bound.
