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
c4, tree stage         0.93 to 1.00 over the mouth
=====================  =========  =========  ==========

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

Sizing alone does not reach the misses, which run through the rebuffer
chains of section 4. The chain round and a fifth round (commit e885430)
had not run on c5: c5 was started before that commit, with the three
rounds only, and went on to its final stage (``6_final.odb`` at 04:12).

.. image:: c5_layout.png

The figure shows c5's final database, drawn by scripts/layout_dump.tcl
and scripts/layout_picture.py: lanes in blue, green, gold and purple,
adder tree and synthesis bank in red, control in grey, macros in slate,
the keep-out in pink.

6 Flight
========

Run f8's detailed route ended clean (7,102,177 um of wire). Its first ECO
round read setup -0.336 ns (TNS -3.80 ns) and hold -0.080 ns on the
extracted routes, and was running when this record was written; f8 has no
sign-off result.

7 Outcome and next steps
========================

Room at the channel mouths from placement on, with the room rule at
0.62, took the base through its route stage, so c4's congestion has a
fix. The base is not signed off: sizing does not close the rebuffer
chains. What is left, in order:

* run the chain round and the fifth round on c5's ECO stage (the flow as
  committed), then the final stage and ``make signoff``;
* the flight's ECO stage, final stage and ``make signoff REVISION=flight``
  after the base's final database exists;
* keep the repairs after the tree and on the global routes from stringing
  the chains (for example the flight's second repair on the global routes
  without new buffers, or the chain removal before the route stage's
  repair), judged at the global route.

Sign-off's slack and clock checks on c5's final database
(runs/c5_slack_clocks.txt): setup -0.497 ns in the functional mode at the
slow corner, 24 of 29,420 endpoints, 4.941 ns in all, worst from lane 1's
``weight.first_product[1]`` to ``weight.out_im[9]``; hold +0.021 ns;
clocks 16 of 16 items pass. Not run on c5: the rest of the sign-off and
the project's own scripts on the final database (the committed flow adds two ECO rounds before the final
stage, so c5's final database is not the flow's).

