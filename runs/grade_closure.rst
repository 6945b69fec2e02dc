.. ============================================================================
.. grade_closure.rst : misses after the 1.6 GHz trial and their fixes
.. ============================================================================

============================
Closure of the 1.6 GHz grade
============================

The routed trial (runs/grade_trial.rst) went through the project's checks
(make checks-grade) and the lane's sign-off (signoff run
signoff/ars_lane_1600.toml). Four misses followed, and a fifth came with the
lane that fixed one of them. Three were fixed in the implementation, and two
stay open because neither the design nor the flow causes them. Each figure is
at SS with the grade's constraints unless the text names another corner.

1. Flat timing of the top's port paths
======================================

The top alone closed at +17.3 ps, but flat timing across the hierarchy read a
miss on a top path into a port::

    flat func SS: setup -1.1 ps from u_regs.enable$_DFFE_PP_/QN to src_ready[0]

The same path with the same parasitics read +30.2 ps in the top alone. The
output delay counts from the mean clock arrival of the registers. In the top
alone the reference register is a top register (``u_cfg_bus.cfg_addr[0]``,
335.3 ps), and the path shares most of its clock tree with the launching
register, so 30.3 ps of reconvergence pessimism come off. In the flat view
the reference is a lane register (``u_lane2/u_ctrl.pixel[8]``, 328.3 ps)
that shares only the root, and 5.9 ps come off. The difference is 31 ps on
every port path that the top launches or captures.

The top now repairs setup to 35 ps in place of 15 ps (flow/top/grade_1600.tcl).
The next run read +18.8 ps in the top alone and +6.0 ps in the flat view.

2. IR drop at the ends of the lane's channel rows
=================================================

The lane's sign-off missed the lane's share of the drop on VSS::

    fail drop/VSS: 1.1039 % (at most 1), 7.73 mV at clkbuf_sram6536 (114.858, 42.12)

The worst point was the right-hand end of a channel row between banks 8 and
9, where the SRAM clock buffer sits next to bank 9's clock pin. The uniform
M5 straps put VSS at 111.084 um and VDD at 113.556 um in that channel, whose
rows run from 109.35 to 115.29 um, so the buffer was 4.2 um of M1 and M2 rail
from its VSS strap. The rest of the lane read under 6 mV.

A first change, six strap pairs in the bank pairs' pitch in place of five,
was tried on a separate build and dropped: its straps at the channel ends
fell on the macros' halos, so the row end stayed 4.0 um from its VSS strap.
The grid now adds one strap of either net in each channel, VDD 0.3 um inside
the left end of the rows and VSS 0.3 um inside the right end
(``channel_end_straps``, flow/lane/pdn.tcl), at 109.62 and 115.02 um in the
channel above. The lane then read 0.84% on VSS and 0.93% on VDD, with setup
+21.1 ps and hold +9.0 ps at FF.

3. The lanes' scan inputs at the top
====================================

The new lane's timing views moved the top's worst path to the lanes' scan
inputs in mode ``func``, which run from the top's north pins about 70 um to
the lane pins behind a port buffer alone. The repair may not size a port
buffer, and after the tree and after routing it fell short::

    worst path from scan_in[46] to u_lane2/scan_in[14], slack -18.782 (after the tree)
    scan_in[30] -> u_lane1/scan_in[14]    -0.3 ps (routed)

The RVT ``BUFx4`` took 57 ps into the 10.5 fF of its wire and the lane pin.
The grade's port buffers are ``BUFx6f_ASAP7_75t_SL`` (flow/top/grade_1600.tcl),
and the top then read +25.9 ps routed and +13.9 ps in the flat view. The top's
SLVT share rose from 14.7% to 15.1%, and to 17.3% with the pins of section 5.

4. Utilization of the lane at the floorplan
===========================================

The floorplan check failed on the lane::

    MISS lane: utilization at the floorplan is 63.58%, the outline was sized for 63% (from 2.0 points below to 0.5 above)

