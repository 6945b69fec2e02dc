.. ============================================================================
.. grade_trial.rst : 1.6 GHz trial of both levels on the updated kit
.. ============================================================================

==========================
Trial of the 1.6 GHz grade
==========================

Release 1.1's patched RTL was synthesized at 0.625 ns with the kit update's
cell bars and wire capacitance, and both levels were placed, clock-tree built
and routed by the frozen release's scripts with the grade's settings (make
grade-lane-place grade-place-report grade-top-final, build/grade). Scan flops,
clock gates, the 5% derate and both uncertainties were in from the first
placement. Nothing in the RTL or the floorplan had been changed for the grade.
The lane repaired setup to 20 ps and the top to 15 ps. All figures are at SS
with the grade's constraints.

Synthesis
=========

The update bars the AND-OR and OR-AND gates with a three-input group in every
flavor, and synthesis replaced them with larger gates, so the lane came out 5%
larger than the frozen lane for the same logic, as the following table gives.

======================  ======================  ======================
Figure                  Frozen lane             Grade lane
======================  ======================  ======================
Period                  0.689 ns                0.625 ns
Cells                   33,573                  34,438
Cell area               4,951 um2               5,199 um2
LVT / RVT / SLVT        20.5 / 65.8 / 13.6 %    22.3 / 64.4 / 13.4 %
Estimate of the layout  -12 ps                  -14 ps
======================  ======================  ======================

The change in area is mostly AO32, AO332, OA332, AO331 and OA331 (-1,054 um2
together) against AO22, OA222, AO222 and OAI22 (+1,074 um2). The top's own
logic came to 7,532 cells with an estimate of -22 ps.

Synthesis's estimate ranked the lane's paths by register word as follows.
These are the classes that the 1.45 GHz work had found::

    -59.0   u_row_select.tap_pixels  -> u_interpolator.vprod    (products)
    -57.0   u_coef_table.taps_far    -> u_interpolator.vprod    (products)
    -31.9   u_interpolator.vprod     -> u_interpolator.vert     (vertical sum)
    -31.6   u_coef_table.taps_far    -> u_interpolator.hprod    (products)
    -30.9   u_interpolator.hprod     -> u_interpolator.quarter  (horizontal sum)
    -29.5   u_ctrl.row_start         -> u_v_position.s2         (40-bit add, select)
    -17.7   u_ctrl.row_start         -> u_u_position.s2

At the top the worst class was the synchronized core reset into the spine's
skid buffers, 287 bits across the die::

    -64.4   u_core_reset.u_sync.q    -> g_slice[*].u_spine.g_stage[*].u_skid.side_data (161 bits)
    -27.8   u_core_reset.u_sync.q    -> u_skid.side_full
    -26.9   u_core_reset.u_sync.q    -> u_row_sched.drain
    -24.6   u_row_sched.rows_left    -> u_row_sched.issue_early

Placement
=========

After placement and its setup repair, the lane read +4.0 ps on the placement
estimate and +3.0 ps after a global route, with no overflow and 18.7% of the
tracks used. The top read +13.9 ps and -5.1 ps (TNS -44.5 ps), the misses
being the reset into the spine's skid buffers of slice 1. The lane's worst
placed paths were the products (``taps_far[91] -> vprod[3][0][13]``, +3.0 ps)
and the horizontal sum (``hprod[5][4] -> quarter[14]``, +9.1 ps).

Read-to-output stages
=====================

The latency of 15 cycles (12 in the lane) holds only if every register stage
from the line-buffer read to the lane's output register closes at 0.625 ns.
make grade-stage-slack times each stage's data pins at SS, on the placement
estimate with ideal clocks and on the routed lane's extraction with its tree.
Edge 1 is the window word that takes the banks' read data and edge 12 the
lane's port register, as the following table of the trial's lane gives.

====  ===================================  =========  =========
Edge  Registers                            Placed     Routed
====  ===================================  =========  =========
1     window words (SRAM read data)        +310.3 ps  +303.6 ps
2     column-shifted bank pixels           +63.3 ps   +131.1 ps
3     tap rows, coefficients at products   +69.0 ps   +246.5 ps
4     vertical products                    +4.0 ps    +39.0 ps
5     vertical sums and rounding           +12.3 ps   +56.0 ps
6     horizontal products                  +11.8 ps   +48.2 ps
7     horizontal sum and rounding          +7.0 ps    +52.7 ps
8     clipped pixel                        +191.0 ps  +296.1 ps
9     delay                                +323.4 ps  +442.3 ps
10    delay                                +374.7 ps  +442.0 ps
11    delay                                +392.2 ps  +445.7 ps
12    lane output register                 +248.8 ps  +343.3 ps
====  ===================================  =========  =========

Every stage closes. The products and sums at edges 4 to 7 are the tightest,
and edges 8 to 11 hold the clipping and three plain delays with at least
190 ps to spare, so the chain has room for a retiming should a later change
need it. The 15 cycles hold at 0.625 ns without an RTL change, and none was
made.

Routing
=======

The trial's routed figures are given in the following table.

=====================  ===========  ===========
Figure                 Lane         Top
=====================  ===========  ===========
Setup, SS              +20.0 ps     +17.3 ps
Hold, SS               +27.3 ps     +34.2 ps
Hold, FF               +10.3 ps     +12.3 ps
Router violations      0            0
SLVT share             21.8%        14.7%
=====================  ===========  ===========

The routed trial went on to the project's checks and the lane's sign-off,
which found four misses. Their causes and fixes are in the record of the
grade's closure. Not checked at the trial: IR drop, DRC and the testbench.
