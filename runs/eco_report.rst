.. ============================================================================
.. eco_report.rst : kit-update ECO of the frozen release, per level
.. ============================================================================

==========================
Kit-update ECO report
==========================

The late kit update was applied by ECO to the frozen release's routed
databases in the release 1.0 run: ``make -j3 signoff SIGNOFF_ARGS=--release``
on a fresh clone of commit c9162dd with an empty build folder. That run
rebuilt both frozen levels, whose DEFs came out byte for byte as in the
frozen release (commit 4247083), and judged them. It then took the ECO of the
lane (``make eco-lane``) and of the top on the lane's ECO views and GDS
(``make eco-top``), and judged each ECO layout whole in its ``eco``
variant (runs ``lane_release10_eco`` and ``top_release10_eco``), with the
update's extraction rules at every corner and the ``[frozen]`` check
against the frozen DEF. Every figure below comes from that run. Its ECO DEFs
are byte for byte those of the ECO's first sign-off runs in the frozen
release's build (``lane_eco_signoff_1``, ``top_eco_signoff_1``).

1. The update
=============

``make kit-update`` derives the update from the installed kit's slow-corner
Liberty files, router RC and extraction rules. It bars 218 cells: 92 SLVT
cells at their function's smallest drive and 156 AND-OR and OR-AND gates
with a three-input group (39 in each of the kit's threshold flavors L, R,
SL and SRAM), some cells counting under both rules. Each SLVT cell gets its larger SLVT drives and
its LVT and RVT twins as replacements. Each three-input gate gets every
allowed gate pair (60 cells) or, where no pair exists, the smallest trees of
three or four allowed gates (96 cells), each tree checked against the cell's
truth table. Wire capacitance on M1 to M7 is raised 10% in the router's RC
and in every table of the extraction rules. A platform copy without the SLVT
AND-OR library stops the script with ``no slow-corner Liberty file ... for AO
SLVT`` and exit 1 (ECO development record, section 1).

2. Instances changed
====================

The replacement works on the barred instances alone. Its counts in the
following table come from the lines ``eco barred:``, ``eco resized:`` and
``eco replaced:`` of the ECO stage's log of each level
(build/ars_lane_eco/reports/eco.log and build/ars_top_eco/reports/eco.log).

===============================================  ==========  ==========
Change                                           Lane        Top
===============================================  ==========  ==========
Barred instances in the frozen layout            12,429      747
SLVT cells put at their LVT twin                 4,409       51
SLVT cells put at a larger SLVT drive            0           0
Three-input gates replaced by a gate pair        5,263       441
Three-input gates replaced by three gates        2,581       255
Three-input gates replaced by four gates         176         0
Gates added by the replacement trees             10,953      951
Barred instances after the ECO                   0           0
===============================================  ==========  ==========

The gates that replaced the three-input gates are mostly AND3x1 and OR3x1
ahead of an AO21, OA211, AO221 or AND3 of the same flavor (the lane's most
common: AO32x1_R to AND3x1_R and AO21x1_R, 4,091 times; OA332x1_R to two
OR3x1_R and OA211x2_R, 1,168 times). Every barred SLVT cell took its LVT
twin, because the choice went by the slack at its pins and each had enough
for it. The full adder has no larger drive than x1, so its 1,598 SLVT
instances in the lane all went to LVT.

The sign-off command's ``frozen`` figures compare the ECO DEF with the
frozen DEF by instance name, so they count the replacement and the repair
together. A barred SLVT cell keeps its name at its twin, and the last gate of
each tree takes the name of the gate it replaces, so every barred instance
counts as resized, not as removed and added. The repair removed buffers only,
and a comparison of the two DEFs by name finds all 12,429 barred instances of
the lane and all 747 of the top among the resized.

The following table splits each sign-off figure as far as the logs allow.
The repair's counts come from the line ``eco repair:`` of eco.log, which
compares with the replaced layout before repair, and from the resizer's own
messages in the lane's later rounds (build/ars_lane_eco/logs/2_hold_FF.log
and 4_setup_SS.log). The round at TT alone (3_hold_TT.log) found hold met at
+14.3 ps and changed nothing. The top has no later rounds. The register rows
come from flow/eco/compare.py (reports/compare.txt of each ECO build).

