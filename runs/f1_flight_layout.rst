.. ==========================================================================
.. f1_flight_layout.rst : the flight revision in the base's floorplan
.. ==========================================================================

==============================================
f1 The flight revision in the base's floorplan
==============================================

1 Run
=====

The flight revision's netlist, the base's committed sources with the
patches of eco/ (``make flight-src``), through the same flow stages in
the base's outline, pins, macros, keep-out, grid and lane fences
(``make final REVISION=flight``, flow/flight/config.mk, work folder
build/flow/flight, four threads). The monitor keeps its hierarchy
through synthesis (``u_powermon``, flow/flight/synth_keep.tcl). The base
settings are those of run p13.

2 Synthesis
===========

The synthesized netlists of the two revisions were counted from their
1_2_yosys.v (SRAM macros included).

=====================================  ============  ============  ==========
Figure                                 Base (p13)    Flight (f1)   Change
=====================================  ============  ============  ==========
Cells                                  92,679        97,989        +5,310
Buffers and tie cells                  26            26            0
Monitor (u_powermon), cells            -             5,390         -
Monitor, cell area before scan (um2)   -             87,810        -
=====================================  ============  ============  ==========

The flight has 5.7% more cells than the base, against the requirements'
estimate of about 8% and the flight's own goal of at most 99,821 cells
(signoff/megrim_dbf_flight.toml).

3 Placement
===========

The first attempt gave the monitor two fences cut from the west ends of
the outer lane fences (doc/floorplan.rst, section 10). Global placement
diverged on it:

.. code-block:: text

   [INFO GPL-0015] Region area:                103234.068 um^2
   [INFO GPL-0017] Fixed instances area:       145306.224 um^2
   [INFO GPL-0018] Movable instances area:      66421.847 um^2
   [INFO GPL-0019] Utilization:                  -157.876 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer charges the block's blockages (145,306 um2) to every fence, so
a small fence cannot be placed. The second attempt places the monitor by
its connections, with the lane fences as in the base. The floorplan
check passed on the placed database, with the macros compared against
the base's routed database (``make check-floorplan REVISION=flight``):

.. code-block:: text

   utilization 0.536 (cells 1999405 um2, free 3731449 um2, band 0.50 to 0.57)
   macros: 12 placed as in 6_final.odb
   region lanes_0_1 density 0.518
   region lanes_2_3 density 0.517
   region lanes_4_5 density 0.515
   region lanes_6_7 density 0.525
   chain 0 (clk): 1881 flip-flops
   chain 8 (pclk): 96 flip-flops
   check_floorplan: pass

=====================================  ============  ============
Figure                                 Base (p13)    Flight (f1)
=====================================  ============  ============
Utilization (doc/floorplan.rst)        50.9%         53.6%
Placed cell area (mm2)                 1.899         1.999
Highest lane fence density             0.525         0.525
Scan chains on clk                     8 x 1,779     8 x 1,881
=====================================  ============  ============

The monitor's 5,970 placed cells (106,852 um2 with scan and repair) sit
for 86.6% west of x = 900 um, the delay-line array's east edge: in the
two channels between the SRAM rows, where the channel bus enters, and in
the gap between the array and the south lane strip. The picture is
runs/flight_placement.png (the monitor in cyan). Half of its cells lie
within y = 762 um of the die's lower edge and x = 527 um of its west
edge, and 5% north of y = 1,790 um, by the trajectory SRAMs.

4 Clock tree
============

=====================================================  ============  ============
Figure (sign-off's view, scripts/stage_timing.tcl)     Base (p13)    Flight (f1)
=====================================================  ============  ============
Worst setup slack, placed (ns)                         -0.386        -0.221
Failing setup endpoints, placed                        13            25
Worst setup slack after the tree (ns)                  -0.108        -1.570
Failing setup endpoints after the tree                 1             7
Total negative slack after the tree (ns)               -0.11         -3.84
Worst hold slack after the tree (ns)                   -0.034        +0.043
clk spread over its registers (ns)                     0.771         0.624
clk latest insertion (ns)                              3.950         4.014
=====================================================  ============  ============

The seven failing endpoints after the tree are the monitor's accumulators
(the worst u_powermon/g_lane[4].sum_low[2], -1.57 ns, then sum_low[5]
and [4] of channel 4 and sum_low[6] of channel 1). Without a fence the
placer spread the monitor of channel 4 between the second channel and
the area by the trajectory SRAMs on the north edge, so the squarer's
product reaches the low accumulator over a long route. The repair after
the tree could not meet them (RSZ-0062). The own clock report fails its
skew target (0.624 ns against 0.30 ns) and, by 14 ps, its insertion
target (4.014 ns against 4.00 ns).

5 Global routing
================

The flight's first global route stopped on congestion after 37 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          697195        321828           46.16%             1 /  5 / 751
   Metal3          955494        496584           51.97%             5 /  2 / 909
   Metal4          907126        102425           11.29%             1 /  6 / 1624
   Metal5         1100564        126796           11.52%             6 /  2 / 1757
   Total          3660379       1047633           28.62%            13 / 15 / 5041
   [ERROR GRT-0116] Global routing finished with congestion.

The base's global route on the same floorplan had no overflow (run p13).
The 3,336 congested cells of the report lie at x = 0 to 400 um and
y = 500 to 1,300 um, over and between the west column of delay-line
SRAMs, where the placer packed the unfenced monitor into the two
channels and the gap below the array: its 5,970 cells there add to the
deskew logic, the input registers and the SRAM pin strips, and their
routes leave the channels over the SRAMs on Metal4 and Metal5.

The monitor needs a place with room that the global placer can fence.
A fence in the lane strips cannot carry the placer's blockage charge
(section 3), and the channels have no room. A next attempt could give
the monitor one fence that takes a larger share of a lane strip's west
end, with the lane's own fence made longer to the east by the adder
tree's column, or lower the blockage charge by holding the keep-out part
only in the lanes 4 and 5 fence's own run. Neither was tried.

6 Not yet run
=============

The flight's detailed routing, ECO, final stage and sign-off did not
run, so its timing on its routes and its [frozen] table against the
base's database are not checked.
