.. ==========================================================================
.. p2_rectangular_fences.rst : placement with rectangular fences
.. ==========================================================================

===========================================
p2: placement with rectangular lane fences
===========================================

1 Setup
=======

The design of 129,351 cells (13,860 registers) was placed with the lane
fences of doc/floorplan.rst, section 4: one rectangle per pair, and two
boxes for lanes 4 and 5 whose bounding box is closed by the keep-out.
During global placement only the part of the keep-out inside that
bounding box was blocked.

2 Global placement and repair
=============================

Global placement converged after about 1,500 iterations. Its routability
estimate found a fair share of crowded tiles, which global routing will
have to confirm:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 814.7191
   [INFO GPL-0042] Number of overflowed tiles: 29378 (27.27%)
   [INFO GPL-1012] Total routability artificial inflation: 85281.58 (+4.13%)

Placement repair met the fanout limit of 8 with 12,734 buffers:

.. code-block:: text

   [INFO RSZ-0035] Found 1970 fanout violations.
   [INFO RSZ-0038] Inserted 12734 buffers in 2586 nets.
   Design area 3081612 um^2 56% utilization.

That is 2.021 mm2 of standard cells in 3.859 mm2, or 52.4% by the
definition of doc/floorplan.rst.

3 Detailed placement refused a full fence
=========================================

Detailed placement stopped on a cell of lane 3 that stood inside its own
fence:

.. code-block:: text

   Cells joined to lane fences: 10100
   [ERROR DPL-0017] cannot place instance g_lane\[3\].u_lane/_15767_.

The fence held 55.5% of cells on average, repair buffers included, but
global placement had packed the lanes into dense clusters, and the
buffers added next to them left no free site within reach. With a
larger search range the run did not finish in 25 minutes. The fences
are therefore dissolved after global placement and the regions kept as
suggestions. Detailed placement then took 4 seconds, and each region
held 55.3% to 55.7% of cells.

4 Timing at placement
=====================

Timing was taken at the slow corner with placement parasitics, scan
flip-flops, clock gates, 5% derates and the uncertainty of the
specification. Straight after placement repair the worst slack was
-10.951 ns (TNS -81,004.6 ns). The worst paths ran through chains of
small buffers on high-fanout controls: the scan enable (13,869 loads),
the core reset behind the test multiplexer (13,729 loads) and the
pipeline clear of u_cadence (385 loads, then enables of 450 to 690
loads).

One setup repair pass on the worst endpoints (297 s) rebuilt those nets
and left the figures below. It now runs at the end of placement repair.

=====================  ==========  ============
Figure                 Repair off  One pass
=====================  ==========  ============
Worst setup slack      -10.951 ns  -3.410 ns
Total negative slack   -81,004.6   -13,339.3 ns
Worst hold slack       -0.366 ns   not repaired
Cell area              2.021 mm2   2.025 mm2
=====================  ==========  ============

The remaining worst paths are given in the table below, one row for each
pair of register groups, with the logic depth in cells other than
buffers.

========  ============  =====  ===============================================
Slack     Group         Depth  Start and end
========  ============  =====  ===============================================
-3.410    clk           40     u_synthesis.band_re to u_synthesis.w01_history
-3.275    clk           32     u_synthesis.band_re to u_synthesis.w23_history
-2.765    clk           35     u_sum.out_re to u_synthesis.w23_history
-2.552    clk           6      g_lane.phase to g_lane.weight.re_pending
-2.305    clk           44     u_sum.out_im to u_synthesis.w01_history
-2.200    clk           1      scan_en to every scan enable (13,869 loads)
-2.187    asynchronous  2      test_mode to every reset pin (13,729 loads)
-2.124    clk           7      u_synthesis.step to u_synthesis.operand
-1.711    path delay    12     u_apb.held_address to u_regs.delay
========  ============  =====  ===============================================

The synthesis bank adds a band sum, which is a ripple chain of about 20
carry stages, and writes it through a multiplexer into its history in the
same cycle, so its paths are about 40 cells deep. The adder tree's output
enters the same logic. These paths need another register stage in the
RTL. The lane's weight stage is only six cells deep, but phase[0] of each
lane drives 215 to 274 loads. The crossing into u_regs decodes the held
address on the way to the delay registers, so 12 levels of logic sit
inside the 8 ns bound. The scan enable and reset trees need a proper
buffer tree, which the repair after clock tree synthesis is to build.

The target of about -0.43 ns at placement is missed by about 3 ns.

5 Picture
=========

The picture of this run was drawn by a renderer outside the repository
and is not kept. The pictures of runs p7 (runs/p7_layout.png) and p10
(runs/p10_layout.png) are drawn by
scripts/layout_dump.tcl and scripts/layout_picture.py.
