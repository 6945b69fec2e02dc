.. ============================================================================
.. kit_update_whatif.rst : placed levels timed with the late kit update
.. ============================================================================

==============================
Kit update what-if timing
==============================

The late kit update bars 218 cells (the SLVT cells at their function's
smallest drive and every three-input AO and OA gate) and raises the
capacitance of M1 to M7 by 10%. Each placed level was timed at the slow
corner in mode ``func`` with the update's don't-use list and layer RC, after
a global route. The check fails on any barred cell in the placement or on a
negative setup slack.

Result
======

Synthesis and placement already run with the update, so no barred cell is
placed and both levels meet timing under it. The figures are in the
following table.

==========  ============  =========  ========  ========
Level       Barred cells  WNS        TNS       Verdict
==========  ============  =========  ========  ========
ars_lane    0             +4.9 ps    0.0 ps    pass
ars_top     0             +24.4 ps   0.0 ps    pass
==========  ============  =========  ========  ========

The worst paths are the window's column shift into the row select in the
lane, and the read-lane select of the configuration bus at the top::

    ars_lane  u_pixel_path.u_window.bank_pixels[30] -> u_row_select.tap_pixels[222]   +4.9 ps
    ars_top   u_cfg_bus.read_lane[1] -> u_cfg_bus.rdata[25]                          +24.4 ps
    ars_top   u_regs.geom_rows[0] -> u_regs.geom_err                                 +29.3 ps

The lane's 4.9 ps is the margin that the update leaves. Any further loss in
the window path, such as the clock tree's skew, will show here first.

Failing run
===========

A copy of the placed lane with 6,225 cells swapped to their barred SLVT twins
(AND2, AO21, AO22, inverters and buffers) was timed the same way. The check
failed on the barred cells while timing still met::

    kit what-if ars_lane: FAIL, wns 4.2 ps, tns 0.0 ps, 6225 don't-use cells

Not checked
===========

Paths into and out of the lanes at the top are not timed, because the lane
has no timing view yet. The fast corner, hold and mode ``shift`` were not
timed. The routed databases will need extraction with the update's rules in
place of the global route's estimate.
