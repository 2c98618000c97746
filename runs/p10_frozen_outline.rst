.. ==========================================================================
.. p10_frozen_outline.rst : frozen netlist in the outline at 50%
.. ==========================================================================

=====================================
p10 Frozen netlist, outline at 50%
=====================================

1 Run
=====

The netlist of run p9 (frozen RTL) in the outline set from it at 50%
utilization (doc/floorplan.rst, section 1): 2944.32 x 1852.20 um with a
keep-out of 738.24 x 729.54 um, against 2916.48 x 1833.30 um in p9. The
macros, pins and lane regions are placed by the same scripts. The clock
tree settings are those of p9. Global routing now runs the flow's own
slew, load and timing repair on the global routes, which p9 had switched
off. Placement ran on three threads, the tree on four, global routing on
five.

2 Result
========

The figures of p9 and p10 are given below (slow corner; placement figures
with placement parasitics and ideal clocks, tree figures with propagated
clocks, both with ``scan_en`` held at 0; global-route figures in the
flow's own view).

=================================================  ============  ============
Figure                                             p9            p10
=================================================  ============  ============
Utilization (doc/floorplan.rst definition)         51.3%         50.0%
Lane region density, highest                       0.534         0.519
Worst setup slack, placed                          -1.20 ns      -0.78 ns
Total negative slack, placed                       -115.3 ns     -9.78 ns
Failing endpoints, placed                          557           43
Worst setup slack after the tree                   -1.12 ns      -0.95 ns
Total negative slack after the tree                -73.64 ns     -37.42 ns
Worst hold slack after the tree, slow corner       +0.038 ns     +0.055 ns
Hold buffers at the tree                           1,046         1,193
``clk`` arrival spread                             0.724 ns      0.728 ns
``clk`` latest insertion delay                     3.997 ns      4.033 ns
Global-route overflow                              0             0
Worst setup slack at global route                  -7.65 ns      -0.78 ns
Global-route repair: buffers, resized cells        not run       1,041, 831 (stage failed)
=================================================  ============  ============

The larger free area lowered the density of every lane region by about
1.5 points, and the placed total negative slack fell from -115 to -9.8 ns
with the same netlist and scripts. After the tree the worst paths are the
lane analysis transform (-0.95 ns), the synthesis products (-0.77 ns) and
the lane weight stage (-0.61 ns). The repair on the global routes brought
the register decode of p9 back in line, and the worst path at global route
is a lane weight product (-0.78 ns). The placed slack stays short of the
target of about -0.43 ns.

The tree misses its own targets as in p9: the free branch of ``clk``
spreads over 0.728 ns, and its latest sink arrives at 4.033 ns, 33 ps over
the limit of doc/spec.rst, section 2.

3 Not run
=========

Global routing of p10 failed (section 4), so p10 has no routed database,
GDS or sign-off run.

4 Global routing with repair
============================

The global routes had no overflow (Metal2 42.7%, Metal3 46.9%). The
flow's repair on them then inserted 472 buffers for 76 slew, 67 fanout and
61 capacitance violations, and 569 more with 825 resized cells for setup,
which left the worst setup slack at -0.78 ns on a lane weight product
with 311 failing endpoints. Hold repair followed. The incremental global
route after it stopped the stage:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

No global-route database was written, and the stage took 65 minutes. The
repair on the global routes is switched off again in the flow, as in p9,
until the delay-line columns get a routing channel (section 5).

5 Next
======

Nine tenths of the detailed-routing violations of p9's first iterations
were on Metal2, and the global-route overflow of every trial sat at the
east mouth of delay-line channel 0. The delay-line columns block Metal2
to Metal4 over their whole height, with 9.65 um between them, while 141
nets cross between channel 0 and the strip under D0 and D2, 49 cross the
array from south to north and 92 join channel 1 to the north strip. A
routing channel of 30 to 40 um between the columns, and regions that keep
each channel's deskew logic and the adder-tree registers in place, are the
next floorplan change.

The picture of this run, after the clock tree, is runs/p10_layout.png.
