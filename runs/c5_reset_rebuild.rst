.. ==========================================================================
.. c5_reset_rebuild.rst : both revisions rebuilt with the reset change
.. ==========================================================================

===================================================
c5 and f8 Both revisions rebuilt with the reset RTL
===================================================

1 Runs
======

The RTL change of run r1 changes the netlist of both revisions, so both
were laid out again from synthesis, side by side at 8 (base, run c5) and
7 threads (flight, run f8), with ``make final``. The flight ran in a
clone of the repository holding the same files as commit 6db5e4c for
every stage input (its sources are made from ``HEAD`` by
``make flight-src``, and the bench was still changing in the main work
tree). Two flow changes went in with the rebuild, both aimed at the base's
route-stage congestion of run c4 (runs/t5_channel_room.rst, section 8):

* partial blockages (``-max_density 50``) on the west 160 um of delay-line
  channels 0 and 1 during global placement (flow/keepout_release.tcl,
  removed again in flow/global_place.tcl), so that the placer leaves
  room at the mouths where the channel bus enters;
* the trunk's room rule at 0.62 in place of 0.80 (trial H of run t5).

The build folder started empty, since the machine had been replaced.

2 Channel mouths
================

runs/t5_channel_cells.tcl gives the share of the row area that cells fill
in the 40 um bins of channel 0 from the west edge:

=====================  =========  =========  ==========
Database               0-40 um    40-80 um   80-200 um
=====================  =========  =========  ==========
c5, global placement   0.402      0.387      0.31-0.44
c5, placement          0.384      0.350      0.39-0.44
c5, tree stage         0.686      0.551      0.54-0.69
=====================  =========  =========  ==========

On c4's tree stage the bins over the mouth filled 0.93 to 1.00.

3 Tree stage
============

=====================================  ===============  ===============
Figure                                 Base (c5)        Flight (f8)
=====================================  ===============  ===============
Trunk buffers, taps                    853, 501         912, 524
Trunk cells moved by the room rule     276              424
Balance cells moved by the room rule   310              277
Hold buffers after the tree            874              826
``clk`` spread, latest arrival         0.156, 3.554 ns  0.184, 3.652 ns
``pclk`` spread                        0.280 ns         0.218 ns
scripts/clock_report.tcl               pass             pass
=====================================  ===============  ===============

4 Route stage
=============

The first global route had no overflow on either revision (base: Metal2
44.29%, Metal3 46.69%; flight: 39.93% and 42.96%). The base's repair on
the global routes started at -2.303 ns on 520 endpoints and ended at
-0.598 ns on 31 (162 buffers removed, 506 inserted), with 129 hold
buffers. The flight's ended at -0.415 ns on 8 and its second repair at
0.000 ns. The legalization after the repair moved no cell across a macro,
and the incremental global route after it passed on both, in 23 s on the
base, where c4's had stopped on GRT-0232 with 122 tracks over capacity.

The base's setup misses at the route stage came from runs of rebuffer
cells that the repairs string on the lanes' weight paths: on the tree
stage's database 11 runs of 3 to 47 cells (the worst path, lane 1's
``weight.first_product[1]`` to ``weight.out_im[0]``, passed 46 of them,
-1.651 ns on the placement estimate), and after the route stage's repair
17 runs of 3 to 34. In a copy at 4 threads, removing the 9 runs on paths
under 0.05 ns (198 cells) took the placement estimate from -1.651 to
-0.681 ns and the global-route estimate to -1.21 ns. The three shared ECO
rounds size cells only, so the base now runs the flight's chain round and
a fifth shared round too (commit e885430).

5 Detailed route and ECO rounds, base
=====================================

The base's detailed route ended clean after four optimization iterations
(6,754,470 um). Its three shared ECO rounds read, on the extracted routes
with each corner's scale:

=========================  ===============  ================  ==========
Round                      Setup WNS, TNS   Hold WNS          Slew pins
=========================  ===============  ================  ==========
1, routed                  -0.499, -5.39    -0.210            376
1, after its repair        -0.530, -5.63    -0.014            387
2, after its repair        -0.466, -4.44    +0.011            389
3, routed                  -0.466, -4.44    +0.011            74
3, after its repair        -0.497, -4.94    +0.020            73
=========================  ===============  ================  ==========

