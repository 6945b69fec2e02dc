.. ============================================================================
.. lane_place.rst : lane placement, timing repair and scan pin group
.. ============================================================================

=======================
Lane placement
=======================

Both runs placed a lane netlist from a trial synthesis whose bank map was a
stand-in, because the lane's own synthesis had not yet run. It had 37,309 cells,
6,479 of them registers, and 10,239 um2 with the macros. The floorplan came out
at 148.34 x 110.97 um of core, 62.9% utilization, and every figure below is at
the slow corner with the lane's constraints, after a global route.

Cause
=====

The first run repaired design rules only. Two kinds of path missed. The
interpolator's vertical sums are the longest logic in the lane, and the scan
swap adds about 18 ps to each register, so they missed by 12 ps::

    u_pixel_path.u_interpolator.vprod[3][2][6] -> vert[2][3]    -12.0 ps

The scan pin group sat at the lane's west end, so the chain from the east end
ran most of the lane's width to its pin::

    scan_out[0] (output)    required 269.00  actual 288.98    -19.98 ps

Fix
===

Detailed placement now runs setup repair after design repair, which sizes the
interpolator's cells and puts repeaters on long wires. The scan pins sit in
the middle of the north edge, between the correction and the lockstep pins,
and each chain snakes through its strip in 5 um columns toward the side of its
scan output pin.

Figures
=======

The figures before and after are in the following table.

==================  ============  ============
Figure              Run 1         Run 2
==================  ============  ============
WNS                 -12.0 ps      +20.0 ps
TNS                 -60.7 ps      0.0 ps
Hold, ideal clock   -6.8 ps       -6.7 ps
Overflow            0             0
Cell area           11,094 um2    11,160 um2
Chain wire          not measured  11,170 um
==================  ============  ============

The global route used 18.5% of the M2 to M6 tracks, and its tightest area was
at 103% of what detailed routing can fill.

Lane netlist
============

Run 3 placed the lane's own synthesis with the same flow: 35,063 cells, 6,626
registers, 221 clock gates. The core is 148.34 x 108.81 um at 62.9%, and 67.8%
once placed. The scan swap kept the two reset flops off the chains and tied 207
inferred gates to ``scan_en``. Sixteen chains of 414 flops run 11,260 um in all,
and ``scan_en`` drives 15 buffers over 289.

The following table gives its figures.

==================  ============
Figure              Run 3
==================  ============
WNS                 +6.5 ps
TNS                 0.0 ps
Hold, ideal clock   -8.1 ps
Overflow            0
Cell area           10,943 um2
SLVT share          14.2%
==================  ============

The worst path is the window's column shift into the row select::

    u_pixel_path.u_window.bank_pixels[56] -> u_row_select.tap_pixels[200]    +6.5 ps

The global route used 18.3% of the tracks. Its first routes overflowed 5,218
tracks and the later rounds cleared them. The tightest area is at the foot of
the channel between banks 6 and 7, at 116% of what detailed routing can fill,
with 1.9% of the die above 100%. The early sign-off run passed the tap rule on
all 37,419 cells.

Hold is judged with ideal clocks and no hold repair, so it stays open until
the clock tree is built. No router DRC has run yet.
