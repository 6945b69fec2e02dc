.. ============================================================================
.. status_eco.rst : register change of release 1.1 by ECO
.. ============================================================================

==============================
Release 1.1 ECO record
==============================

Release 1.1 adds ``STATUS.LIVE_TABLE`` and ``STATUS.STRIPS`` at the top
(interface specification, section 5.2) as a functional ECO on release 1.0's
routed top, the kit-update ECO's final layout (specification, section 8.4).
The figures below come from the release 1.1 run, ``make -j4 signoff
SIGNOFF_ARGS=--release`` on a fresh clone of commit 254b801 with an
empty build folder, run ``top_release11`` of the run table. It took 125
minutes, and ``make handoff`` followed in the same build. The same ECO was
first run in a development build on release 1.0's databases, whose whole
sign-off run with ``--record`` (``top_status_record``) gave SIGNOFF PASS with
30 checks and wrote the variant's record. Its layout is the one that the
release run rebuilt.

1. Logic patch
==============

The patched RTL (``eco/status_rtl.patch`` on a copy of ``rtl/``) was
synthesized with the kit update's cell list as the reference netlist: 7,482
cells and 2,859 registers, eight more registers than release 1.0 and no barred
cell. ``flow/eco/logic_patch.py`` compared it with release 1.0's top on 4,096
random values at their shared registers, ports and macro outputs. Of 4,131 end
points compared, 9 changed (the D inputs of ``u_regs.access_rdata`` bits 4
and 15:8), and the eight ``u_regs.strips`` registers are new. After the patch
its own comparison found all 7,592 end points of the patched database equal
to the reference. A patch with one added cell left out (``--damage``) made 9
end points differ, and the script failed as it should.

The cells added and removed by kind are given in the following table, from
build/ars_top_status/reports/patch.log.

=============================================================  =====  =======
Kind                                                           Added  Removed
=============================================================  =====  =======
Scan flops (``SDFHx1``, the ``STRIPS`` register)               8      0
OR-AND gates (``OA211``, ``OA22``, ``OA222``)                  18     5
AND-OR gates (``AO21``, ``AO22``, ``AO221``)                   8      0
Inverting gates (``OAI21``, ``OAI22``, ``NOR2``, ``NAND2``)    16     2
AND and OR gates (``AND2``, ``AND3``, ``OR2``, ``OR3``)        11     31
Inverters                                                      6      7
``XNOR2``                                                      1      0
Total                                                          68     45
=============================================================  =====  =======

Each removed cell is named in the log with its reason, all of the form
"drove only the replaced next state of u_regs.access_rdata[N]": 7 cells each
for bits 4, 8 and 9 and 4 each for bits 10 to 15. Most of them (24 ``OR3``
and 7 ``AND3``) are the gate trees that the kit-update ECO had put in place
of three-input AND-OR gates in that logic. No added cell is barred by the
update.

2. Layout
=========

``flow/eco/status.tcl`` read release 1.0's final database, removed the
fillers, locked every other cell and placed the new cells at the middle of
the cells that they connect to before legalizing them into free sites. The
largest move in legalization was 7.6 um (``strips[6]``). Each new register
took the nearest ungated leaf net of the core clock's tree, 1.9 to 4.6 um
from its buffer. The registers joined the three ``clk`` chains, each to the
shortest chain at the time after its flop nearest to them, which took the
chains from 911, 911 and 912 flops to 914 each, so the chain rule of
specification section 2.3 still holds. ``strips[0]`` follows a flop 102 um
away, because the chain that had room runs west of the register block. The
script named 147 touched nets, 68 of them new and without wires, dropped the
wires of the other 79 (``status nets rerouted: 147, wires dropped: 79``) and
routed them again, with no router violation. The sign-off command's
``frozen`` figures were: cells added 68, removed 45, resized 0, moved 0, nets
rerouted 224. A comparison of the NETS sections of the two final DEFs of the
release 1.1 run (``build/ars_top_eco/final.def`` and
``build/ars_top_status/final.def``) found the same number of nets whose wires
differ: 111 with other wires, 68 added and 45 removed, as in
``reports/compare.txt``. They fall into the classes of the following table.

===============================================================  ====
Nets with other wires than at the start                          Nets
===============================================================  ====
Named by the script, wires dropped and routed again              79
Named by the script, new nets of the patch                       68
Removed, the output nets of the 45 removed cells                 45
Pin taken off by the scan insertion, not named (``net4370``)     1
Moved by the detailed router, over or next to new cells          24
Moved by the detailed router, 66 to 71 um from any new cell      7
Total                                                            224
===============================================================  ====