The misses did not run through rebuffer runs at this stage: the chain
round found none on a path under 0.05 ns. Each ran through a gate of drive
1 or 2 that drives a long wire, for which the kit has no larger size: on
the worst path lane 1's ``weight.out_im[9]`` register sits beside the
adder tree at x = 323 um, and the a21oi_2 that computes its input at
x = 1807 um drove 0.14 pF at 0.74 ns to a wire buffer 430 um away, which
drove 1.05 mm more (0.42 ns); lane 0's band sample ran through an xnor2_1
into 0.07 pF at 0.80 ns. The placement spreads the lanes' logic over up
to 1.9 mm (lane 1's weight registers from x = 407 to 2309 um, p10 to p90).

6 ECO rounds 4 and 5 and the last ECO steps, base
=================================================

Round 4 (flow/flight/eco_chains.tcl, commits aad5629 and 8038a8c) now
also puts a drive-8 buffer beside each logic gate of drive 1 or 2 whose
stage takes over 0.4 ns with an output transition over 0.35 ns on a
failing setup path, and a drive-16 buffer beside the ``test_mode`` pin
(below), and routes their nets again. Round 5 is the shared repair on the
new routes.

=========================================  ===============  ==========
Step                                       Setup WNS, TNS   Hold WNS
=========================================  ===============  ==========
4, routed (the third round's database)     -0.497, -4.94    +0.020
4, 13 driver buffers, placement estimate   -0.019, -0.02    +0.020
4, after routing and extraction            -0.020, -0.02    +0.020
5, after its repair                        +0.007, 0.00     +0.020
=========================================  ===============  ==========

The figures are those of the run with the ``test_mode`` buffer; the run
before it read the same to the picosecond.

Three whole ``make signoff`` runs followed, each after one fix:

1. Rounds 4 and 5 without the ``test_mode`` buffer: 27 levels passed,
   among them slack (39 of 39 items, setup +0.007 ns), clocks, LVS, IR
   drop, power and mutants; the project's own scripts passed. Electrical
   failed: all 73 pins of the ``test_mode`` net at 3.11 ns against the
   kit's 2.51 ns, in both modes. The functional constraints hold
   ``test_mode`` by case analysis, so the flow's repairs see a constant
   and never buffered it; the port drove 23 gates at the lanes' delay
   lines and the trajectory macros, up to 1.6 mm away, and the route
   stage's 69 antenna diodes on the same net. DRC failed on one M2.b
   notch of 0.2099 um at (1186.56, 975.91): Via1 and Via2 stacked on lane
   4's net ``_06976_`` with Metal2 pads 5 nm apart beside a wire junction,
   on every database from the third round on, which the router's checker
   passes. Release 1.1's layouts passed both checks with the same
   ``test_mode`` gates; what differed there was not traced, since those
   databases are not in this build folder.
2. With the ``test_mode`` buffer (commit 8038a8c) and a Metal2 patch that
   widens that wire to the Via2 pad's width (flow/drc_patch.tcl and
   flow/drc_patches_base.txt, commit f8f41ec): electrical failed on one
   pin, trajectory macro 1's ``A_WEN`` at 0.759 ns against the macro's
   0.595 ns. Its and2_1 driver stood 320 um from the pin; round 5 had
   sized it to drive 2 and sent it back, since the legalizer moved it
   19.9 um. The other 28 levels passed, DRC among them, so the patch
   mended the notch; the own scripts passed.
3. With a drive-4 buffer beside each SRAM input over its slew limit
   (flow/eco_macro_pins.tcl, commit 141b4c9; one on c5, 29.8 um from
   its pin, +0.011 ns and no slew miss after routing): ``make signoff
   RECORD=1`` exited 0. The own scripts passed (floorplan check, clock
   report, four-state simulation, scan shift through all nine chains) and
   sign-off ended ``SIGNOFF PASS megrim_dbf: 29 passed``
   (runs/c5_signoff_whole.txt): setup +0.011 ns, hold +0.020 ns, 92,814
   cells, 265.7 mW, worst static IR drop 0.546%.

.. image:: c5_layout.png

The figure shows c5's final database of run 3, drawn by
scripts/layout_dump.tcl and scripts/layout_picture.py: lanes in blue,
green, gold and purple, adder tree and synthesis bank in red, control in
grey, macros in slate, the keep-out in pink. Each lane pair fills a band
of the outline's width, which is why a lane's results can travel 1.5 mm.

7 Flight
========

Run f8's detailed route ended clean (7,102,177 um of wire). Its ECO
rounds read:

=========================================  ===============  ==========
Step                                       Setup WNS, TNS   Hold WNS
=========================================  ===============  ==========
1, routed                                  -0.336, -3.80    -0.080
1, after its repair                        -0.911, -7.88    -0.210
3, routed                                  +0.034, 0.00     +0.021
3, after its repair                        +0.032, 0.00     +0.021
4, after routing (``test_mode`` buffer)    +0.031, 0.00     +0.021
5, after its repair                        +0.031, 0.00     +0.021
=========================================  ===============  ==========

Round 1's repair added 404 cells and 12 clock buffers and routed 496
nets again, which cost 0.575 ns of setup; round 2 recovered it. Round 4
found no rebuffer run, weak buffer or weak driver on a failing path, and
buffered ``test_mode`` only; the macro-pin step found no SRAM input
over its limit. ``make signoff RECORD=1 REVISION=flight`` at commit
141b4c9 (runs/f8_signoff_first.txt): the own scripts passed, and
sign-off passed 29 levels (setup +0.031 ns, hold +0.021 ns, 97,459
cells, 274.4 mW, worst static IR drop 0.372%) and failed DRC on one M2.b
notch at (1746.24, 1489.99).

The marker's edge pair runs from (1746.135, 1489.97) to (1746.34,
1490.015), 0.2099 um. The shapes of the sign-off GDS there (read with
klayout's Python module) belong to net ``g_lane[7].u_lane/_01589_``: a
horizontal Metal2 wire 0.2 um wide whose top edge is at y = 1489.97, a
vertical wire from x = 1746.135 to 1746.335, and a Via1 pad from
x = 1746.135 to 1746.345 above y = 1490.015. The 5 nm step of the pad's
right edge over the wire's faces the inner corner of the junction, the
same form as c5's notch. flow/flight/drc_patches.txt (commit efcad81)
widens the wire to the pad's width from the wire's bottom to the pad's
top (1746.135, 1489.770 to 1746.345, 1490.305). The patch stage's
macro-pin step again found no SRAM input over its limit, and
flow/drc_patch.tcl reported the one patch on its net.

``make signoff RECORD=1 REVISION=flight NUM_CORES=8``, started at commit
efcad81, reran the patch and final stages (3 min and 22 min), the own
scripts and the whole sign-off (runs/f8_signoff_whole.txt): the own
scripts passed and sign-off ended ``SIGNOFF PASS megrim_dbf_flight: 30
passed``, DRC clean, with the same figures as the first run (setup
+0.031 ns, hold +0.021 ns, 97,459 cells, 274.4 mW; runs/signoff.csv was
unchanged). The sign-off run took 77 minutes on 8 threads beside CI.

.. image:: f8_layout.png

The figure shows f8's final database, drawn as c5's above, with the
power monitor's channels in cyan at the lanes' west ends.

8 Outcome
=========

Both revisions are signed off: the base (c5) at commit 141b4c9 and the
flight (f8) from commit efcad81, each by one ``make signoff`` that passed
every level and the own scripts. ``make views`` was run again for the
flight on its patched final database. The base's setup margin is 11 ps.

Power rose from release 1.1's 234.4 mW to 265.7 mW on the base and from
242.6 mW to 274.4 mW on the flight. scripts/power_groups.py sums the
sign-off power report (power/instances.tsv) by group:

=====================  ===================  ===================
Group                  Base (c5)            Flight (f8)
=====================  ===================  ===================
Flip-flops             14,286, 89.5 mW      15,104, 93.8 mW
Tree buffers           4,742, 80.1 mW       4,942, 84.4 mW
Own clock trunk        1,379, 32.2 mW       1,333, 31.7 mW
SRAM macros            12, 10.2 mW          12, 10.2 mW
Clock gates            9, 0.1 mW            9, 0.1 mW
Other                  271,997, 53.6 mW     269,866, 54.1 mW
=====================  ===================  ===================

The clock network (sign-off's ``clock_power_mw``) is 112.4 mW on c5
against release 1.1's 80.9 mW (runs/f4_comparison.rst), and 116.2 mW on
f8 against 84.0 mW. The own clock trunk's buf_16 cells
(flow/clock_trunk.tcl), which release 1.1's trees did not have, draw
32.2 mW and 31.7 mW, which is the whole rise; the rest of the clock
network is within 1 mW of release 1.1's. The trunk bought the clock
report's spread target (0.156 ns against 0.30 ns; release 1.1 0.771 ns).
A trunk of smaller buffers was not tried.
