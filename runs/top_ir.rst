.. ============================================================================
.. top_ir.rst : static IR drop of the top and its power grid
.. ============================================================================

=====================
Top IR drop
=====================

The top's first whole sign-off run (runs/top_signoff.rst, run 2, commit
650bab9) failed the static IR check on both rails::

    fail drop/VDD  11.89 % (at most 2), 83.2 mV at u_lane0 (78.105, 57.108)
    fail drop/VSS   7.43 % (at most 2), 52.0 mV at u_lane3

The workload's power is 488.6 mW, of which each lane draws 115.8 mW and each
correction table 10.0 mW, on a die of 639.522 x 178.740 um (0.1143 mm2). That
is a power density of 4.27 W/mm2, about three times the 1.25 to 1.6 W/mm2 that
the plan's budget assumed.

Diagnosis
=========

The analysis's current file shows how a hardened block is modelled. Each
lane's current enters at one node on each of its M6 supply straps, at the
strap's middle (x = 77.4 um for lane 0), so the whole 165 mA of a lane is
drawn along one north-south line. From there it climbed into the single M7
strap nearest that line and ran along it to the M8 straps, which were 1.6 um
wide and 25 um apart, and from those to one 1.6 um M9 strap per rail every
50 um. The kit gives M7 to M9 about 0.40 ohm a square, so none of these
layers is much better than M6, and a 1.6 um strap has 0.25 ohm/um. A hand
estimate of the M7 strap alone (18 mA over 12.5 um at 0.74 ohm/um) gives
about 80 mV, close to the 83 mV measured. The top's own cells read about
35 mV of drop, so the grid was also too weak away from the lanes.

The deck limits M8 and M9 to 2.0 um of width and asks 1.0 um of spacing beside
a long strap. M8 and M9 carry no signals, and the top routes only 4,685 um of
signal wire on M7 (sign-off routing figures of run 2), none of it over the
lanes.

Fix
===

The grid was changed in flow/top/pdn.tcl and flow/top/settings.tcl (commit
b8d6005):

- M8 and M9 straps of 1.6 um at a pitch of 5.2 um for each pair, VDD and VSS
  alternating with 1.0 um between them.
- M7 straps of 0.544 um at 2.16 um over the lanes and the correction tables
  (macro grids), and at 5.4 um in the spine (was 10.8 um).
- Bumps centred on the die with every 16 um pad inside it, on a
  checkerboard of 25 um: VDD on even columns of even rows, VSS on odd
  columns of odd rows, so each rail still has a bump every 50 um in x and y
  (52 VDD and 36 VSS bumps).
- Feed points every 4 um along each of the rail's M9 straps that lies under
  a pad (576 for VDD, 408 for VSS), written by the power grid stage and put
  into signoff/ars_top.toml by flow/feed_points.py, which CI also runs as a
  check that the two agree.

Before the change the variants were compared on the top's placed database,
each grid written as DEF and solved with OpenROAD's grid analysis, using the
instance powers, layer resistances and feed-point boxes of the failing run,
which gives the same per-strap model of the lanes' current (11.81% for the
old grid, against 11.89% in sign-off). The
estimates (VDD / VSS) were 2.2% with the dense M8
and M9 alone, 1.5% / 1.5% with the dense M7 over the lanes and the centred
bumps, and 1.3% / 1.4% with the spine's M7 at 5.4 um. The spine's M7 pitch
mattered most for the cells between the two correction tables. A 40 um bump
pitch was also estimated (1.4% / 1.2%) and not taken, since 50 um meets the
budget.

Result
======

A sign-off run of the IR check alone (``--only ir``) on the rebuilt top::

    drop/VDD  1.1864 % (at most 2), 8.31 mV at u_lane3 (562.809, 57.108)
    drop/VSS  1.4966 % (at most 2), 10.5 mV at u_lane0 (76.807, 57.112)

The following table compares the two grids.

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
VDD drop                11.89%      1.19%
VSS drop                7.43%       1.50%
Power                   488.6 mW    488.6 mW
Power density           4.27 W/mm2  4.27 W/mm2
======================  ==========  ==========

The rebuilt top's flow report reads setup +41.4 ps at SS and hold +6.4 ps at
FF.

Both pending rows of the IR check were removed. The worst points are still
the lanes' single current lines, which the lanes' own grid spreads in the
real layout; the lane's own drop (at most 1.0%, lane sign-off) adds to these
figures, within the 3% per rail of the specification.

Not checked: current density (ASAP7 has no DCCURRENTDENSITY values), and the
drop with the lanes' current spread over their area, which the analysis does
not model.