The 45 removed nets (for example ``_06684_`` and ``_10964__eco0_y``) lost
every pin, and the script destroys such nets and takes them off its list
before it counts. ``net4370`` runs from buffer ``load_slew4414``, which
``u_row_sched.segments[5]`` drives, to the scan input of
``u_regs.geom_cols[8]`` and seven logic pins. ``strips[3]`` went in between
these two flops, so the script took the scan input of ``geom_cols[8]`` off
``net4370`` but named only the flop's own output net, ``_00983_``. The
incremental global route found the net open, removed its wires and routed 148
nets, the 147 and this one, and the detailed route wired it again. The
script's list therefore misses a net whose scan input is taken off behind a
buffer; the router repairs it, but the list undercounts. No net in the DEF comparison was renamed,
none is a supply net (the SPECIALNETS sections are equal) and none differs
only in the order of its wires.

The last 31 nets kept their pins and their wires were not dropped. The
detailed router moved pieces of them while it cleared the 34 violations of its
first iteration in five more. Its log names no net that it ripped up, so this
cause rests on where the changes lie: each of the 31 has a changed piece
within 0.13 um, on the same layer, of a new wire of a rerouted net. Twenty-four
(for example ``_06750_``, ``scan_en_tree_0_69_net`` and ``net8342``) lie over
or within 0.25 um of a new cell. The other seven (``_02201_``,
``clknet_0__03521_``, ``net1593``, ``net1674``, ``net2003``, ``net5968`` and
``net6084``) lie near x = 247 um, y = 117 um, beside the new wires of the
scan enable net ``net8469``, which now also reaches three ``strips`` flops,
and of ``status_00069``, the scan path from ``strips[2]`` to
``u_cfg_bus.cfg_wdata[75]``. ``clknet_0__03521_`` is a clock net; its pins
are unchanged and only its wire to one clock pin moved.

3. Timing
=========

No end point of the change failed, so no repair was run. The following table
gives the worst slack of both releases, from ``make status-timing`` (each
mode and corner in a session of its own, with the update's extraction) and,
in the last row, the sign-off command.

===========================================  ================  ================
Figure                                       Release 1.0       Release 1.1
===========================================  ================  ================
func, setup at SS                            +40.8 ps          +40.3 ps
func, hold at FF                             +13.6 ps          +12.9 ps
shift, setup at SS                           +5,631.8 ps       +5,631.8 ps
shift, hold at FF                            +13.6 ps          +12.9 ps
Sign-off, setup at SS / hold (worst corner)  +27.2 / +13.2 ps  +27.1 / +12.0 ps
===========================================  ================  ================

In release 1.0 the worst setup path at SS in the flow's timing ends at the
scan input of ``u_lane2`` (+40.8 ps). In release 1.1 it ends at the D input of
``u_regs.strips[7]`` (+40.3 ps), the end of the counter's carry chain. The
worst hold at FF in release 1.1 is a new scan path, from
``u_regs.staging[13]`` to the scan input of ``u_regs.strips[7]`` (+12.9 ps).

4. Checks of release 1.1
========================

``make checks-status`` passed: the exception list of the sign-off file
equals the patch's, no barred cell, the SLVT share, the scan flush of every
chain (4 chains of 111 and 914 flops), flat timing at the update's
capacitance in both modes (setup +5.9 ps at SS, hold +8.0 ps at FF, both
inside a lane), the four-state reset run on the patched RTL (82 checks, no
unknown control output), latency on the patched bench (15 cycles) and the
route gate (13 items). The final netlist is equivalent to the patched RTL
(``make equiv-status``). ``check-status-except`` failed as it should on a
list one name short.

5. Release runs
===============

The first release 1.1 run, ``make -j4 signoff SIGNOFF_ARGS=--release`` on a
fresh clone of commit cac4dc2, judged the frozen top, the ECO top and release
1.1 side by side while a CI trial ran on the same machine. Each top-level
run's own process holds about 13 GB, and the kernel's out-of-memory killer
stopped release 1.1's run four minutes in (``make: *** [flow/release.mk:38:
signoff-status] Killed``). The other four runs gave SIGNOFF PASS (``ars_lane``
29 checks, ``ars_lane-eco`` 30, ``ars_top`` 30, ``ars_top-eco`` 31), and
every final DEF of that run equalled those of the release 1.0 run and of the
development build byte for byte. Release 1.1's sign-off now waits for the
frozen top's, so that at most two top-level runs go at once, and the
release run was repeated on a fresh clone of commit 254b801 with no
other job but the CI trial, which was started at a lower priority and marked
first for the out-of-memory killer.

6. Not checked
==============

The ECO was not tried on the frozen release's top, only on release 1.0's. The
matching of nets by random values is not a proof, and rests on the
equivalence checks above. ``ID`` was not changed, so software cannot tell the
release from a register (review finding S5).