==========================================  =======  =====  ===========================
Figure                                      Lane     Top    Source
==========================================  =======  =====  ===========================
Cells added (sign-off)                      11,814   1,369  ``cells_added``
Added, replacement trees                    10,953   951    ``eco replaced:``
Added, repair in the ECO stage              581      418    ``eco repair:``
Added, hold round at FF alone               280      none   2_hold_FF.log (RSZ-0032)
Cells removed (sign-off)                    365      314    ``cells_removed``
Removed, buffers taken out by the repair    365      314    eco.log (RSZ-0059)
Cells resized (sign-off)                    16,824   1,367  ``cells_resized``
Resized, barred instances (replacement)     12,429   747    ``eco barred:`` total
Resized, other cells (repair)               4,395    620    difference of rows above
Resized by the repair in the ECO stage      7,429    944    ``eco repair:``
Resized, hold round at FF alone             53       none   2_hold_FF.log (RSZ-0132)
Resized, setup round at SS alone            13       none   4_setup_SS.log (RSZ-0051)
Cells moved (sign-off)                      7,209    576    ``cells_moved``
Moved by the repair in the ECO stage        2,788    293    ``eco repair:``
Moved in the later rounds                   0        none   displacement 0.0 um
Registers resized                           2,001    101    compare.txt
Registers resized, barred flops at twin     181      1      ``eco resized: twin``
Registers moved                             687      38     compare.txt
Nets rerouted (sign-off)                    39,920   5,622  ``nets_rerouted``
==========================================  =======  =====  ===========================

The added cells add up exactly (10,953 + 581 + 280 in the lane, 951 + 418 at
the top). The top's resizer reports 327 buffers removed and 431 inserted in
the ECO stage. Thirteen of the removed buffers were ones the same repair had
inserted, since ``eco repair:`` counts 418 new cells, which leaves the 314
frozen buffers of the sign-off figure. The lane's 2,001 resized registers
hold 181 barred flops at their LVT twin (180 ``SDFHx1``, 1 ``DFFHQNx1``), so
the repair resized 1,820 registers of its own, and 100 at the top.

Only the replacement's share of the resized cells is given by the logs. The
repair's share (4,395 in the lane, 620 at the top) is the difference, and the
repair's own counts can't be matched to it. ``eco repair:`` compares with the
replaced layout, so its 7,429 (944 at the top) also hold resizes of the new
tree gates, which sign-off counts as added, and second resizes of barred
instances, which sign-off counts once. A cell resized again in a later round
counts in both rounds. The logs do not say how many of each there are.

The moved cells, the moved registers and the rerouted nets cannot be split
from the logs. The replacement's legalization reports only its displacement
(11,392.4 um in all and at most 11.9 um in the lane, 1,422.2 um and 9.0 um at
the top), not how many cells it moved. The repair's 2,788 (293) moves count
against the replaced layout, so they include moves of the new tree gates,
which sign-off counts as added. The later rounds moved nothing.

The clock tree's 985 cells in the lane and 747 at the top were held in place
through the ECO, and the ``frozen`` check passed its five items (ports, pins,
pin order, outline, clock tree) at both levels. The repair also resized and
moved cells that were not barred, so the nets rerouted are not only those
that the replacement touched.

3. Worst slack
==============

The following table gives the worst setup slack at SS and hold slack at FF,
as setup / hold in ps, four ways: the frozen release on the installed kit,
the frozen database under the update's capacitance, the same database with
its barred cells replaced and before any repair, and the ECO release. The
first and last columns are the sign-off command's figures, which time both
modes in one run and give one hold figure for both. The middle two come from
``make eco-timing`` (flow/eco/timing.tcl), which times each level with the
update's extraction at one corner and one mode a session. It reads the
lanes' ECO views at the top in both of them.

======  =====  =================  =================  =================  =================
Level   Mode   Frozen release     Frozen, update's   Replaced, not      ECO release
                                  capacitance        repaired
======  =====  =================  =================  =================  =================
lane    func   +47.5 / +8.4       +40.4 / +9.1       -114.7 / +9.0      +9.0 / +7.9
lane    shift  +759.3 / +8.4      +719.8 / +9.1      +712.5 / +9.0      +746.8 / +7.9
top     func   +27.8 / +8.8       +28.6 / +6.2       -27.7 / +10.0      +27.2 / +13.2
top     shift  +5646.3 / +8.8     +5626.1 / +6.2     +5626.2 / +10.0    +5618.2 / +13.2
======  =====  =================  =================  =================  =================

The replaced lane fails setup at 407 endpoints (total -9,547 ps) and the
replaced top at 5 (total -72.9 ps). Hold holds at every stage. The worst
paths before and after are the following.

* Lane, frozen under the update's capacitance: setup +40.4 ps from
  ``cfg_rdata[51]`` to its output port, and hold +9.1 ps at FF from the
  port ``cfg_wdata[60]`` into ``cfg_wdata_q[60]``, in both modes.
* Lane, replaced and not repaired: setup -114.7 ps from
  ``u_ctrl.release_lo[1]`` to ``u_bank_map.busy_tag[1]``, through the gate
  trees of the bank map's release logic. Hold is the same port path at
  +9.0 ps. In shift the worst setup is the path from ``rst_n`` to
  ``src_ready`` at +712.5 ps.
