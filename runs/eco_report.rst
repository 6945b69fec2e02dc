.. ============================================================================
.. eco_report.rst : kit-update ECO of the frozen release, per level
.. ============================================================================

==========================
Kit-update ECO report
==========================

The late kit update was applied by ECO to the frozen release's routed
databases (commit 4247083, ``make signoff`` of that commit). The ECO stages
as merged (commit cc8e978) ran in the build of the frozen release layouts, whose DEFs
are byte for byte those of the release run, lane first (``make eco-lane``),
then the top on the lane's ECO views and GDS (``make eco-top``). Each ECO
layout was then judged whole by the sign-off command in its ``eco`` variant
(runs ``lane_eco_signoff_1`` and ``top_eco_signoff_1``), with the update's
extraction rules at every corner and the ``[frozen]`` check against the
frozen DEF. A rerun of both ECO stages with the change of commit 33581a4, which only
adds the worst paths to the log, gave the same DEFs; the paths named below come from
it.

1. The update
=============

``make kit-update`` derives the update from the installed kit's slow-corner
Liberty files, router RC and extraction rules. It bars 218 cells: 92 SLVT
cells at their function's smallest drive and 156 AND-OR and OR-AND gates
with a three-input group (39 in each flavor, SRAM included), some cells
counting under both rules. Each SLVT cell gets its larger SLVT drives and
its LVT and RVT twins as replacements. Each three-input gate gets every
allowed gate pair (60 cells) or, where no pair exists, the smallest trees of
three or four allowed gates (96 cells), each tree checked against the cell's
truth table. Wire capacitance on M1 to M7 is raised 10% in the router's RC
and in every table of the extraction rules. A platform copy without the SLVT
AND-OR library stops the script with ``no slow-corner Liberty file ... for AO
SLVT`` and exit 1 (ECO development record, section 1).

2. Instances changed
====================

The counts in the following table come from the ECO's log and from
flow/eco/compare.py against the frozen DEF. The rows from cells added down
are the sign-off command's ``frozen`` figures where it gives them.

===============================================  ==========  ================
Change                                           Lane        Top
===============================================  ==========  ================
Barred instances in the frozen layout            12,429      747
SLVT cells put at their LVT twin                 4,409       51
SLVT cells put at a larger SLVT drive            0           0
Three-input gates replaced by a gate pair        5,263       441
Three-input gates replaced by three gates        2,581       255
Three-input gates replaced by four gates         176         0
Buffers and inverters added by the repair        581         418
Hold buffers added at FF alone                   280         in the row above
Cells added (sign-off)                           11,814      1,369
Cells removed (sign-off)                         365         314
Cells resized (sign-off)                         16,824      1,367
Cells moved (sign-off)                           7,209       576
Registers resized, moved                         2,001, 687  101, 38
Nets rerouted (sign-off)                         39,920      5,622
Barred instances after the ECO                   0           0
===============================================  ==========  ================

The gates that replaced the three-input gates are mostly AND3x1 and OR3x1
ahead of an AO21, OA211, AO221 or AND3 of the same flavor (the lane's most
common: AO32x1_R to AND3x1_R and AO21x1_R, 4,091 times; OA332x1_R to two
OR3x1_R and OA211x2_R, 1,168 times). Every barred SLVT cell took its LVT
twin, because the choice went by the slack at its pins and each had enough
for it. The full adder has no larger drive than x1, so its 1,598 SLVT
instances in the lane all went to LVT.

The clock tree's 985 cells in the lane and 747 at the top were held in place
through the ECO, and the ``frozen`` check passed its five items (ports, pins,
pin order, outline, clock tree) at both levels. The repair sized and moved
many cells beyond the replaced ones, so most nets were rerouted, not only
those that the replacement touched.

3. Worst slack
==============

The following table gives the worst setup slack at SS and hold slack at FF
three ways: the frozen release on the installed kit (its sign-off runs), the
frozen database under the update with the barred cells replaced and before
any repair (the ECO's own timing, mode ``func``), and the ECO release (the
``eco`` sign-off runs).

======  =====  ========================  ===================  ==================
Level   Mode   Frozen release            Update, before       ECO release
                                         repair
======  =====  ========================  ===================  ==================
lane    func   +47.5 ps / +8.4 ps        -114.7 ps / +12.7    +9.0 ps / +7.9 ps
lane    shift  +759.3 ps / +8.4 ps       not timed            +746.8 / +7.9 ps
top     func   +27.8 ps / +8.8 ps        -27.7 ps / +10.0     +27.2 ps / +13.2
top     shift  +5646.3 ps / +8.8 ps      not timed            +5618.2 / +13.2
======  =====  ========================  ===================  ==================

The worst paths before and after are the following.

* Lane, frozen under the update's capacitance alone: setup +38.4 ps from
  ``src_valid`` into ``u_skid.main_full``, a port path whose hold buffers set
  it.
* Lane, replaced and not repaired: setup -114.7 ps from
  ``u_ctrl.release_lo[1]`` to ``u_bank_map.busy_tag[1]``, through the gate
  trees of the bank map's release logic.
* Lane, after repair: setup +5.7 ps in the ECO's own timing from
  ``u_pixel_path.u_coef_table.taps_far[81]`` to
  ``u_pixel_path.u_interpolator.vprod[2][2][15]``, the multiplier whose SLVT
  full adders went to LVT; hold +6.0 ps from ``taps_far[46]`` to
  ``u_interpolator.hprod[2][13]``. Flat timing of the ECO release reads the
  same setup path at +5.9 ps in lane 2.
* Top, replaced and not repaired: setup -27.7 ps from ``src_data[4]`` into
  the first skid stage of slice 0, where the update's capacitance and the
  replaced gates on the input's path meet.
* Top, after repair: setup +34.9 ps in the ECO's own timing from
  ``scan_in[38]`` into lane 2; hold +13.6 ps between the pixel spine's stages
  (``u_pixel_spine.data_stage[15]`` to ``data_stage[16]``).

Both ECO layouts passed their whole ``eco`` sign-off run, with the same
limits as the frozen release::

    SIGNOFF PASS ars_lane-eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS ars_top-eco: 30 passed; not applicable: antenna, rebuilt,
    faults, record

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

``make checks-eco``, ``make equiv-eco-lane`` and ``make equiv-eco-top`` ran on
the ECO layouts and passed: no barred instance at either level (the same
check, pointed at the frozen release's lane DEF, fails with 12,429 instances
of 55 barred cells), SLVT 17.1% in the lane and 9.8% at the top,
scan flush through all 16 chains of the lane and the top's 4, flat timing
with the update's extraction in both modes (setup +5.9 ps at SS, hold +8.0
ps at FF), and equivalence of both ECO netlists with the RTL.

5. Release runs
===============

``signoff run --release`` ran on both levels in both variants, after the runs above, and passed::

    SIGNOFF PASS ars_lane: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS ars_lane-eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS ars_top-eco: 31 passed; not applicable: antenna, rebuilt,
    faults
    SIGNOFF PASS ars_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

While the ECO variant's release run was under way, the ECO stages of both
levels were rebuilt in the same build folder after the change of commit
33581a4; their DEF and GDS files came out byte for byte as before. The
frozen top's release run read the lane's report of the frozen release run.

6. What was not checked
=======================

Hold before repair and every figure of mode ``shift`` before repair were not
timed. The ECO ran in the frozen release's build, not in one ``make
signoff`` with the frozen release, and release 1.0 has not had its own
``make signoff`` run from a fresh clone. The DRC deck sampled windows as in
the frozen release, and the SRAMs stay black boxes in DRC and LVS with
typical-only timing views.
