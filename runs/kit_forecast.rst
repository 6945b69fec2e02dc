.. ============================================================================
.. kit_forecast.rst : frozen levels timed as a forecast of the kit update
.. ============================================================================

======================================
Kit update forecast and repair margins
======================================

The frozen flow now loads nothing of the late kit update (review finding E1).
The update is seen only in a forecast, ``make check-forecast``, which times
each level's placed and routed layout at SS in mode ``func`` with the update's
wire capacitance, counts the barred instances by cell, and then swaps the
barred SLVT cells, first to the next larger SLVT drive of their name where the
kit has one and else to the same drive in LVT, then all to LVT as a bound. The
three-input AND-OR and OR-AND gates keep their own timing, so the pairs that
will replace them are not forecast. The check gates nothing; it fails only
where a report could not be written.

1. Lane
=======

The first frozen lane on the installed kit (commit 7f6d12e, setup repair
margin 5 ps, run ``lane_route_m5``) holds 10,798 barred instances once routed.
Most are three-input gates in RVT and LVT (AO32x1 4,713, OA332x1 1,451,
AO332x1 637) and SLVT cells at their smallest drive (FAx1 1,129, MAJx2 291,
OR2x2 288). The capacitance alone costs the routed lane 4.5 ps. The barred
SLVT cells cost far more, because the full adder has no larger drive than x1,
so every SLVT full adder goes to LVT. The worst forecast path is the ``v``
position accumulator (``u_ctrl.row_start`` to
``u_pixel_path.u_v_position.s2[31]``), with four LVT full adders on it:

.. code-block:: text

   forecast ars_lane routed, installed kit: setup 15.3 ps, tns 0.0 ps, 0 failing endpoints
   forecast ars_lane routed, update capacitance: setup 10.8 ps, tns 0.0 ps, 0 failing endpoints
   forecast ars_lane routed, update capacitance, barred SLVT at the next drive or LVT: setup -52.1 ps, tns -3115.6 ps, 252 failing endpoints

The setup margin of the lane's repair (after the tree, at global route and in
the routed hold repair) was then raised, in the same commit's scripts with
only that setting changed, to 30 ps and to 60 ps (runs ``lane_route_m30`` and
``lane_route_m60``, 4 threads). The following table gives the routed lane at
SS.

======  ===========  ==========  ===========  ============  =========  ======
Margin  Frozen       Update      Next drive   Endpoints     LVT bound  SLVT
        setup        capacit.    or LVT       failing                  share
======  ===========  ==========  ===========  ============  =========  ======
5 ps    +15.3 ps     +10.8 ps    -52.1 ps     252           -70.7 ps   20.9%
30 ps   +39.9 ps     +35.5 ps    -27.5 ps     102           -47.2 ps   29.0%
60 ps   +39.7 ps     +38.9 ps    -8.7 ps      18            -36.7 ps   31.3%
======  ===========  ==========  ===========  ============  =========  ======

Above 30 ps the lane's own worst path stays at +39.7 ps. It is the
``src_valid`` input into the skid buffer's ``main_full``, which carries 73 ps
of hold buffers and so cannot be made faster. The larger margin still lifts
the paths below it, and at 60 ps the forecast leaves 18 endpoints within
8.7 ps, all in the interpolator's vertical sum (``vprod`` to ``vert``). The
lane now repairs setup with 60 ps of margin. The frozen lane's hold at FF reads
+5.9 ps in the flow at that margin, against +10.0 ps at 5 ps.

2. Top
======

The top at commit e33955d (setup margin 5 ps) read +44.8 ps placed on the
installed kit and +14.4 ps with the update's capacitance, so the long spine
wires lose 30.4 ps at placement. The routed top loses far less (the repair
after routing buffers the long nets). The top now repairs setup with 30 ps of
margin. The following table gives the top at commit 107a47b with the lane of
the 60 ps margin.

=======  ==============  ==========  ============  ==========  ==============
Stage    Barred          Installed   Update        Next drive  LVT bound
         instances       kit         capacitance   or LVT
=======  ==============  ==========  ============  ==========  ==============
placed   694             +31.6 ps    +4.2 ps       -3.9 ps     -7.3 ps
routed   737             +37.9 ps    +36.5 ps      +36.5 ps    +36.5 ps
=======  ==============  ==========  ============  ==========  ==============

The placed top's one failing endpoint under the barred-cell swap is a single
path of 3.9 ps. The routed top meets the update with 36.5 ps to spare before
its three-input gates are replaced.

3. Frozen release
=================

The lane's grid changed after these runs (M5 straps at 4.944 um, lane
sign-off record, run 4), so the frozen release's layouts differ from those
above. The forecast of the frozen release run (commit 4247083) gave the
following figures at SS.

=====  =======  =======  =========  ==========  ==========  ==========
Level  Stage    Barred   Installed  Update      Next drive  LVT bound
                                    capacit.    or LVT
=====  =======  =======  =========  ==========  ==========  ==========
lane   placed   11,045   +24.0 ps   +14.1 ps    -38.8 ps    -68.4 ps
lane   routed   12,429   +43.5 ps   +40.4 ps    -24.0 ps    -30.4 ps
top    placed   707      +55.5 ps   +39.6 ps    +32.0 ps    +27.8 ps
top    routed   747      +32.5 ps   +28.6 ps    +28.6 ps    +22.4 ps
=====  =======  =======  =========  ==========  ==========  ==========

The routed lane's forecast at the next drive fails on 5 endpoints (tns
-29.5 ps), against 18 before the grid change. Its worst is 24.0 ps, more than
the 8.7 ps of run ``lane_route_m60``, on fewer endpoints.

4. What was not checked
=======================

The forecast does not place the pairs of gates that replace the three-input
gates, and does not legalize the larger SLVT drives, so the ECO's own figures
may differ from it. Hold under the update is not forecast. The margins were
judged on the lane's routed forecast alone. Only three margins were run on
the lane and one on the top.
