.. ============================================================================
.. spare_trial.rst : trial of release 1.3's spares in metal
.. ============================================================================

==========================
Spare trial of release 1.3
==========================

The trial shows that release 1.3's spares can carry a change of release
1.1's size in the metal layers alone (design review findings H2 and H3). On
a copy of release 1.3's routed top, release 1.1's ``STRIPS`` counter and the
read terms of ``access_rdata`` bits 15:8 are built again from spares and
joined by connections only (make spare-trial, runs ``top_spare_trial_1`` and
``top_spare_trial_2`` of the run table). The trial is not a release and runs
outside CI and make signoff.

1. Method
=========

flow/spare/trial.py takes the 54 cells of release 1.1's change that compute
the counter and the read terms, maps their function onto the spare kinds
with the nets' arrival times at SS, and checks the new cone against the old
one on 4,096 random values at its 16 outputs before any routing. Each mapped
cell takes the nearest free spare of its kind, from the ``regs`` block first.
The new registers take the clock leaf net of the old ones, and their ``SE``
and ``SI`` stay on the block's low tie, so they are on no scan chain in the
trial while the old registers keep their places on the chains. The old
cells' inputs move to the block's low tie, because with the old cells left
on their nets the added load cut the worst setup slack at SS from 38.3 to
12.1 ps, on an address decode into ``u_regs.op[2]``. No cell is added,
removed, moved or resized, and the fill stays. flow/spare/trial.tcl routes
the changed nets, extracts with the update's rules and times both tops alike
at SS and FF in both modes. The sign-off command then runs the bench on the
trial's final netlist (``--only gatesim``) and the ``[frozen]`` check of the
base layers, placement, pins, outline and clock tree against release 1.3's
final DEF (``--only frozen``), with the eight spare flip-flops that join the
clock tree excepted by name (signoff/ars_top.trial.toml).

2. First trial
==============

On release 1.3's first layout, whose ``regs`` block held 16 flip-flops and
132 gates, the rebuild took 8 flip-flops and 109 gates. The block lacked 1
AND2x2, 1 INVx1, 1 NAND2x1, 1 NOR2x1, 3 OA21x2 and 4 OR2x2, which came from
five grid groups up to 29.4 um away. Timing was met (setup at SS +40.8 ps,
hold at FF +12.5 ps), and the bench and the frozen check passed. In the
spare kinds release 1.1's 60 gates need nearly twice as many cells, because
an ``OA211``, ``OA222`` or ``OAI21`` becomes two or three spares, so the block
held about 1.4 times the change, not twice. The blocks were sized again from
this rebuild (specification, section 8.6): the ``regs`` block holds twice
it, with 16 flip-flops and 242 gates, and the ``sched`` and ``ctrl`` blocks
once.

3. Trial on the released layout
===============================

The following lines are from build/spare_trial/summary.txt of the second
trial, on the layout that the release run rebuilds.

::

    spare trial: 54 old cells rebuilt as 103 gates and 8 flip-flops, 111 spares taken, 111 of them in block regs
    spare trial: nets rerouted, 178, wires dropped: 67
    spare trial: cells, 170 cells reconnected, 0 added, 0 removed, 0 moved, 0 resized, fill 1350423 before and 1350423 after
    spare trial: paths through the spares, setup SS 87.6 ps, hold FF 48.8 ps; into the spare flip-flops: setup SS 137.3 ps, hold FF 48.8 ps
    spare trial: bench on the trial's netlist, pass, 20 of 20 items pass
    spare trial: frozen base layers, pass, 8 of 8 items pass, 199 nets rerouted

The spares taken by kind are given in the following table, with their
distance from the cells that they replace.

=========  =====  =========  ========
Kind       Count  Mean (um)  Max (um)
=========  =====  =========  ========
SDFHx1     8      7.9        12.8
INVx1      16     1.0        2.9
NAND2x1    13     3.8        6.0
NOR2x1     10     3.3        5.2
AND2x2     6      4.1        5.5
OR2x2      21     5.3        7.8
XOR2x1     3      2.4        3.1
AO21x1     16     3.7        7.0
OA21x2     15     3.4        6.6
AO22x1     3      1.3        1.5
=========  =====  =========  ========

The worst slack of both tops is given in the following table, in ps.

=====  ======  ==========  ============  =========  ===========
Mode   Corner  Setup, 1.3  Setup, trial  Hold, 1.3  Hold, trial
=====  ======  ==========  ============  =========  ===========
func   SS      +36.5       +40.8         +39.4      +39.4
func   FF      +194.4      +194.4        +13.4      +12.5
shift  SS      +5631.8     +5631.8       +39.4      +39.4
shift  FF      +5799.5     +5799.5       +13.4      +13.6
=====  ======  ==========  ============  =========  ===========

The worst hold path at FF is the scan path into the old ``strips[7]``, whose
clock leaf takes the new registers as well. Setup improves at SS because the
old cells no longer load the shared nets.

4. Not run
==========

The trial's GDS, DRC, LVS, the sign-off routing check and equivalence were
not run, and the new registers stay off the scan chains. make
check-trial-map-bad gives one NOR2 the function of an AND2 and fails the
random comparison, and the frozen check with an empty exception list fails
on the clock tree, naming the eight spare flip-flops.
