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
placed. Before the lane's timing views existed, both levels met timing under
the update, as the following table gives.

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

Top with the lane's views
=========================

The lane's timing views were written after the top's last placement. Timed
again with them, the top misses by a wide margin::

    kit what-if ars_top: FAIL, wns -1035.8 ps, tns -193043.2 ps, 0 don't-use cells
    whatif: wns -1035.8 ps, tns -193043.2 ps, 372 failing endpoints

Every failing endpoint starts at a lane pin, as the following table gives.

================================================  =========
Start and end                                     Endpoints
================================================  =========
``cfg_rvalid`` to ``u_cfg_bus.return_data``       256
``src_ready`` to the slice skid buffers           76
lane pixel outputs to ``u_pixel_spine``           29
``cfg_rvalid`` and ``row_ready`` to their first   6
registers
spine registers to lane inputs                    5
================================================  =========

The worst path is the read-data select of the configuration bus, where each
lane's ``cfg_rvalid`` selects 64 bits through one small inverter::

    u_lane0/cfg_rvalid (ars_lane)      773.2   589.8 ^
    _09325_/Y (INVx1_ASAP7_75t_SL)     789.7  1379.5 v
    rebuffer312/Y (BUFx5_ASAP7_75t_R)  198.6  1578.1 v
    u_cfg_bus.return_data[50]/D               1662.2 v    slack -1035.8

The cause is the order of the runs, not the kit update. The top's repair ran
before any lane view existed, so no path across a lane's edge was repaired.
The top must be placed again with the lane's slow view, and the
configuration bus's select may then need its own register stage. Until then
this check fails at the top.

Failing run
===========

A copy of the placed lane with 6,225 cells swapped to their barred SLVT twins
(AND2, AO21, AO22, inverters and buffers) was timed the same way. The check
failed on the barred cells while timing still met::

    kit what-if ars_lane: FAIL, wns 4.2 ps, tns 0.0 ps, 6225 don't-use cells

Not checked
===========

The fast corner, hold and mode ``shift`` were not
timed. The routed databases will need extraction with the update's rules in
place of the global route's estimate.