The outline is release 1.0's, sized at RTL freeze for 63% with the frozen
netlist, which reads 62.02% in it. The grade's netlist is 5% larger for the
same logic because of the update's bars (runs/grade_trial.rst). A synthesis
at the highest effort, tried on a separate build, gave 5,189 um2 in place of
5,199 um2, which reads 63.52% and still misses. Placement reaches 68.8% and
the lane routes with no violation. The miss stays open in signoff/pending
(``grade-check-lane``), because the outline is fixed and no logic may be
dropped to reach a size.

5. Pins of the top
==================

The top's first full sign-off failed the ``[frozen]`` table, which keeps
release 1.1's ports, pins, pin order and outline::

    fail pins: 319 changes: ahb_haddr[0] (was M5 318.912 178.656 318.936 178.74, is M5 315.648 178.656 315.672 178.74) ...
    fail pin_order: 288 changes

The flow's pin placer places the top's pins by their connections, inside the
regions of the floorplan, and the grade's netlist moved them. The grade's
floorplan now takes every signal pin from a list written from release 1.1's
routed top (flow/top/pins_release11.csv, by flow/pin_list.py), and the scan
pins stay there instead of moving to their chains' ends. make
check-grade-pins writes the list again from release 1.1's DEF and compares.
The ``[frozen]`` check then passed (4 of 4 items), and the top read +20.5 ps
of setup at SS and +10.1 ps of hold at FF, and +10.0 ps in the flat view.

6. The strips run at 0.625 ns
=============================

Every sign-off run of the grade's testbench passed except one::

    fail run/test=strips: BENCH FAIL, after: ERROR bench @148185.313 ns: the sweep shows no STATUS read decoded at edge g - 1 of a strip into table 0
    sweep: old fields up to -8.067 ns from edge g, new from -5.568 ns; decoded at g - 1: 0 into table 0, 0 into table 1; at g: 0 and 0

The run's ``STATUS`` sweep (release 1.1's bench patch) aims single reads at
the core edges on either side of a strip's switch. Its candidates are grid
points 16 core periods apart, which is 10 ns at 0.625 ns, exactly four fabric
periods, so every candidate puts the fabric edge at one phase of the core
cycle. The latest read that showed the old fields and the earliest that
showed the new were 2.5 ns apart, one fabric period, so no read could be
placed within a core period on either side of the switch. The same run
passed at 0.627 ns in both benches. It
fails whatever the design, and the testbench is locked for this release, so
the run stays in the top's sign-off bench and is listed open. The sign-off
command does not run coverage or mutants while a run fails, and reruns the
failing run on both netlists, so the top's ``coverage``, ``mutants`` and the
``strips`` items of ``gatesim`` are listed open with it. The top's coverage
and mutants are judged instead on a configuration of the same RTL with the
top's other eleven runs (make grade-top-coverage). The lane's bench leaves
out the run at 0.625 ns and carries it at 0.627 ns, because a bench holds at
most twelve runs and the crossing runs also go at 0.627 ns there.

Figures
=======

The figures before and after the fixes are given in the following table.

================================  ===============  ===============
Figure                            Trial            After the fixes
================================  ===============  ===============
Lane setup, SS                    +20.0 ps         +21.1 ps
Lane hold, FF                     +10.3 ps         +9.0 ps
Lane drop, VDD / VSS              0.93 / 1.10 %    0.93 / 0.84 %
Top setup, SS                     +17.3 ps         +20.5 ps
Top hold, FF                      +12.3 ps         +10.1 ps
Flat setup, func SS               -1.1 ps          +10.0 ps
Flat hold, func FF                +10.3 ps         +9.8 ps
Top pins changed, against 1.1     not measured     0 of 355
SLVT share, lane / top            21.8 / 14.7 %    25.9 / 17.3 %
Lane utilization at floorplan     63.58%           63.58% (open)
================================  ===============  ===============