* Lane, after repair: setup +5.7 ps in the ECO's own timing from
  ``u_pixel_path.u_coef_table.taps_far[81]`` to
  ``u_pixel_path.u_interpolator.vprod[2][2][15]``, the multiplier whose SLVT
  full adders went to LVT; hold +6.0 ps from ``taps_far[46]`` to
  ``u_interpolator.hprod[2][13]``. Flat timing of the ECO release reads the
  same setup path at +5.9 ps in lane 2.
* Top, frozen under the update's capacitance: setup +28.6 ps from
  ``src_data[29]`` into the first skid stage of slice 1, and hold +6.2 ps at
  FF from ``ahb_hwdata[31]`` into ``u_bridge_fabric.req_wdata[31]``.
* Top, replaced and not repaired: setup -27.7 ps from ``src_data[4]`` into
  the first skid stage of slice 0, where the update's capacitance and the
  replaced gates on the input's path meet. Hold +10.0 ps at FF from
  ``u_corr_seq.port_count[3]`` to ``u_row_sched.phase[0]``.
* Top, after repair: setup +34.9 ps in the ECO's own timing from
  ``scan_in[38]`` into lane 2; hold +13.6 ps between the pixel spine's stages
  (``u_pixel_spine.data_stage[15]`` to ``data_stage[16]``).

Both ECO layouts passed their whole ``eco`` sign-off run under the release
bars, with the same limits as the frozen release::

    SIGNOFF PASS ars_lane-eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS ars_top-eco: 31 passed; not applicable: antenna, rebuilt,
    faults

The following table gives their other main figures beside the frozen
release's.

==========================  ==================  ==================
Figure                      Lane, frozen / ECO  Top, frozen / ECO
==========================  ==================  ==================
Hold at SS / TT             +19.8 / +11.9 ps,   +37.4 / +21.5 ps,
                            +21.9 / +14.0 ps    +38.9 / +21.5 ps
Static drop, VDD / VSS      0.84 / 0.77%,       1.19 / 1.50%,
                            0.84 / 0.77%        1.21 / 1.52%
Power, workload             116.2 / 117.6 mW    490.6 / 496.5 mW
Placed cells                40,786 / 52,235     15,024 / 16,079
Placed utilization          69.7% / 74.7%       62.9% / 63.0%
DRC, LVS                    pass, pass          pass, pass
==========================  ==================  ==================

4. Project checks on the ECO release
====================================

``make checks-eco``, ``make equiv-eco-lane``, ``make equiv-eco-top`` and
``make eco-timing`` ran on the ECO layouts in the same run and passed. No
barred instance remains at either level. The same check, pointed at the
frozen release's lane DEF in a separate run, failed with 12,429 instances of
55 barred cells.
The SLVT share is 17.1% in the lane and 9.8% at the top. Scan flush passed
through all 16 chains of the lane and the top's 4. Flat timing with the
update's extraction passed in both modes (setup +5.9 ps at SS, hold +8.0 ps
at FF), and both ECO netlists are equivalent to the RTL.

``make eco-timing`` is a report and fails only where one of its sixteen
timing runs writes no summary. Pointed at a top database cut short after
100,000 bytes, the timer stopped while reading it and the target failed.

5. Release runs
===============

The four sign-off runs of the release 1.0 run applied the release bars, in
which an open item fails and the main figures are compared with the record
in runs/signoff.csv. All four passed::

    SIGNOFF PASS ars_lane: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS ars_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults
    SIGNOFF PASS ars_lane-eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS ars_top-eco: 31 passed; not applicable: antenna, rebuilt,
    faults

A first start of the release run with both ``--record`` and ``--release``
was refused by the sign-off command, and a second one, at ``-j3`` on commit
7a1367f, failed the frozen top's record check because the top was
synthesized before the lane's timing view existed (top sign-off record,
run 7). The build then named the view as a prerequisite (commit c9162dd),
and the run above followed.

``make handoff`` then ran in the same build and collected ten views per
level and release under build/handoff: GDS, abstract LEF, Liberty at SS, TT
and FF, netlist, SPEF at SS and FF, and the SDC of modes ``func`` and
``shift``.

6. What was not checked
=======================

The worst paths after repair are named from the ECO's own timing of the
same layouts, not from the sign-off command's reports. The DRC deck sampled
windows as in the frozen release (36 of 176 in the lane, 231 of 1,152 at the
top), and the SRAMs stay black boxes in DRC and LVS with typical-only timing
views, so their timing figures are estimates. The top's timing before
repair reads the lanes' ECO views, not the frozen lanes under the update.
The repair at the update's capacitance works over the whole level and may
resize the scan flops, so it changes cells that were not barred (4,395
resized in the lane, 1,820 of them registers, and 620 at the top). How many
of the moved cells and rerouted nets are the repair's cannot be told from the
ECO's logs (section 2). Current density is not checked, because the kit
gives no limits.
